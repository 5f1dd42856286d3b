source flow/common/setup.tcl

# hand-off views of the final top for chip integration
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_stage final

# abstract: every layer that the top uses is closed over its whole outline
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# constraints of a mode, written out whole; the tree is built
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc $view_dir/${design}_$::env(MODE).sdc
  exit
}

# timing model, one corner a session, with the partitions' view of that corner
# The clocks alone are constrained, as in the functional mode. A driving cell
# on the clock ports would be counted into every arc, and case analysis on
# scan_en or test_mode would drop the scan and test arcs.
set clock_period 943
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_reset.u_test_clock_mux.u_mux/Y]
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
