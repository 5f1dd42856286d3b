RTL freeze
==========

The RTL is frozen at commit 0ed50dc, the last commit that changes ``rtl/``.
After it, an RTL change needs a reason from a report, a review or a failing
test, and CI measures the top's coverage on every landing.

What the freeze rests on
------------------------

=====================================  =========================================
Check                                  Result at the freeze
=====================================  =========================================
testbench, both levels                 9 runs pass; 2.407 descriptors a cycle,
                                       9 cycles of latency
coverage, top                          lines 99.1%, branches 99.0%
mutants, top                           28 of 30, control 19 of 20
mutants, partition                     28 of 30, control 20 of 20
partition, whole sign-off run          every layout, timing and deck check
                                       passed on the ECO database (run p07)
top, layout and timing groups          placement, grid, electrical, slack and
                                       routing pass (run t07)
scan shift, four-state, BIST netlist   pass on the final netlists
=====================================  =========================================

Runs that asked for an RTL change
---------------------------------

Only one did. Software epoch advances 2^15 cycles apart left a busy bank's
scrub pass no margin before the next pass, so the advance now waits 49,152
cycles (commit 0ed50dc, review finding R20).

A probe of the testbench found that a BIST run frozen by scan mode takes one
more step when test_mode falls, after bist_run was cleared in scan mode,
and writes a March word into every table. Scan mode leaves every table
undefined anyway, because the collars keep the SRAMs idle, so the
specification now requires ``rst_n`` after scan mode and before traffic, and
the RTL was left as it is.

Survivors that stay
-------------------

Two mutants survive the sharpened checks, ``u_ingress.bank_busy`` held at 0
(it can only start BIST up to three cycles earlier, which the specification
does not fix) and ``fce_egress`` beat-done held at 1 (it shows only when a
BIST start falls within three cycles of the last beat's read, about one
start in ten). Neither has a test that would show it in the runs' time.

Both were caught later without a change to the design (commit 0a0c3f3). The
testbench runs ``+test=domains`` and ``+test=aging`` now check the
partitions' drain after a one-cycle ``bist_run`` to the cycle (129 or 132
cycles), and the sign-off mutant check caught 30 of 30 at both levels in runs
p10 and t10.
