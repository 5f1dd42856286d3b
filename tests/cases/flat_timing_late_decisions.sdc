source constraints/tatting_fce/func.sdc

# decisions leave the die 900 ps after the clock, which no partition can meet
set_output_delay -clock clk -max 900 [get_ports {keep*_valid* keep*_len*}]
