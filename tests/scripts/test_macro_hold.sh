# Hold margin at the macro inputs: a small block with an SRAM behind a
# clock gate, the same block under a margin above its slack, a slow SRAM
# clock, parasitics without the write data net and no parasitics; then the
# worst-path tables of the first run and of a run without one session

source tests/scripts/common.sh

macro_hold() {
  DESIGN=$DATA/macro_block.v SDC_FUNC=$DATA/macro_block_func.sdc SDC_SHIFT=$DATA/macro_block_shift.sdc \
    WORK_DIR="$WORK/$1" MARGIN_PS=$3 \
    LEF_FILES="$LEF_DIR/asap7_tech_1x_201209.lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef \
      $LEF_DIR/fakeram_256x128.lef" \
    LIBS_SS="$(ls $LIB_DIR/asap7sc7p5t_{INVBUF,SEQ}_LVT_SS_*.lib* $LIB_DIR/fakeram_256x128.lib)" \
    LIBS_FF="$(ls $LIB_DIR/asap7sc7p5t_{INVBUF,SEQ}_LVT_FF_*.lib* $LIB_DIR/fakeram_256x128.lib)" \
    SPEF_SS=$2 SPEF_FF=$2 tclsh scripts/macro_hold.tcl
}

expect macro_hold_good pass macro_hold good $DATA/macro_block.spef 5
expect macro_hold_margin fail macro_hold margin $DATA/macro_block.spef 20

# 3 fF on the SRAM's clock net, which leaves hold above zero but under
# the margin
sed '/^\*D_NET clk_macro /,/^\*END/ s/^1 clk_macro:1 1.0$/1 clk_macro:1 3.0/' $DATA/macro_block.spef \
  > "$WORK/slow_clock.spef"
expect macro_hold_slow_clock fail macro_hold slow_clock "$WORK/slow_clock.spef" 5

# the write data net left out of the parasitics
awk '/^\*D_NET data_late /{skip = 1} !skip {print} /^\*END/{skip = 0}' $DATA/macro_block.spef > "$WORK/no_net.spef"
expect macro_hold_no_net fail macro_hold no_net "$WORK/no_net.spef" 5

expect macro_hold_no_spef fail macro_hold no_spef "$WORK/none.spef" 5

# Tables of the good run, then of the same run without its shift FF session
worst_paths() {
  local name=$1
  local want=$2
  local log="$WORK/$name.log"
  python3 scripts/worst_paths.py "$3" > "$log" 2>&1
  local code=$?
  local rows
  rows=$(grep -c -E '^(func|shift) ' "$log")
  echo "  $name: exit $code, $rows rows"
  if [ "$want" = pass ] && [ $code -eq 0 ] && [ "$rows" -eq 10 ]; then
    echo "case $name: pass"
  elif [ "$want" = fail ] && [ $code -ne 0 ] && [ "$rows" -eq 0 ]; then
    echo "case $name: pass"
  else
    echo "case $name: FAIL (wanted $want, exit $code, $rows rows, see $log)"
  fi
}

worst_paths worst_paths_good pass "$WORK/good"
cp -r "$WORK/good" "$WORK/one_short"
rm "$WORK/one_short/macro_hold.shift.ff.result"
worst_paths worst_paths_one_short fail "$WORK/one_short"
