include = "signoff/tpmi_max_rank.limits.toml"
design = "build/max_rank/design.json"

# Release 1.1 is the release 1.0 layout with the maximum-rank patch
[files]
synth = "build/max_rank/1_synth/tpmi.v"
def = "build/max_rank/8_final.def"
gds = "build/max_rank/8_final.gds"

[frozen]
start = "build/flow/8_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_100869_", "_134638_", "_134639_", "_134640_", "_134641_", "_134642_",
  "_134643_", "_134644_", "_134645_", "_134646_", "_138983_", "_145310_",
  "_145311_", "_145312_", "_153114_", "_153115_", "_153116_", "_153117_",
  "_153118_", "_153454_", "_153455_", "_153456_", "_153457_", "_153813_",
  "_153814_", "_153815_", "_156027_", "_156028_", "_156029_", "_156030_",
  "_156031_", "_156032_", "_156033_", "_156034_", "_156151_", "_156152_",
  "_156153_", "_156154_", "_156283_", "_156336_", "_156337_", "_158113_",
  "_158458_", "_158459_",
]
reason = "the patch removes the release's read-back logic of s_axi_rdata[5:4] and the enable logic of the best-candidate clock gates, which the new logic replaces (the drop lines of the patch that flow/functional_diff.py writes)"

[[mode]]
name = "func"
sdc = ["flow/tpmi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tpmi_shift.sdc"]

[[rebuilt]]
committed = "views/tpmi.lef"
built = "build/max_rank/views/tpmi.lef"

[[rebuilt]]
committed = "views/release_1_1/tpmi_*.lib"
built = "build/max_rank/views/tpmi_*.lib"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, the patch's flops are stitched into the chains, and scan_out is tied low in the RTL"

[power]
workload = "test=workload,cases="
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the register map states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers sit at word addresses, so the byte offset is ignored"

# Report latency of a 16-group user scored on an idle block, as the plan bounds it
[[goal]]
figure = "bench_report_latency_cycles"
max = 5120

# The rank limit leaves the pace of release 1.0
[[goal]]
figure = "bench_group_cycles"
min = 215
max = 215

[[goal]]
figure = "bench_user_cycles"
min = 3280
max = 3280

# The patch's own size, bounded from the plan's estimate
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100
