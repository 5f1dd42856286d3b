# landing sites of the top's M7 on the partition's M6 straps
# The top's M7 straps cross the partition at this lattice, counted from its
# west edge, and each crossing of an M6 strap by an M7 strap of its own rail
# is a supply pin of the partition. Mirroring about the x axis leaves the
# lattice in place, so it serves both rows. The partitions stand 186.192 um
# apart in the top's rows, 72 lattice pitches, so one lattice of M7 straps
# across the top's die lands on all eight. The pitch must divide that
# distance, and both must be whole steps of 0.432 um, so a wider partition
# takes a new pitch. At about twice this pitch the M6 ends
# beyond the last site fed the east SRAM over 5.4 um of strap, and the
# partition's drop reached 0.79% (run p09).
set landing_pitch 2.586
set landing_width 0.544
set landing_vdd_x 1.35
set landing_vss_x 2.643
