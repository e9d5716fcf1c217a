#!/usr/bin/env bash
# Bench runs from random start states

set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/random-start}
starts=${STARTS:-3}
tests=(workload reset_core reset_axi chain malformed axi limits subsets traffic arith)
if [ $# -gt 0 ]; then
  tests=("$@")
fi
runs=$((${#tests[@]} * starts))

# take the simulator and its random-start options from the Makefile
if [ -z "${SIM_CMD:-}" ] || [ -z "${SIM_RANDOM_START:-}" ]; then
  echo "random_start: SIM_CMD and SIM_RANDOM_START must be set, run it as make bench-random-start"
  echo "0 passed, $runs failed"
  exit 1
fi
if [[ "$SIM_RANDOM_START" != *"{seed}"* ]]; then
  echo "random_start: SIM_RANDOM_START has no {seed} to number the starts"
  echo "0 passed, $runs failed"
  exit 1
fi
read -r -a simulator <<< "$SIM_CMD"

# collect the sources in the order of the bench script
files=(rtl/tpmi_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/tpmi_pkg.sv ] || files+=("$file")
done
for file in tb/cells/*.sv views/*.v tb/*.sv; do
  [ -e "$file" ] && files+=("$file")
done

# refuse to run without a model of every memory macro
for macro in $(grep -ho 'fakeram[0-9a-z_]*' rtl/*.sv | sort -u); do
  if ! grep -qs "module $macro\b" rtl/*.sv views/*.v tb/cells/*.sv; then
    echo "random_start: no model of $macro in rtl/, views/ or tb/cells/"
    echo "0 passed, $runs failed"
    exit 1
  fi
done

mkdir -p "$build_dir"
printf '%s\n' "${files[@]}" > "$build_dir/files.f"
echo "random_start: ${#tests[@]} runs from $starts random starts each, ${#files[@]} files, logs in $build_dir"

# Judge each run by the simulator's exit status, which a failed assertion
# makes non-zero, by its log, which must report no failed assertion, and by
# the bench's verdict, which must be BENCH PASS.
passed=0
failed=0
for test in "${tests[@]}"; do
  for ((seed = 1; seed <= starts; seed++)); do
    log="$build_dir/$test.start$seed.log"
    read -r -a start_options <<< "${SIM_RANDOM_START//\{seed\}/$seed}"
    begin=$(date +%s%N)
    timeout 600 "${simulator[@]}" -f "$build_dir/files.f" --top tpmi_tb "+test=$test" +period_ns=1 \
      "${start_options[@]}" > "$log" 2>&1
    code=$?
    milliseconds=$((($(date +%s%N) - begin) / 1000000))
    time_text=$(printf '%d.%d s' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
    verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -n 1)
    asserts=$(grep -ci 'assert.*fail' "$log")
    if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" && [ "$asserts" -eq 0 ]; then
      passed=$((passed + 1))
      printf 'random_start: %-10s start %d  pass  %7s\n' "$test" "$seed" "$time_text"
    else
      failed=$((failed + 1))
      [ $code -eq 124 ] && echo "random_start: time-out after 600 s"
      [ -z "$verdict" ] && echo "random_start: the bench did not reach its closing line"
      printf 'random_start: %-10s start %d  FAIL  %7s  exit %d, %d failed assertions, %s, %s\n' \
        "$test" "$seed" "$time_text" "$code" "$asserts" "${verdict:-no verdict}" "$log"
      grep -i -m 4 -A 1 'assert.*fail' "$log"
      grep -m 4 -e '^ERROR' -e '^BENCH FAIL' "$log"
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
