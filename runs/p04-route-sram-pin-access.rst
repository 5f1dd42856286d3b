p04: routing at the SRAM pins
=============================

The placement of run p02 was taken through the clock tree, hold repair at
the slow and fast corners, repair on global routes and detailed routing
(``make route``). The router stopped after 8 rounds with 1,104 violations
left::

    Viol/Layer          M1     M2     M3     M4     V4     M5     V5     M6
    Metal Spacing        0      0      0    386      0     21      0      6
    Short                0      0      0    191      0     10      0    137
    eolKeepOut           0      0      0    122      0     72      0     12
    Cut Spacing          0      0      0      0      8      0     76      0

Nearly all of them lay within 2 um of x = 32, 72, 112 and 152 um, the pin
edges of the four R0 SRAMs. The MY SRAMs, whose pins face the same channels,
had almost none.

The SRAM grid's M5 straps then started 0.3 um from the pin edge, so they
were moved to the middle of the macro, 1.4 um from either edge, with the
grid's halo at the row keep-out. The route still left 1,187 violations at
the same places, so the straps were not the cause.

The SRAMs stood on multiples of 0.048 um, the M5 pitch. The M5 tracks lie
0.012 um off that grid, which put the centre of every pin of an R0 SRAM
(0.012 um inside its west edge) exactly under an M5 track. The router then
dropped a via onto each pin from M5 and ran the M5 wires of a whole pin
column along the same track, where they shorted. An MY SRAM's pins lie
0.032 um off the track and are reached on M4. The R0 SRAMs were shifted by
half an M5 pitch (0.024 um), which leaves the MY SRAMs and every pin on its
M4 track as before.

==========================  ===============  ===============  ===============
Figure                      first route      straps centred   R0 shifted
==========================  ===============  ===============  ===============
violations left             1,104            1,187            196
on M4                       704              706              23
on M6 and V5                241              264              144
setup, extracted            not run          not run          +22.9 ps
hold, slow and fast         not run          not run          +8.7 ps
routed wire                 326,538 um       not noted        320,134 um
==========================  ===============  ===============  ===============

The 196 violations left are mostly M6 shorts and V5 cut spacing over the
middle pair of SRAMs (x = 72 to 89 um), where the router reports more nets
than tracks. Over the SRAM row M6 is the only horizontal layer, and a third
of it is reserved, so every east-west wire that crosses a pair of SRAMs
within the row takes one of the remaining M6 tracks. They come from the
banks' registers, which placement spreads over the width of the die (run
p03).

After the R0 shift the clock tree has 214 to 223 ps of latency and 8.9 ps
of skew, and timing on extracted parasitics meets setup and hold in all four
modes. The scan wiring estimate of run p02 (11,653 um) is 3.6% of the routed
wire, an estimate, since the scan branches were not measured on the routes.
Antennas, DRC by the sign-off's decks, the power grid's drop and LVS were not
run.
