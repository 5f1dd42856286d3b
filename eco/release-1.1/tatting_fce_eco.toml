include = ["signoff/tatting_fce.limits.toml", "signoff/tatting_fce.sources.toml", "signoff/tatting_fce.common.toml"]
design = "designs/tatting_fce_eco.json"
patience = 4

# release 1.1: the ECO on the routed top of release 1.0, with the RTL and
# bench patched by eco/ in a copy under build/eco/src
[vars]
partition_views = "build/fce_partition/handoff"

[files]
synth = "build/eco/tatting_fce/synth.v"
def = "build/eco/tatting_fce/final.def"
gds = "build/eco/tatting_fce/final.gds"

[frozen]
start = "build/tatting_fce/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO targets, from the cells and nets that the specification plans for the
# change (Tatting-FCE Specification, ECO for release 1.1)
[[goal]]
figure = "cells_added"
max = 2100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6500

[[extra_bench]]
top = "tb_tatting_fce"
files = ["rtl/models/asap7_cells.v", "tests/cases/fakeregfile_128x64_stuck.v", "build/eco/src/model/fce_ref_model.sv", "build/eco/src/tb/tb_tatting_fce.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=bist_fault"]
