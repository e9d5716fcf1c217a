#!/bin/bash
# Scheduler, channel buffer and Gram unit test
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$(mktemp -d /tmp/tpmi-unit-sched.XXXXXX)}"
mkdir -p "$build"

fail() {
  echo "unit sched: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# generate the cases from the reference model
echo "unit sched: cases in $build"
python3 "$here/gen.py" "$build" --seed "${SEED:-1}" || fail "case generation failed"

# build the testbench
echo "unit sched: building"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build/obj" -o tb_sched \
  "$repo/rtl/tpmi_pkg.sv" \
  "$repo/tb/cells/icg_model.sv" \
  "$repo/tb/cells/fakeram_256x128.sv" \
  "$repo/rtl/tpmi_clkgate.sv" \
  "$repo/rtl/tpmi_mult.sv" \
  "$repo/rtl/tpmi_sram_256x128.sv" \
  "$repo/rtl/tpmi_sched.sv" \
  "$repo/rtl/tpmi_chbuf.sv" \
  "$repo/rtl/tpmi_gram.sv" \
  "$here/tb_sched.sv" > "$build/verilate.log" 2>&1 || {
    tail -40 "$build/verilate.log"
    fail "build failed"
  }

# run it from the case folder
echo "unit sched: running"
log="$build/sim.log"
(cd "$build" && timeout 120 "$build/obj/tb_sched") | tee "$log"
status=${PIPESTATUS[0]}

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)"
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  fail "simulation ended with status $status and no summary"
fi
echo "$summary"
failed="$(echo "$summary" | awk '{print $3}')"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
