p27 to t34: flat timing on the descriptor valid ports
=====================================================

The closing layouts of the wider partition (runs p26 and t30) signed off at
both levels, but the project's flat timing check failed at SS by 18.7 ps
from ``desc0_valid[0]`` and ``desc4_valid[0]`` into
``u_ingress.in_flight[3]`` of their partitions, so ``make signoff`` did not
end with exit status 0. The function, the constraints and the outlines are
unchanged; only layout margins and the top's choice of clock taps changed.

Cause
-----

A timing report of the closing layouts, flat, at SS (``desc4_valid[0]`` to
``u_partition4/u_ingress.in_flight[3]``) shows three parts:

- The input budget counts from a register near the mean clock arrival. Flat
  timing takes the mean over all registers, partitions and top together, and
  its reference register was clocked 88.3 ps after ``in_flight[3]``. In the
  partition alone the reference is 39.7 ps after it, and the top's sign-off
  takes the mean of the top's own registers.
- The top's routed ECO put a hold buffer on the port wire (``hold11751``,
  39.6 ps at SS), because through the partition's timing model the top read
  hold misses on these ports at FF. Trial t31a showed they are real (-4.8 ps
  at FF without them).
- Inside the partition the path from its input buffer to ``in_flight[3]``
  took 330.8 ps, with 20.2 ps of slack in the partition alone.

Partition margins (p27)
-----------------------

The partition's layout stages take ``desc_valid`` 40 ps later for setup and
20 ps earlier for hold than its constraints give; sign-off and the timing
views read the constraints as they are. In the partition alone, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - p26
     - p27
   * - ``desc_valid[0]`` to ``in_flight[3]`` at SS
     - +20.2 ps
     - +63.2 ps
   * - worst ``desc_valid`` hold at FF
     - +8.8 ps
     - +20.8 ps
   * - sign-off slack, setup / hold
     - +9.4 / +8.0 ps
     - +9.3 / +8.2 ps
   * - utilization outside the SRAMs
     - 53.5%
     - 53.7%

The short paths to ``skid_mask``, ``hold_mask`` and ``desc_count`` took
their extra hold buffers inside the partition, and the model's hold
requirement on every valid pin fell by 9 ps or more at FF.

Top trials (t32a to t34)
------------------------

Trial t32a, the top on partition p27 with the flow as it was, placed 6,261
hold buffers on global routes (run t30: 2,875), and detailed routing kept 35
violations around x 480 um in the spine. The top's routed ECO then stopped
when its extraction met the shorts on 19 nets. With the taps' target raised
to run t30's lead of 30 ps (t32b) the count stayed at 6,221. A timing report
on t32b's global routes, before repair, counted the endpoints under the 5 ps
hold margin: 1,283, of which 472 were the columns' skid and head registers
fed by the partitions' ``rec_data``. The same report on run t30's tree, with
the same partition views, had 3 of those. The difference is the tree: the
tap buffer ahead of each pair of partitions was chosen for its lead over the
top's registers at SS alone, the untapped leads had moved from -3 to -8 ps
(t30) to -9 to -23 ps, and the weak BUFx2 taps now chosen for partitions 1,
2, 5 and 6 gave them only 6.4 to 8.9 ps of lead at FF (placement estimates
of a separate report). The message of commit 07e55ab gives these t32b
figures under the name t32a, and it and the comment of the top's settings
at 8703ea5 say that run t30's tree had none of those endpoints; it had 3.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Lead at SS / FF, partitions 0 to 3
     - Hold buffers on global routes
     - Detailed route
   * - t32a
     - partition p27, lead 18 ps at SS
     - 21.0, 14.8, 23.6, 23.4 / not measured
     - 6,261
     - 35 violations left
   * - t32b
     - lead 30 ps at SS
     - 28.5, 26.1, 23.6, 30.9 / 15.3, 8.8, 6.4, 17.5
     - 6,221
     - 64 violations after 26 passes, stopped
   * - t33
     - tap chosen among sizes that keep 15 ps at FF
     - 28.5, 40.7, 38.2, 30.9 / 15.3, 13.4, 11.1, 17.5
     - 6,165
     - 53 violations after 25 passes, stopped
   * - t34 (p28)
     - partition: 20 ps hold margin on the outputs into the columns
     - 36.9, 31.3, 34.6, 39.5 / 22.6, 17.6, 16.3, 23.3
     - 3,074
     - 0 violations after 14 passes

In t33 the FF leads rose, but 300 column endpoints still had under 5 ps of
hold on global routes, and the worst was -42.6 ps (TNS -6,919 ps). Partition
p28 therefore takes the minimum output delay of ``rec_*``, ``cfg_r*``,
``stat_*`` and ``bist_*`` 20 ps earlier in its layout, so that these
outputs' hold buffers stand inside the partition where the records start.
On t34's global routes the worst hold before repair was -24.9 ps (TNS -553
ps), 148 endpoints were under the margin, and the routed ECO added 1,344
hold buffers at FF (run t30: 1,386). p28's utilization is 53.6%.

Trial figures on the working build, from ``make flat-timing`` and
``signoff run --only slack,electrical``: flat setup at SS +50.3 ps (the
descriptor valid ports from +93.0 ps), flat hold +15.8 ps (shift, FF),
partition setup +7.1 and hold +8.3 ps, top setup +24.8 ps. The top's trial
read hold +6.8 ps at TT, through a typical view of an earlier partition layout
that the working build still held; the closing run builds every view anew.

Closing run (p28 and t34)
-------------------------

``make signoff`` ran on commit 8703ea5 in a clean clone with an empty build
folder and ended with exit status 0 after 144 minutes. Both routed
databases are the same files as those of the trials above. CI ran beside it
on the same commit. ::

    SIGNOFF PASS fce_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tatting_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the partition's report::

    setup/func/SS | 0.007093 ns, g_bank[2].u_bank.take_young to g_bank[2].u_bank.write_cut
    hold/func/FF | 0.008341 ns, desc_data[79] to u_ingress.skid_data[79]
    clocks slew/func/TT | 28.012 ps (at most 60); skew 32.2 ps
    ir drop/VDD | 0.19371 % (at most 0.6), 1.36 mV at clkbuf_leaf_89_clk (144.99, 80.73)
    ir drop/VSS | 0.189 % (at most 0.6), 1.32 mV at clkbuf_5_5__f_clk (101.898, 44.82)
    goals power_mw | 30.16 (at most 34.54); die_area_um2 15321 (at most 15600)
    mutants all | 100 %, 30 of 30 caught (1 others proved equivalent)
    mutants control | 95 %, 19 of 20 caught; survivor g_bank[2].u_ram.bypass_load inverted

Lines of the top's report::

    setup/func/SS | 0.024804 ns, u_column3.stat_count[9][1] to u_column3.stat_count[9][31]
    hold/func/FF | 0.012352 ns, u_export.output_data[91] to u_export.output_data[10] (SI)
    clock slew 42.109 ps, skew 233.9 ps, port skew 214.3 ps
    ir drop/VDD | 0.35214 % (at most 1.8); VSS 0.329 %
    goals power_mw | 255.04 (at most 283.37); die_area_um2 1.4206e+05 (at most 1.446e+05)
    mutants all | 100 %, 30 of 30; control 100 %, 20 of 20 (1 others proved equivalent)

The project's checks::

    FIGURE flat_boundary_setup_ps func slow 50.3
    FIGURE flat_boundary_hold_ps shift fast 15.8
    FIGURE flat_boundary_latency_difference_ps func slow 93.5
    judged on the cells over the core outside the SRAMs: 53.6% against 54% (within 1 point)
    VDD: partition 0.282% + top 0.509% = 0.792% against 3.0%
    VSS: partition 0.276% + top 0.476% = 0.751% against 3.0%
    targets PASS

The worst flat setup path now runs from a partition register to a top scan
output port (``u_partition0/u_config.request_data[1]`` to ``scan_out[0]``,
func mode, where the scan ports take half the period). Scan shift through
every chain, the four-state run (400 cycles, none unknown), BIST through the
TAP and the gate-enable checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - p26 and t30
     - p28 and t34
   * - flat setup at SS / hold
     - -18.7 / +13.1 ps
     - +50.3 / +15.8 ps
   * - partition setup / hold
     - +9.4 / +8.0 ps
     - +7.1 / +8.3 ps
   * - top setup / hold
     - +12.3 / +7.4 ps
     - +24.8 / +12.4 ps
   * - partition utilization outside the SRAMs
     - 53.5%
     - 53.6%
   * - partition drop at 1.25 x peak VDD / VSS
     - 0.284 / 0.331 %
     - 0.282 / 0.276 %
   * - top drop at 1.25 x peak VDD / VSS
     - 0.548 / 0.473 %
     - 0.509 / 0.476 %
   * - partition power at full load
     - 30.19 mW
     - 30.16 mW
   * - die power at full load
     - 255.62 mW
     - 255.04 mW
   * - partition placed cells
     - 44,773
     - 44,810
   * - top placed cells
     - 32,581
     - 32,161
   * - top hold buffers, global routes / routed ECO
     - 2,875 / 1,386
     - 3,074 / 1,344

CI on 8703ea5, in a clean clone with an empty home folder beside the
closing run: 9 passed, 0 failed in 998 s. The pictures in ``doc/images`` of
the routed levels come from this build.

Commit 0b14d72 corrects two figures in a comment of the top's settings and
changes nothing else in the layout's inputs. The top laid out again on it,
in the working build with the closing partition, gave the same final DEF,
netlist, GDS and slow-corner parasitics as the closing run, byte for byte.
