#!/bin/bash
# Projection and scorer unit test
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$(mktemp -d /tmp/tpmi-unit-proj.XXXXXX)}"
mkdir -p "$build"

echo "unit proj: build in $build"
python3 "$here/gen.py" "$build" --seed "${SEED:-1}"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build/obj" -o tb_proj \
  "$repo/rtl/tpmi_pkg.sv" \
  "$repo/tb/cells/icg_model.sv" \
  "$repo/views/fakeregfile_64x64.v" \
  "$repo/rtl/tpmi_clkgate.sv" \
  "$repo/rtl/tpmi_codebook.sv" \
  "$repo/rtl/tpmi_proj_order.sv" \
  "$repo/rtl/tpmi_proj_adder.sv" \
  "$repo/rtl/tpmi_proj.sv" \
  "$repo/rtl/tpmi_rf_64x64.sv" \
  "$repo/rtl/tpmi_score.sv" \
  "$here/tb_proj.sv" > "$build/verilate.log" 2>&1 || {
    tail -40 "$build/verilate.log"
    echo "0 passed, 1 failed"
    exit 1
  }
echo "unit proj: built, running"

cd "$build"
log="$build/sim.log"
set +e
timeout 120 "$build/obj/tb_proj" | tee "$log"
status=${PIPESTATUS[0]}
set -e

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)"
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "unit proj: simulation ended with status $status and no summary"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
failed="$(echo "$summary" | awk '{print $3}')"
[ "$failed" -eq 0 ]
