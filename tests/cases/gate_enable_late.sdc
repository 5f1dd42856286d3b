# the partition's functional constraints with 900 ps of setup uncertainty, so
# that every gate enable misses its clock-gating check
source constraints/fce_partition/func.sdc
set_clock_uncertainty -setup 900 [get_clocks clk]
