include = "signoff/tpmi_single_layer.limits.toml"
design = "build/single_layer/design.json"

# Release 2.3 is release 2.2 with CTRL.single_layer and STATUS bit 16 from the busy users made in metal alone, from spares of its base layers
[files]
synth = "build/single_layer/1_synth/tpmi.v"
def = "build/single_layer/8_final.def"
gds = "build/single_layer/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/tpmi_func.sdc"]
vars = { CORE_CLK_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["flow/tpmi_shift.sdc"]

[[rebuilt]]
committed = "views/release_2_3/tpmi.lef"
built = "build/single_layer/views/tpmi.lef"

[[rebuilt]]
committed = "views/release_2_3/tpmi_*.lib"
built = "build/single_layer/views/tpmi_*.lib"

[[rebuilt]]
committed = "views/release_2_3/spares.txt"
built = "build/single_layer/views/spares.txt"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"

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

# A metal-only change of the release 2.2 layout: the same cells in the same
# places, fill too, the same ports, pins and outline, and nothing on the
# layers that the change may not use (V7 and up, the supply straps' layers)
[frozen]
start = "build/spare/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the 56 nets whose pins the change rewires are routed again
[[goal]]
figure = "nets_rerouted"
max = 56

# Report latency of a 16-group user scored on an idle block, as the plan bounds it
[[goal]]
figure = "bench_report_latency_cycles"
max = 5120

# The grade keeps the pace of release 1.1 in cycles
[[goal]]
figure = "bench_group_cycles"
min = 215
max = 215

[[goal]]
figure = "bench_user_cycles"
min = 3280
max = 3280
