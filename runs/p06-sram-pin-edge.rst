p06: SRAM pin edges and the final stages
========================================

Run p05 left six router violations, all at two pins of bank 5's SRAM::

    violation type: Short
        srcs: net:_09726_ net:VDD
        bbox = (112.2960, 29.4240) - (112.3320, 29.4480) on Layer M4
    violation type: Short
        srcs: net:_11464_ net:VDD
        bbox = (112.2960, 41.7120) - (112.3320, 41.7360) on Layer M4

The two nets are ``rdata_out[24]`` and ``wdata_in[43]``, whose pins lie at
the height of one of the macro's M4 supply stripes. The macro's view blocks
M4 only from 0.1 um inside its pin edge, and the stripes start 0.048 um
inside it, 0.024 um beyond the pins. The router reached both pins from an
M5 track 0.036 um inside the edge, over the macro, because the loads sit in
the row below the SRAM. The M4 landing of a via there reaches 0.059 um
inside the edge and so touches the stripe. Both pins also lie within a
reserved M6 band, which leaves the router few other ways in.

The route stage now places a V4 blockage over each SRAM from 0.036 to
0.1 um inside the pin edge, at the height of every M4 supply stripe of the
macro (704 blockages for eight macros, found from the macro's own pin
shapes). Pins in line with a stripe are then reached from outside the
macro. Pins between the stripes keep their access from inside the edge.
The clock tree database of run p05 was routed again.

=============================  ==============  ==============
Figure                         p05             p06
=============================  ==============  ==============
violations left                6               0
detailed route, wall time      11 min 24 s     1 min 24 s
routed wire                    315,279 um      314,987 um
vias                           not noted       432,670
=============================  ==============  ==============

The route was followed by the final stage (filler and decap cells already
placed by the route stage, the antenna check, the final database, DEF and
netlist, and SPEF for the slow, typical and fast corners) and by the GDS
merge. The kit's technology LEF has no antenna rules, so the antenna check
finds nothing by construction. The SRAM has no layout in the kit and stays
an empty cell in the GDS.
