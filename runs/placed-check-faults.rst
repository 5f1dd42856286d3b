Placed-design check on faulty inputs
====================================

The placed-design check (``flow/checks/placed_partition.tcl``) was run on
faulty inputs built from the placed partition of run p05, to see that it
fails.

The first input comes from ``tests/cases/placed_partition_faults.tcl``. It
turns the SRAM of bank 1 to MX and leaves it unfixed, moves ``scan_in[0]`` to
the north edge, disconnects the ground pin of one inverter and the scan input
of one flop, and removes one reserved M6 band. The check failed eleven
times::

    FAIL g_bank\[1\].u_ram.u_sram is MX, its pins must face the channel (R0)
    FAIL g_bank\[1\].u_ram.u_sram is PLACED, not fixed
    FAIL g_bank\[1\].u_ram.u_sram lies outside the core
    FAIL g_bank\[1\].u_ram.u_sram at (32.136, -7.68) is off the macro grid
    FAIL the SRAMs do not stand in one row
    FAIL 1172 cells in SRAM keep-outs
    FAIL 1 pins off their side
    FAIL 12 of 13 M6 bands are blocked across the die
    FAIL 1 supply pins unconnected
    FAIL chain 0 does not run from scan_in[0] to scan_out[0] (open after 2038 flops)
    FAIL 9006 of 9290 scan flops are on the chains
    placed partition check: 11 failed

The placement was then read with two faulty constraint files.
``tests/cases/placed_check_unmatched.sdc`` adds to the functional
constraints a delay on a port and a false path to a pin that do not exist::

    FAIL 3 constraints match nothing
    placed partition check: 1 failed

``tests/cases/placed_check_thin.sdc`` has the clock and a delay on the
descriptor ports alone::

    FAIL There are 68 input ports missing set_input_delay
    FAIL There are 216 output ports missing set_output_delay
    FAIL There are 9577 unconstrained endpoints
    FAIL 1 constraints match nothing
    placed partition check: 4 failed

Each was run with the environment of ``make check-placed``, with
``CHECK_STAGE=4_place_faults`` for the first input and ``SDC_FILE`` set to
the faulty file for the others. On the placement of run p05 with the
partition's own constraints the check passes.
