create_clock -name clk -period 943 [get_ports clk]

# delays on the descriptors alone, and desc_ready taken in by the pattern
set_input_delay -clock clk 400 [get_ports desc_*]
