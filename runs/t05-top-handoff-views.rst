t05: top on the partition's hand-off views
==========================================

The top was synthesized, placed and routed again against the routed
partition's hand-off views, with the crosstalk buffering off.

The hold repair after the global route still found 1,115 endpoints and added
6,063 buffers. Nearly all were partition outputs into the top: the record,
statistics and BIST bits into the column registers of columns 1 and 2, and
the decision ports. The builder had clocked the partitions' registers, their
own tree included, up to 15 ps before the top's, the middle columns most::

    HOLD   224    -12.1 u_partitionN/keep_len[*] -> keepN_len[*]
    HOLD    93    -18.5 u_partitionN/rec_data[*] -> u_column1.north_skid_data[*]
    HOLD    93    -12.2 u_partitionN/rec_data[*] -> u_column2.south_skid_data[*]
    HOLD    16    -14.8 u_partitionN/bist_fail[*] -> u_column1.bist_fail_repeat[*]

(count of endpoints, worst hold slack in ps at the global route, before
repair). In this run a BUFx4 was added ahead of each shared tap, which made
the leads 14 to 28 ps.

The detailed route stopped after its own rounds with 2,873 violations. Of
these, 2,504 were shorts of the end blocks' M1 and M2 rails against the
partitions' abstract, which blocks every layer up to the partition edge,
where the rows of the end blocks ended::

    violation type: Short
        srcs: net:VSS inst:u_partition4
        bbox = (9.9350, 4.3200) - (9.9370, 4.3290) on Layer M2

The floorplan now stops the end blocks' rows 0.216 um short of the
partitions. The tap buffer is chosen from BUFx2 to BUFx5 for a lead of
12 ps at SS, and the hold margin behind the tree is 5 ps instead of 10.

=====================================  ===========  ===========
Figure                                 t04          t05
=====================================  ===========  ===========
setup at global route, after repair    -36.7 ps     0.0 ps
hold at global route, after repair     +2.3 ps      +10.3 ps
buffers of the setup repair            7,340        688
hold buffers                           7,646        6,063
violations after detailed routing      stopped      2,873
=====================================  ===========  ===========
