# Four-state reset check: a top whose control outputs reset, and one that
# leaves a report valid out of reset

source tests/scripts/common.sh

simulator=${SIM_CMD:-$(make -s print-SIM_CMD)}
if [ -z "$simulator" ]; then
  echo "case xreset: FAIL (no four-state simulator: SIM_CMD is not set)"
  exit 0
fi

expect xreset_good pass python3 scripts/x_check.py --simulator "$simulator" --label "small top" \
  --files $DATA/xreset_top.sv --work "$WORK/good"

# the report valid holds its old value through reset
sed 's/if (core_rst) report_held <= 1.b0;/if (core_rst) report_held <= report_held;/' $DATA/xreset_top.sv \
  > "$WORK/unreset_top.sv"
expect xreset_unreset fail python3 scripts/x_check.py --simulator "$simulator" --label "small top" \
  --files "$WORK/unreset_top.sv" --work "$WORK/unreset"

expect xreset_no_design fail python3 scripts/x_check.py --simulator "$simulator" --label "small top" \
  --files "$WORK/none.sv" --work "$WORK/none"
