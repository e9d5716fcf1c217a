# Clock insertion and skew: a balanced small tree, one with a slow gated
# branch, parasitics that leave out a clock net, and no parasitics

source tests/scripts/common.sh

clocks() {
  DESIGN=$DATA/small_block.v SDC_FILE=$DATA/small_block.sdc WORK_DIR="$WORK/$1" \
    LEF_FILES="$LEF_DIR/asap7_tech_1x_201209.lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef \
      $LEF_DIR/fakeram_256x128.lef" \
    LIBS_SS="$(ls $LIB_DIR/asap7sc7p5t_{INVBUF,SEQ}_LVT_SS_*.lib* $LIB_DIR/fakeram_256x128.lib)" \
    LIBS_TT="$(ls $LIB_DIR/asap7sc7p5t_{INVBUF,SEQ}_LVT_TT_*.lib* $LIB_DIR/fakeram_256x128.lib)" \
    LIBS_FF="$(ls $LIB_DIR/asap7sc7p5t_{INVBUF,SEQ}_LVT_FF_*.lib* $LIB_DIR/fakeram_256x128.lib)" \
    SPEF_SS=$2 SPEF_TT=$2 SPEF_FF=$2 tclsh scripts/clock_tree.tcl
}

python3 tests/scripts/lumped_spef.py $DATA/small_block.v -o "$WORK/balanced.spef"
expect clocks_balanced pass clocks balanced "$WORK/balanced.spef"

# 40 fF on the gated branch
python3 tests/scripts/lumped_spef.py $DATA/small_block.v --net-cap clk_gated=40 -o "$WORK/slow_gate.spef"
expect clocks_slow_gate fail clocks slow_gate "$WORK/slow_gate.spef"

# the right branch left out of the parasitics
awk '/^\*D_NET clk_right /{skip = 1} !skip {print} /^\*END/{skip = 0}' "$WORK/balanced.spef" > "$WORK/no_branch.spef"
expect clocks_no_branch fail clocks no_branch "$WORK/no_branch.spef"

expect clocks_no_spef fail clocks no_spef "$WORK/none.spef"
