p03: bank registers held over their channels
============================================

Run p02 showed each bank's registers spread over about 80 um, far from the
SRAM pins that the floorplan puts them beside, and its trial global route
missed setup by 95 ps in the banks' stage 6 compare. This run gave each pair
of banks a region over its channel, as high as the pair's logic needed at
54%, with all registers of both banks as members (1,262 a pair). The regions
ran from y = 7.6 to 77.8 um over the 21 um between the halos.

=====================  ==========  ==========
Figure                 p02         p03
=====================  ==========  ==========
setup at placement     +8.6 ps     -2.1 ps
placed wire (HPWL)     283,301 um  374,710 um
trial global route     413,265 um  639,812 um
setup after it         -95.2 ps    -136.3 ps
die over capacity      9.9%        41.1%
tightest gcell         121%        306%
=====================  ==========  ==========

The wire grew by a third. Held at the SRAMs, the banks' signature, total and
record registers pull long wires to the issue unit, the crossbar and the
record queue, which serve all eight banks from the middle of the die. The
regions were taken out again, and the placement of run p02 stands.

A fix for the compare path belongs rather in the bank's RTL, such as copies
of the merge select registers for slices of the 36-bit compare, or in timing
repair after the clock tree. Holding only the SRAM-side registers (the 64-bit
entries and the collar's bypass) near the SRAM was not tried.
