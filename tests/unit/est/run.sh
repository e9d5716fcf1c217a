#!/bin/bash
# Estimator unit test
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$(mktemp -d /tmp/tpmi-unit-est.XXXXXX)}"
mkdir -p "$build"

echo "unit est: vectors in $build"
python3 "$here/gen.py" "$build" --seed "${SEED:-1}" --rounds "${ROUNDS:-400}"

echo "unit est: building"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build/obj" -o tb_est \
  "$repo/rtl/tpmi_pkg.sv" \
  "$repo/tb/cells/icg_model.sv" \
  "$repo/rtl/tpmi_clkgate.sv" \
  "$repo/rtl/tpmi_mult.sv" \
  "$repo/rtl/tpmi_est_sine.sv" \
  "$repo/rtl/tpmi_est_delay.sv" \
  "$repo/rtl/tpmi_est_table.sv" \
  "$repo/rtl/tpmi_est_shape.sv" \
  "$repo/rtl/tpmi_est_check.sv" \
  "$repo/rtl/tpmi_est_ref.sv" \
  "$repo/rtl/tpmi_est_conj.sv" \
  "$repo/rtl/tpmi_est_accum.sv" \
  "$repo/rtl/tpmi_est_average.sv" \
  "$repo/rtl/tpmi_est.sv" \
  "$here/tb_est.sv" > "$build/verilate.log" 2>&1 || {
    tail -40 "$build/verilate.log"
    echo "0 passed, 1 failed"
    exit 1
  }

echo "unit est: running"
log="$build/sim.log"
set +e
timeout 120 "$build/obj/tb_est" +stim="$build/stim.txt" +expect="$build/expect.txt" | tee "$log"
status=${PIPESTATUS[0]}
set -e

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)"
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "unit est: simulation ended with status $status and no summary"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
if ! echo "$summary" | grep -q ' 0 failed$'; then
  exit 1
fi
