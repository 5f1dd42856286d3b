include = ["signoff/tatting_fce.limits.toml", "signoff/tatting_fce.sources.toml", "signoff/tatting_fce.common.toml"]
design = "designs/tatting_fce.json"
# the top's DRC and clock checks outran the default time-outs (run t07)
patience = 4

# the routed partition's hand-off views; CI's early run points at the placed
# partition's views with -D partition_views=build/fce_partition/views
[vars]
partition_views = "build/fce_partition/handoff"

[files]
synth = "build/tatting_fce/synth.v"
def = "build/tatting_fce/final.def"
gds = "build/tatting_fce/final.gds"

# a stuck bit in every SRAM model, so that BIST's fail path and the status
# synchronizer's reset are exercised
[[extra_bench]]
top = "tb_tatting_fce"
files = ["rtl/models/asap7_cells.v", "tests/cases/fakeregfile_128x64_stuck.v", "model/fce_ref_model.sv", "tb/tb_tatting_fce.sv"]
inc = ["tb"]
plusargs = ["+test=bist_fault"]
