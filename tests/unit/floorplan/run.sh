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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
