# Idle power: a gated bank that stops in the idle window, at 1 GHz and at
# the grade's clock, one that keeps counting, a bench without its windows,
# and parasitics of another layout

source tests/scripts/common.sh

python3 tests/scripts/lumped_spef.py $DATA/power_block.v -o "$WORK/block.spef"
power() {
  local name=$1
  shift
  python3 scripts/idle_power.py --netlist $DATA/power_block.v \
    --liberty $LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --liberty $LIB_DIR/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    --model tb/cells/icg_model.sv --power-liberty $LIB_DIR/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
    $LIB_DIR/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz --spef "$WORK/block.spef" --sdc $DATA/power_block.sdc \
    --work "$WORK/$name" --threads 2 "$@"
}

expect power_gated pass power gated --bench $DATA/power_bench.sv

# the grade's period over windows long enough that the 1 ps rounding of
# each half period costs 5 toggles
expect power_grade pass power grade --bench $DATA/power_bench.sv --period-ns 0.8333 --plusarg +window_ns=2000

expect power_running fail power running --bench $DATA/power_bench.sv --plusarg +idle_runs

grep -v idle_end_ns $DATA/power_bench.sv > "$WORK/no_window_bench.sv"
expect power_no_window fail power no_window --bench "$WORK/no_window_bench.sv"

# the parasitics lack a net of the bank
awk '/^\*D_NET q3 /{skip = 1} !skip {print} /^\*END/{skip = 0}' "$WORK/block.spef" > "$WORK/other.spef"
expect power_other_spef fail power other_spef --bench $DATA/power_bench.sv --spef "$WORK/other.spef"
