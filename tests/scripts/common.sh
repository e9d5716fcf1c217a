# Shared steps of the script tests

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
LEF_DIR=$FLOW_HOME/platforms/asap7/lef
DATA=tests/scripts/data

# Run a script and expect its verdict: pass or fail
expect() {
  local name=$1
  local want=$2
  shift 2
  local log="$WORK/$name.log"
  "$@" > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -E '^check-[a-z-]+: (PASS|FAIL)' "$log" | tail -n 1)
  echo "  $name: ${last:-no verdict}"
  if [ "$want" = pass ] && [ $code -eq 0 ] && [[ "$last" == *": PASS "* ]]; then
    echo "case $name: pass"
  elif [ "$want" = fail ] && [ $code -ne 0 ] && [[ "$last" == *": FAIL "* ]]; then
    echo "case $name: pass"
  else
    echo "case $name: FAIL (wanted $want, exit $code, see $log)"
  fi
}
