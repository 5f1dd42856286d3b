t02: top on the placed partition's views
========================================

The partition's views were written again from its placed stage (outline
161.136 x 84.240 um, one corner a session, parasitics estimated from
placement). The top was synthesized against the new slow view and
placed again.

With end blocks 15.12 um wide the die was 687.744 x 186.840 um and the
functional setup slack at placement was +6.4 ps. The end blocks were then
narrowed to 9.936 um, so that no gap between a partition and the die edge is
wider than 10 um. Their rows are 9.5 um long and still get an end cap, which
serves as the tap, at either end, so the end blocks keep their logic.

=====================  ===================  ===================
Figure                 ends 15.12 um        ends 9.936 um
=====================  ===================  ===================
die                    687.744 x 186.840    677.376 x 186.840
setup, func and bist   +6.4 ps              +4.5 ps
hold (ideal clocks)    +34.3 ps             +33.5 ps
placed cells           28,434               28,344
spine utilization      55.8%                57.0%
end block utilization  12.9%                19.1%
=====================  ===================  ===================

A trial global route of the second placement found the spine short of
horizontal tracks: 770 congested gcell edges on M2, M4 and M6, up to 170% of
what detailed routing can fill near x = 258 um, and -292.6 ps of setup slack
with the global route's parasitics. At that point the reserved M6 bands
were kept over the whole die, spine and strips included, which left the
spine two thirds of its M6 tracks. Run t03 follows on from it.
