include = "signoff/tpmi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/tpmi.v"
def = "build/flow/4_place.def"

[[mode]]
name = "func"
sdc = ["flow/tpmi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tpmi_shift.sdc"]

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
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
