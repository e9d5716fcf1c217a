# Liberty comparison: a view written from the flat block, one with a slow
# output arc, one without the AXI input's arcs, no view, and derates that
# the view was not written with

source tests/scripts/common.sh

libs="$(ls $LIB_DIR/asap7sc7p5t_{INVBUF,SEQ}_LVT_SS_*.lib* $LIB_DIR/fakeram_256x128.lib | tr '\n' ' ')"
python3 tests/scripts/lumped_spef.py $DATA/small_block.v -o "$WORK/block.spef"

# write the view at the conditions of the comparison
cat > "$WORK/view.tcl" <<TCL
foreach lib {$libs} { read_liberty \$lib }
read_verilog $DATA/small_block.v
link_design tpmi
read_sdc $DATA/small_block.sdc
set_propagated_clock [all_clocks]
read_spef $WORK/block.spef
write_timing_model -library_name small_ss -cell_name tpmi $WORK/view_ss.lib
TCL
sta -no_init -no_splash -exit "$WORK/view.tcl" > "$WORK/view.log" 2>&1

compare() {
  local name=$1
  local view=$2
  shift 2
  python3 scripts/liberty_compare.py --netlist $DATA/small_block.v --view "ss=$view" --libs "ss=$libs" \
    --spef "ss=$WORK/block.spef" --slew 20 --work "$WORK/$name" "$@"
}

expect liberty_same pass compare same "$WORK/view_ss.lib"

# out_y 10% slower in the view
python3 - "$WORK/view_ss.lib" "$WORK/slow_output.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("out_y")')
end = text.index("pin(", start + 1)
scale = lambda match: 'values("' + ",".join(f"{1.1 * float(v):.5f}" for v in match.group(1).split(",")) + '")'
open(sys.argv[2], "w").write(text[:start] + re.sub(r'values\("([^"]*)"\)', scale, text[start:end]) + text[end:])
PY
expect liberty_slow_output fail compare slow_output "$WORK/slow_output.lib"

# axi_in without its timing groups
python3 - "$WORK/view_ss.lib" "$WORK/no_axi_arcs.lib" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
start = next(i for i, line in enumerate(lines) if 'pin("axi_in")' in line)
out, depth, skipping = [], 0, False
for index, line in enumerate(lines):
    if index > start and not skipping and line.strip() == "timing() {" and depth == 0:
        skipping, depth = True, 1
        continue
    if skipping:
        depth += line.count("{") - line.count("}")
        if depth == 0:
            skipping = False
        continue
    if index > start and line.strip().startswith("pin("):
        start = len(lines)
    out.append(line)
open(sys.argv[2], "w").write("\n".join(out) + "\n")
PY
expect liberty_no_axi_arcs fail compare no_axi_arcs "$WORK/no_axi_arcs.lib"

expect liberty_no_view fail compare no_view "$WORK/none.lib"

# 10% derates on both sides, which the view's setup and hold arcs lack
printf 'set_timing_derate -late -cell_delay 1.10\nset_timing_derate -early -cell_delay 0.90\n' > "$WORK/derates.sdc"
expect liberty_underated_view fail compare underated_view "$WORK/view_ss.lib" --sdc "$WORK/derates.sdc"
