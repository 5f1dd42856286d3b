# tck to clk enters the two-flop synchronizers of bist_run and test_mode, so the
# first stage gets a bound of one functional clk period instead of a clock relation
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# no hold check into the synchronizers of bist_run and test_mode
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# clk to tck carries the bist status repeaters into their synchronizer, bounded as above
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# no hold check into the bist status synchronizer
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# trst_n clears the TAP asynchronously and the status synchronizer on tck, so it
# is bounded at half the tck period
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]

# no hold check on the asynchronous test reset
set_false_path -hold -from [get_ports trst_n]
