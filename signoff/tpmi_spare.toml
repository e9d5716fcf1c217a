include = "signoff/tpmi_spare.limits.toml"
design = "build/spare/design.json"

# Release 2.2 is release 2.1 with spare clusters in its base layers, laid out anew in the outline of release 2.0
[files]
synth = "build/spare/1_synth/tpmi.v"
def = "build/spare/8_final.def"
gds = "build/spare/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/tpmi_func.sdc"]
vars = { CORE_CLK_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["flow/tpmi_shift.sdc"]

[[rebuilt]]
committed = "views/release_2_2/tpmi.lef"
built = "build/spare/views/tpmi.lef"

[[rebuilt]]
committed = "views/release_2_2/tpmi_*.lib"
built = "build/spare/views/tpmi_*.lib"

[[rebuilt]]
committed = "views/release_2_2/spares.txt"
built = "build/spare/views/spares.txt"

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
