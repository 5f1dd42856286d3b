t03: M6 bands over the rows only
================================

The reserved M6 bands carry the capture datapath along each row of
partitions, so they must continue through the channels and the end blocks,
where the top could otherwise route across them. They have no use in the
spine or in the strips. The floorplan now draws the band obstructions over
the height of each row only, across the whole die width, and leaves all M6
tracks of the spine and the strips to the top. The power grid check finds
no supply shape or via landing in a band.

=========================  ===================  ===================
Figure                     t02                  t03
=========================  ===================  ===================
M6 capacity, trial route   181,305              336,658
congested gcell edges      770                  22
tightest area              170%                 136%
setup, func and bist       +4.5 ps              +19.1 ps
setup with route RC        -292.6 ps            -145.3 ps
hold (ideal clocks)        +33.5 ps             +33.0 ps
placed cells               28,344               28,317
=========================  ===================  ===================

The remaining 19 congested gcells lie where the spine meets the channel
between partitions 0 and 1 (x = 170 to 190 um). The worst path with the
trial route's parasitics is the register readback of a column, from the
address register through the decode and the 14-way counter select::

    u_column1.req_addr[6]$_DFF_P_/QN   176.46   176.46
    _24118_/Y (OR4x1_ASAP7_75t_SL)     111.61   288.08
    ...
    u_column1.local_data[10]$_DFF_P_/D         1020.40
                                     -145.25   slack (VIOLATED)

Timing at placement is by ideal clocks and placement parasitics, and the
partitions are timed by their placed views, so these figures are
estimates. The clock tree, timing repair and routing of the top were not
run.
