#!/usr/bin/env bash
# Build the top-level testbench and run every case

set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/bench}
jobs=${JOBS:-4}
tests=(workload reset_core reset_axi chain malformed axi limits subsets traffic arith)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# collect the sources in the order the sign-off build takes them
files=(rtl/tpmi_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/tpmi_pkg.sv ] || files+=("$file")
done
for file in tb/cells/*.sv views/*.v tb/*.sv; do
  [ -e "$file" ] && files+=("$file")
done

mkdir -p "$build_dir"

# add the kit's model of each fakeram macro that nothing here defines; its write ORs into the old word, so make it a plain write
for macro in $(grep -ho 'fakeram[0-9a-z_]*' rtl/*.sv | sort -u); do
  if ! grep -qs "module $macro\b" rtl/*.sv views/*.v tb/cells/*.sv; then
    kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/$macro.v
    if [ ! -f "$kit_model" ]; then
      echo "run_bench: no model of $macro"
      echo "0 passed, ${#tests[@]} failed"
      exit 1
    fi
    sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit_model" > "$build_dir/$macro.v"
    files+=("$build_dir/$macro.v")
  fi
done
echo "run_bench: building in $build_dir with ${#files[@]} files"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module tpmi_tb -j "$jobs" --Mdir "$build_dir/obj" -o tpmi_tb "${files[@]}" \
    > "$build_dir/build.log" 2>&1; then
  grep -m 5 '%Error' "$build_dir/build.log"
  echo "run_bench: the build failed, see $build_dir/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build_dir/run.$test.log"
  start=$(date +%s%N)
  timeout 300 "$build_dir/obj/tpmi_tb" +verilator+seed+1 "+test=$test" +period_ns=1 > "$log" 2>&1
  code=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  seconds=$(printf '%d.%d' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'run_bench: %-12s pass  %6s s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf 'run_bench: %-12s FAIL  %6s s  %s\n' "$test" "$seconds" "$log"
    grep -m 3 -e 'ERROR' -e '%Error' "$log"
  fi
  grep '^FIGURE ' "$log"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
