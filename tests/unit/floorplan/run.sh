#!/bin/bash
# Floorplan check on a whole and a broken floorplan

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lefs=(--lef "$lef_dir/asap7_tech_1x_201209.lef"
      --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef"
      --lef "$lef_dir/fakeram_256x128.lef"
      --lef "$lef_dir/fakeregfile_64x64.lef")
passed=0
failed=0

# Pass the whole floorplan
echo "floorplan test: whole floorplan"
python3 "$here/make_def.py" whole > "$work/whole.def"
if python3 "$root/scripts/check_floorplan.py" "$work/whole.def" "${lefs[@]}" > "$work/whole.log" 2>&1; then
  echo "floorplan test: whole floorplan passes"
  passed=$((passed + 1))
else
  cat "$work/whole.log"
  echo "floorplan test: whole floorplan fails"
  failed=$((failed + 1))
fi

# Fail the floorplan with S1 turned, an east pin off its partner and the
# scan_en buffer far from its pin
echo "floorplan test: broken floorplan"
python3 "$here/make_def.py" broken > "$work/broken.def"
if python3 "$root/scripts/check_floorplan.py" "$work/broken.def" "${lefs[@]}" > "$work/broken.log" 2>&1; then
  cat "$work/broken.log"
  echo "floorplan test: broken floorplan passes"
  failed=$((failed + 1))
elif grep -q "S1 .* is N, not FN" "$work/broken.log" && grep -q "srs_out_re\[2\] is not level with srs_in_re\[2\]" "$work/broken.log" \
    && grep -q "scan_en meets its buffer port_buffer_scan_en .* um from the pin" "$work/broken.log" \
    && grep -q "^5 passed, 3 failed$" "$work/broken.log"; then
  grep "^FAIL\|^     " "$work/broken.log"
  echo "floorplan test: broken floorplan fails on its three faults"
  passed=$((passed + 1))
else
  cat "$work/broken.log"
  echo "floorplan test: broken floorplan fails for another reason"
  failed=$((failed + 1))
fi

# Pass a dense floorplan against its own start and die bound
echo "floorplan test: dense floorplan"
dense=(--utilization 65 --die-area-max 35000)
python3 "$here/make_def.py" dense > "$work/dense.def"
if python3 "$root/scripts/check_floorplan.py" "$work/dense.def" "${lefs[@]}" "${dense[@]}" > "$work/dense.log" 2>&1; then
  echo "floorplan test: dense floorplan passes"
  passed=$((passed + 1))
else
  cat "$work/dense.log"
  echo "floorplan test: dense floorplan fails"
  failed=$((failed + 1))
fi

# Fail the whole floorplan against the dense start and a die bound below it
echo "floorplan test: whole floorplan against the dense targets"
if python3 "$root/scripts/check_floorplan.py" "$work/whole.def" "${lefs[@]}" --utilization 65 --die-area-max 20000 \
    > "$work/whole_dense.log" 2>&1; then
  cat "$work/whole_dense.log"
  echo "floorplan test: whole floorplan passes the dense targets"
  failed=$((failed + 1))
elif grep -q "utilization 5[0-9.]*% against 65.0% +- 2.0" "$work/whole_dense.log" \
    && grep -q "die [0-9.]* um2, over 20000 um2" "$work/whole_dense.log" \
    && grep -q "^6 passed, 2 failed$" "$work/whole_dense.log"; then
  grep "^FAIL\|^     " "$work/whole_dense.log"
  echo "floorplan test: whole floorplan fails the dense start and die bound"
  passed=$((passed + 1))
else
  cat "$work/whole_dense.log"
  echo "floorplan test: whole floorplan fails the dense targets for another reason"
  failed=$((failed + 1))
fi

# Pass the dense floorplan against its own abstract and macro places, and
# fail the broken one, whose east pin and S1 moved
echo "floorplan test: grade outline"
python3 "$here/make_def.py" outline > "$work/outline.lef"
grade=(--outline-lef "$work/outline.lef" --macro-places "u_chbuf.g_sram[0].u_macro 30.024 32.91 R0
  u_chbuf.g_sram[1].u_macro 46.744 32.91 MY u_chbuf.g_sram[2].u_macro 110.016 32.91 R0
  u_chbuf.g_sram[3].u_macro 126.736 32.91 MY u_score.g_bank[0].u_macro 204.546 88.91 R0
  u_score.g_bank[1].u_macro 204.546 56.91 R0")
if python3 "$root/scripts/check_floorplan.py" "$work/dense.def" "${lefs[@]}" "${dense[@]}" "${grade[@]}" \
    > "$work/grade.log" 2>&1 && grep -q "^10 passed, 0 failed$" "$work/grade.log"; then
  echo "floorplan test: dense floorplan keeps its abstract and macro places"
  passed=$((passed + 1))
else
  cat "$work/grade.log"
  echo "floorplan test: dense floorplan fails its own abstract"
  failed=$((failed + 1))
fi
if python3 "$root/scripts/check_floorplan.py" "$work/broken.def" "${lefs[@]}" "${grade[@]}" > "$work/grade_broken.log" 2>&1; then
  cat "$work/grade_broken.log"
  echo "floorplan test: broken floorplan passes the grade outline"
  failed=$((failed + 1))
elif grep -q "pin srs_out_re\[2\] is on M6 at .* not where the abstract has it" "$work/grade_broken.log" \
    && grep -q "macro u_chbuf.g_sram\[1\].u_macro is at 46.744 32.91 N, not 46.744 32.91 MY" "$work/grade_broken.log" \
    && grep -q "^5 passed, 5 failed$" "$work/grade_broken.log"; then
  grep "^FAIL\|^     " "$work/grade_broken.log"
  echo "floorplan test: broken floorplan fails the grade outline on its pin and macro"
  passed=$((passed + 1))
else
  cat "$work/grade_broken.log"
  echo "floorplan test: broken floorplan fails the grade outline for another reason"
  failed=$((failed + 1))
fi

# Spare clusters: the SLVT twins need their own LEF
spare_lefs=("${lefs[@]}" --lef "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef")
for variant in spare spare_final spare_moved spare_open spare_trunk spare_stray spare_lvt spare_slvt; do
  python3 "$here/make_def.py" "$variant" > "$work/$variant.def"
done
slvt_units="u_eng[0].u_eng u_gram"
spares=(--spares --spare-clusters 6 --spare-reach 75 --spare-slvt-units "$slvt_units")

# Run the check with the spare options on a DEF that must pass with the
# summary given
passes() {
  local label=$1 log=$2 summary=$3
  shift 3
  echo "floorplan test: $label"
  if python3 "$root/scripts/check_floorplan.py" "$@" > "$work/$log.log" 2>&1 && grep -q "^$summary$" "$work/$log.log"; then
    grep "^PASS spare" "$work/$log.log"
    echo "floorplan test: $label passes"
    passed=$((passed + 1))
  else
    cat "$work/$log.log"
    echo "floorplan test: $label fails"
    failed=$((failed + 1))
  fi
}

# Run the check on a DEF that must fail with the summary given and on
# every fault line in the list
fails_on() {
  local label=$1 log=$2 summary=$3 patterns=$4
  shift 4
  echo "floorplan test: $label"
  if python3 "$root/scripts/check_floorplan.py" "$@" > "$work/$log.log" 2>&1; then
    cat "$work/$log.log"
    echo "floorplan test: $label passes"
    failed=$((failed + 1))
    return
  fi
  local missing=""
  while IFS= read -r pattern; do
    grep -q -- "$pattern" "$work/$log.log" || missing="$pattern"
  done <<< "$patterns"
  if [ -z "$missing" ] && grep -q "^$summary$" "$work/$log.log"; then
    grep "^FAIL\|^     " "$work/$log.log"
    echo "floorplan test: $label fails on its faults"
    passed=$((passed + 1))
  else
    cat "$work/$log.log"
    echo "floorplan test: $label fails for another reason${missing:+, not on: $missing}"
    failed=$((failed + 1))
  fi
}

# Pass the placed spare floorplan against its final layout, and the final
# layout, whose spare clocks run through the clock tree, on its own
passes "spare floorplan" spare "14 passed, 0 failed" \
  "$work/spare.def" "${spare_lefs[@]}" "${spares[@]}" --spare-final "$work/spare_final.def"
passes "spare final layout" spare_final "13 passed, 0 failed" \
  "$work/spare_final.def" "${spare_lefs[@]}" "${spares[@]}"

# Fail a spare moved between the placed and the final layout
fails_on "spare moved in the final layout" spare_moved "13 passed, 1 failed" \
  "spare_c01_nand2 moved from 85.644 16.2 N to 85.698 16.2 N" \
  "$work/spare.def" "${spare_lefs[@]}" "${spares[@]}" --spare-final "$work/spare_moved.def"

# Fail a spare gate with an open input
fails_on "spare gate with an open input" spare_open "13 passed, 1 failed" \
  "spare_c02_aoi0 B2 is open" \
  "$work/spare_open.def" "${spare_lefs[@]}" "${spares[@]}" --spare-final "$work/spare_final.def"

# Fail a spare flop clocked from the ungated trunk
fails_on "spare flop on the clock trunk" spare_trunk "13 passed, 1 failed" \
  "spare_c04_dff1 is clocked from the ungated trunk core_clk, not a unit gate; the nearest unit is u_sched (u_sched.u_gate.u_icg)" \
  "$work/spare_trunk.def" "${spare_lefs[@]}" "${spares[@]}" --spare-final "$work/spare_final.def"

# Fail a wrong hold buffer, a tie cell loose in an SRAM, flops on a
# synthesis clock gate and on two units, a cluster short of the count and
# rows beyond a tight reach
fails_on "stray spares" spare_stray "8 passed, 5 failed" \
  "spare_c03_hb1 is a HB1xp67_ASAP7_75t_L, not a HB4xp67 of LVT or SLVT
6 spare clusters, not 7
spare_c05_tiehi is PLACED, not FIRM or FIXED
spare_c05_tiehi lies in the keep-out of u_chbuf.g_sram.\[0.\].u_macro
spare_c05_tiehi overlaps u_chbuf.g_sram.\[0.\].u_macro
cluster 05 spans [0-9.]* x [0-9.]* um, over 8 um
row point [0-9. ]* is [0-9.]* um from the nearest cluster centre, over 30 um
spare_c00_dff0 is clocked from clockgate\$_1 (ICGx1_ASAP7_75t_L), not a unit gate
spare_c01_dff0 hangs on u_est.u_gate.u_icg of u_est, which holds 0 of the 16 scan flops nearest cluster 01
cluster 01 has its flops on the gates of u_est and u_proj, so the VT of its gates is unknown" \
  "$work/spare_stray.def" "${spare_lefs[@]}" --spares --spare-clusters 7 --spare-reach 30 --spare-slvt-units "$slvt_units"

# Fail an LVT gate in a cluster over an engine
fails_on "LVT gate over an engine" spare_lvt "12 passed, 1 failed" \
  "spare_c02_nand1 is NAND2x1_ASAP7_75t_L, not SLVT as the gates of cluster 02 over u_eng\[0\].u_eng" \
  "$work/spare_lvt.def" "${spare_lefs[@]}" "${spares[@]}"

# Fail an SLVT gate in a cluster over the scheduler, and an SLVT tie cell
# and flop in clusters over the Gram unit and an engine
fails_on "SLVT gate elsewhere, SLVT tie cell and flop" spare_slvt "12 passed, 1 failed" \
  "spare_c04_xor0 is XOR2x1_ASAP7_75t_SL, not LVT as the gates of cluster 04 over u_sched
spare_c03_tiehi is TIEHIx1_ASAP7_75t_SL, not LVT as every spare flop, tie cell and hold buffer
spare_c02_dff0 is SDFHx1_ASAP7_75t_SL, not LVT as every spare flop, tie cell and hold buffer" \
  "$work/spare_slvt.def" "${spare_lefs[@]}" "${spares[@]}"

# Fail the good spare floorplan when the Gram unit is left out of the SLVT
# units, and on a unit that the design does not have
fails_on "SLVT units short of the Gram unit" spare_units "13 passed, 1 failed" \
  "spare_c03_ao0 is AO22x1_ASAP7_75t_SL, not LVT as the gates of cluster 03 over u_gram
SLVT unit u_grams has no unit gate in the design" \
  "$work/spare.def" "${spare_lefs[@]}" --spares --spare-clusters 6 --spare-reach 75 \
  --spare-slvt-units "u_eng[0].u_eng u_grams" --spare-final "$work/spare_final.def"

# Fail the whole floorplan, which has no spares, on every spare check
fails_on "whole floorplan against the spare checks" whole_spares "8 passed, 5 failed" \
  "no spare clusters
no spare cells, so no row point reaches a cluster
no spare cells to tie
no spare flops to clock
no spare clusters to hold to a VT" \
  "$work/whole.def" "${spare_lefs[@]}" "${spares[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
