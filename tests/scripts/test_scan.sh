# Scan flush: good chains, a chain that inverts once more, a stale chain list

source tests/scripts/common.sh

cells="--liberty $LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
cells="$cells --liberty $LIB_DIR/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"

expect scan_good pass python3 scripts/scan_flush.py --netlist $DATA/scan_chains.v --chains $DATA/scan_chains.txt \
  $cells --work "$WORK/good" --threads 2

# an inverter between two flops of chain 2
expect scan_flipped fail python3 scripts/scan_flush.py --netlist $DATA/scan_chains_flipped.v \
  --chains $DATA/scan_chains.txt $cells --work "$WORK/flipped" --threads 2

# chain 5 listed one flop longer than it is
sed 's/^5 core_clk 4 /5 core_clk 5 /' $DATA/scan_chains.txt > "$WORK/stale_chains.txt"
expect scan_stale fail python3 scripts/scan_flush.py --netlist $DATA/scan_chains.v --chains "$WORK/stale_chains.txt" \
  $cells --work "$WORK/stale" --threads 2

expect scan_no_list fail python3 scripts/scan_flush.py --netlist $DATA/scan_chains.v --chains "$WORK/none.txt" \
  $cells --work "$WORK/none" --threads 2
