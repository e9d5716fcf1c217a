#!/bin/bash
# Engine unit test
set -euo pipefail
trap 'echo "0 passed, 1 failed"' ERR

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${ENG_BUILD_DIR:-$root/build/eng}/unit
count=${ENG_VECTORS:-4000}
seed=${ENG_SEED:-1}
mkdir -p "$build"

# write the vectors
echo "generating $count candidates with seed $seed"
PYTHONDONTWRITEBYTECODE=1 python3 "$here/gen_vectors.py" --count "$count" --seed "$seed" --out "$build/vectors.hex"

# build the testbench
echo "building the testbench in $build"
verilator --binary --timing -j 4 --Mdir "$build/obj" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_eng -o tb_eng \
  "$root/rtl/tpmi_pkg.sv" \
  "$root/tb/cells/icg_model.sv" \
  "$root/rtl/tpmi_clkgate.sv" \
  "$root/rtl/tpmi_mult.sv" \
  "$root/rtl/tpmi_recip.sv" \
  "$root/rtl/tpmi_log2.sv" \
  "$root"/rtl/tpmi_eng_*.sv \
  "$root/rtl/tpmi_eng.sv" \
  "$here/tb_eng.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# run it and judge by its closing line
echo "running"
"$build/obj/tb_eng" +vectors="$build/vectors.hex" +count="$count" | tee "$build/run.log" || true
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [[ -z "$closing" ]]; then
  echo "no closing line from the testbench"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$closing"
if [[ "$closing" != *" 0 failed" ]]; then
  exit 1
fi
