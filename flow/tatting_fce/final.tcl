source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 7_eco
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same
# extraction under its own name.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $spef_corners {
  write_spef $build_dir/final_$corner.spef
}
