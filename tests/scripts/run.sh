#!/usr/bin/env bash
# Tests of the own check scripts

set -u
cd "$(dirname "$0")/../.."

work=${WORK_DIR:-build/checks/tests}
tests=(slvt scan xreset clocks power liberty macro_hold)
if [ $# -gt 0 ]; then
  tests=("$@")
fi
mkdir -p "$work"

passed=0
failed=0
for test in "${tests[@]}"; do
  script=tests/scripts/test_$test.sh
  if [ ! -f "$script" ]; then
    echo "run: no test $script"
    failed=$((failed + 1))
    continue
  fi
  echo "run: $test"
  rm -rf "${work:?}/$test"
  mkdir -p "$work/$test"
  WORK="$work/$test" bash "$script" 2>&1 | tee "$work/$test.out" | sed 's/^/  /'

  # count the case lines
  cases_passed=$(grep -c '^case .*: pass$' "$work/$test.out")
  cases_failed=$(grep -c '^case .*: FAIL' "$work/$test.out")
  if [ "$cases_passed" -eq 0 ] && [ "$cases_failed" -eq 0 ]; then
    cases_failed=1
  fi
  passed=$((passed + cases_passed))
  failed=$((failed + cases_failed))
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
