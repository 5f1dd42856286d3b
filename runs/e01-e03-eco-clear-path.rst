e01 to e03: the ECO of release 1.1 on the routed 1.0 top
=========================================================

The ECO stage (``flow/tatting_fce/eco.tcl``) ran on a copy of the routed top
of release 1.0, rebuilt from commit edc63ef (run t13's database). Each trial
placed its new cells around the locked 1.0 cells, rerouted the touched nets
and ran the top's final stage. The timing below is the flow's own report of
the final database in func mode at SS (``flow/common/report_timing.tcl``,
extracted), not the sign-off. Every trial ended with no routing violation.

e01: the clear decode on the request registers' own outputs
-----------------------------------------------------------

The decode of each column read the 13 request register outputs directly, and
its cells stood by ``req_valid``. The path from ``u_column2.req_addr[4]`` to
``local_data``, which had over 50 ps of slack in 1.0, missed::

    -70.32   slack (VIOLATED)
    u_column2.req_addr[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   284.16 ps, 3 loads

The register's output had gained one more load and the wire to the decode.
Fix: a buffer beside each register that the ECO reads, so that its own net
gains one input pin, and the decode at the centre of its 13 registers.

e02: buffered taps, one keep driver for 32 leaves
-------------------------------------------------

The 1.0 paths recovered, and the clear path itself missed by 6.9 ps::

    120.87  eco_u_column2_req_addr_4_tap/Y (BUFx2_ASAP7_75t_R)
    130.83  eco_u_column2_clear_addr_and0_1/Y (AND3x1_ASAP7_75t_R)
    277.35  eco_u_column2_stat_keep_leaf28/Y (BUFx4f_ASAP7_75t_R)   14 loads
     -6.91  slack (VIOLATED)

One BUFx12f fed 32 leaf buffers spread over the column, so each leaf saw the
trunk's long wire as its input slew. Fix: a branch level of four BUFx12f,
each at the centre of a quarter of the column's counter bits, BUFx6f leaves
and BUFx4f taps.

e03: branch level
-----------------

The ECO added 2,046 cells and touched 3,905 nets, as planned (Tatting-FCE
Specification, ECO for release 1.1), with the largest displacement of a new
cell 2.0 um and no 1.0 cell moved. The worst clear path had +43.2 ps and the
worst counter increment path, which now passes the new AND2, +17.1 ps
(``u_column2.stat_count[0]`` bit 1 to bit 31; +47.7 ps in 1.0).

==============================  =======  =======  =======  =======
Figure (func, SS, flow report)  1.0      e01      e02      e03
==============================  =======  =======  =======  =======
setup worst, ps                 +33.7    -70.3    -6.9     +17.1
setup total negative, ps        0.0      -1690.5  -52.6    0.0
hold worst, ps                  +25.2    +25.1    +24.6    +24.4
cells added                     0        1,967    2,030    2,046
routed wiring, um               311,179  319,247  319,605  320,032
routing violations              0        0        0        0
==============================  =======  =======  =======  =======

The e03 script, run by make with six threads, gave the same wiring (320,032
um) as the trial with eight, and that database is the one that the first
sign-off of the ECO judged (run e04). The 1.0 wiring is the router's total
of run t13.
