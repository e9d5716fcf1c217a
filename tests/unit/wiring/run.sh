#!/bin/bash
# Projection and engine wiring of the dispatch harness
set -euo pipefail
cd "$(dirname "$0")/../../.."
python3 - <<'PY'
import sys
sys.path.insert(0, "formal")
import wiring

design = open("rtl/tpmi.sv").read()
template = open("formal/harness/dispatch.sv").read()
failed = 0

# Take the design's wiring, drifted or not
text = wiring.wiring(design, template)
ok = ".in_valid(cand_valid[i])" in text and "(core_clk)" not in text
print(f"wiring: design's wiring taken: {'PASS' if ok else 'FAIL'}")
failed += not ok
drifted = wiring.wiring(design.replace(".in_valid(cand_valid[i])", ".in_valid(cand_valid[0])"), template)
ok = ".in_valid(cand_valid[0])" in drifted
print(f"wiring: drifted wiring followed: {'PASS' if ok else 'FAIL'}")
failed += not ok

# Refuse a design that the harness cannot take its wiring from
bad = {
    "no u_proj": design.replace("tpmi_proj u_proj (", "tpmi_proj u_project ("),
    "a net declared twice": design.replace("  logic [1:0]       cand_scale;\n",
                                           "  logic [1:0]       cand_scale;\n  logic [1:0]       cand_scale;\n"),
    "g_ready left open": design.replace(".g_ready(g_ready)", ".g_ready(proj_ready)"),
}
for name, text in bad.items():
    try:
        wiring.wiring(text, template)
        print(f"wiring: {name}: FAIL, accepted")
        failed += 1
    except wiring.WiringError as error:
        print(f"wiring: {name}: PASS, refused ({error})")
print("wiring: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
PY
