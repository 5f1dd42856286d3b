include = "signoff/fce_partition.limits.toml"
design = "designs/fce_partition.json"

[files]
synth = "build/fce_partition/synth.v"
def = "build/fce_partition/final.def"
gds = "build/fce_partition/final.gds"

# an SRAM model that fails on any port clock edge without an access, so that
# a port clock gate enabled too often is caught, which no function shows
[[extra_bench]]
top = "tb_tatting_fce"
files = ["rtl/top/fce_axi_slave.v", "rtl/top/fce_clock_reset.v", "rtl/top/fce_column.v", "rtl/top/fce_export.v",
         "rtl/top/fce_tap.v", "rtl/top/fce_test_control.v", "rtl/top/fce_timestamp.v", "rtl/top/tatting_fce.v",
         "rtl/models/asap7_cells.v", "tests/cases/fakeregfile_128x64_gated.v", "model/fce_ref_model.sv",
         "tb/tb_tatting_fce.sv"]
inc = ["tb"]
plusargs = ["+test=workload", "+test=tap"]

[[mode]]
name = "func"
sdc = ["constraints/fce_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fce_partition/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fce_partition/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# port budgets, derived from the top's with its port buffer, wire and tree skew added.
# Spine inputs come straight from column registers, which leave the partition most of the period.
[[timing.port]]
name = ["desc*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["keep*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["rst_n", "rec_ready", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_tag*", "ts_*", "bist_run"]
modes = ["func", "bist"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.08]
output_ns = [0.0, 2.08]

[[timing.port]]
name = ["scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.18]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched in placement order, so the RTL leaves scan_in unread and scan_out tied low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "class thresholds are 24 bits wide, so the upper byte of a configuration write is not stored"

[power]
mode = "func"
workload = "test=workload"
# the full-load phase of the workload run alone: every stream offers a full
# beat in every cycle, and the bench measures its rate over these 6,000 cycles
# (cycles 3,285 to 9,285 at the bench's 0.944 ns clock), after a warm-up of
# 500 cycles from the start of full load at 2,629.5 ns; written by
# make power-window (Tatting-FCE Specification, Power, Power window)
from_ns = 3101.5
to_ns = 8765.5

# release 2.0: at most half of the base's power over the same window
# (release 1.1's layouts, 69.077 mW, run p17w)
[[goal]]
figure = "power_mw"
max = 34.54

[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "class thresholds are 24 bits wide, so the upper byte of a configuration read is zero"
