#!/usr/bin/env bash
# Unit test of the chains, reset pipelines, register block and counters
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/top}

if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"
echo "building in $build"
verilator --binary --timing -j 4 --timescale 1ps/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module tb -Mdir "$build/obj" -o tb \
  "$root/rtl/tpmi_pkg.sv" \
  "$root/rtl/tpmi_clkgate.sv" \
  "$root/tb/cells/icg_model.sv" \
  "$root/rtl/tpmi_reset.sv" \
  "$root/rtl/tpmi_skid.sv" \
  "$root/rtl/tpmi_srs_chain.sv" \
  "$root/rtl/tpmi_rpt_chain.sv" \
  "$root/rtl/tpmi_regs.sv" \
  "$root/rtl/tpmi_counters.sv" \
  "$here/tb_top.sv" > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

echo "running"
log="$build/run.log"
status=0
timeout 120 "$build/obj/tb" +verilator+seed+${SEED:-1} 2>&1 | tee "$log" || status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "testbench ended without its summary (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
case "$summary" in
  *", 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
