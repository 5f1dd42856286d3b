p09: the partition on the 54% outline, with its supply pins at landing sites
============================================================================

The outline was sized from the routed cell area of run p08 (the cell area
after the scan swap times 1.083) for 54%, which gives a die of 171.936 x
84.24 um, 13 band periods high as before. The partition's M6 straps stay
whole, and its supply pins became the landing sites of the top's M7: every
crossing of an M6 strap by an M7 strap of its own rail on a lattice of 5.508
um a rail, 397 VDD and 390 VSS pins.

The whole sign-off run (``signoff run signoff/fce_partition.toml -j 6``,
without ``--record``) passed every check but two::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 162 windows; --seed draws others
            note: 15493 markers lie in 12 rules that stock blocks break too, and are not judged
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.791 % (at most 0.6), 5.54 mV at g_bank[7].u_ram.u_sram (167.308, 42.48)
            note: static, with ideal supplies: VDD over its 397 pin shapes on M6; VSS over its 390 pin shapes on M6
    PASS  mutants      2 of 2 items passed
    FAIL  record       13 of 16 items passed
            fail core_area_um2: 14226, recorded as 13328 (within 267)
            fail die_area_um2: 14484, recorded as 13574 (within 271)
            fail setup_slack_ns: 0.01719, recorded as 0.082229 (within 0.0189)
    SIGNOFF FAIL fce_partition (not signed off): 27 passed; failed: ir, record

The record check compares with the figures of run p08, so it fails on any new
outline; the closing run records its own.

Causes and fixes
----------------

The drop on VSS: the current map shows the east SRAM (bank 7) fed along the
last 5.4 um of its M6 straps beyond the last VSS site (163.836 um), with up
to 1.7 mA in the strap next to the site. The partition's own analysis
(``make ir-plan``, fed with this run's instance powers) gives the same SRAM
figures as the sign-off analysis, to the 10 uV. Halving the lattice to 2.754
um a rail brought the worst SRAM node from 5.54 to 3.03 mV in that analysis
on a trial build. That analysis puts a clock leaf buffer at 7.8 mV where the
sign-off analysis has the cells at 3.2 mV at most, so only its SRAM figures
were used to judge the change.

Scan wiring: the greedy stitch took 4.36% of the routed wiring on the wider
outline (``make target-scan-wiring``), against 4%. Two-opt over stretches of
up to 100 flops shortened the placement's flop-to-flop length from 11,849 to
10,191 um, and the routed trial build read 3.94%, then 3.84% with the repair
below.

Minimum period in the timing view: the top's run t09 found a minimum period of
1,256 ps on the view's clk pin. The view holds no case analysis, and the
bypass registers' enable paths, which the functional constraints leave
untimed, were 313 ps over the period. With test_mode freed for setup repair
the worst clock-only path of the trial build had +6.6 ps, so the view
carries no minimum period.

=======================================  ==============  ==============
Figure                                   p08             p09
=======================================  ==============  ==============
die                                      161.136 um      171.936 um
utilization outside the SRAMs            58.3%           54.9%
scan wiring share                        3.95%           4.36%
setup, every mode, SS                    +82.2 ps        +17.2 ps
hold, every mode, FF                     +7.5 ps         +9.5 ps
static IR drop, VSS                      0.574%          0.791%
power, workload                          66.8 mW         67.0 mW
=======================================  ==============  ==============

Not checked on this build: the clock report and the project's checks other
than utilization and scan wiring. The trial builds were checked only by the
figures quoted.
