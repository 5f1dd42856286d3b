source constraints/fce_partition/func.sdc

# objects that the partition does not have
set_input_delay -clock clk 10 [get_ports no_such_port]
set_false_path -to [get_pins nothing/D]
