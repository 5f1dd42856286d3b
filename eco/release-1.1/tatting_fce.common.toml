# modes, macros and exceptions that release 1.0 and the ECO of release 1.1 share
[[mode]]
name = "func"
sdc = ["constraints/tatting_fce/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tatting_fce/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tatting_fce/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tatting_fce/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fce_partition"
lef = "$partition_views/fce_partition.lef"
gds = "build/fce_partition/final.gds"
lib = { slow = "$partition_views/fce_partition_slow.lib", typical = "$partition_views/fce_partition_typical.lib", fast = "$partition_views/fce_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are added after the floorplan and the chains are stitched in placement order, so the RTL leaves scan_in unread and the top's own scan_out tied low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (DLLx1) where a top chain passes between the clk and axi_clk trees keep shift hold independent of the skew between them"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of both response codes is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits select nothing"

# tck into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run*", "u_tap.test_mode*"]
to = ["u_test.u_bist_run_sync.sync_meta*", "u_test.u_test_mode_sync.sync_meta*"]
gated_by = ["u_clock_reset.reset_stage*"]
reason = "the TAP's BIST_CTRL and SCAN_MODE registers enter two-flop synchronizers in the clk domain"

# clk into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_column*.bist_done_repeat*", "u_column*.bist_fail_repeat*"]
to = ["u_test.u_status_sync.sync_meta*"]
gated_by = ["trst_n"]
reason = "bist done and fail bits enter a two-flop synchronizer on tck, and are static by the time BIST_STATUS is captured"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset: it clears the TAP asynchronously and resets the status synchronizer, and is released while TMS is held high, so the TAP stays in Test-Logic-Reset for the edge that follows"

# constant bits of the partitions' configuration reads
[[crossing]]
scheme = "static"
from = ["u_partition*.cfg_rdata[24]", "u_partition*.cfg_rdata[25]", "u_partition*.cfg_rdata[26]", "u_partition*.cfg_rdata[27]", "u_partition*.cfg_rdata[28]", "u_partition*.cfg_rdata[29]", "u_partition*.cfg_rdata[30]", "u_partition*.cfg_rdata[31]"]
to = ["u_column*.rsp_data"]
reason = "the partition's configuration block drives cfg_rdata[31:24] constant 0 (an allowed constant output at the partition's level), so its timing view has no arc on those pins and the column's response register takes a static 0"

[power]
mode = "func"
workload = "test=workload"
# feed points over the bump landings: signoff/tatting_fce.sources.toml
