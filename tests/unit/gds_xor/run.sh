#!/bin/bash
# GDS XOR on small generated layouts

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
python=${PYTHON_EXE:-/opt/eda/bin/python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

echo "gds-xor test: making the layouts with $python"
for variant in whole signal moved bare; do
  if ! "$python" "$here/make_gds.py" "$variant" "$work/$variant.gds"; then
    echo "gds-xor test: cannot make the $variant layout"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run the XOR on two layouts that must pass
passes() {
  local label=$1 old=$2 new=$3
  shift 3
  echo "gds-xor test: $label"
  if "$python" "$root/scripts/gds_xor.py" --old "$work/$old.gds" --new "$work/$new.gds" "$@" > "$work/$new.log" 2>&1 \
      && grep -q "^gds-xor: PASS 21 layers the same in tpmi, 17 not drawn" "$work/$new.log"; then
    grep "^gds-xor: PASS\|not drawn in either" "$work/$new.log"
    echo "gds-xor test: $label passes"
    passed=$((passed + 1))
  else
    cat "$work/$new.log"
    echo "gds-xor test: $label fails"
    failed=$((failed + 1))
  fi
}

# Run the XOR on two layouts that must fail on every line given
fails_on() {
  local label=$1 old=$2 new=$3 patterns=$4
  shift 4
  local log=$work/$label.log
  echo "gds-xor test: $label"
  if "$python" "$root/scripts/gds_xor.py" --old "$old" --new "$new" "$@" > "$log" 2>&1; then
    cat "$log"
    echo "gds-xor test: $label passes"
    failed=$((failed + 1))
    return
  fi
  local missing=""
  while IFS= read -r pattern; do
    grep -q -- "$pattern" "$log" || missing="$pattern"
  done <<< "$patterns"
  if [ -z "$missing" ] && [ "$(grep -c '^gds-xor: \(PASS\|FAIL\)' "$log")" -eq 1 ]; then
    grep "^gds-xor: FAIL\|differing" "$log"
    echo "gds-xor test: $label fails, as it must"
    passed=$((passed + 1))
  else
    cat "$log"
    echo "gds-xor test: $label fails for another reason${missing:+, not on: $missing}"
    failed=$((failed + 1))
  fi
}

# Pass the layout against itself and against a copy with a signal rerouted
passes "the layout against itself" whole whole
passes "a signal rerouted on M2 and M3" whole signal

# Fail the rerouted signal when M2 is asked for, so that a pass means the
# layers were read
fails_on "M2 asked for" "$work/whole.gds" "$work/signal.gds" \
  "^gds-xor: FAIL 1 of 1 layers: 20/0 1 differing polygons, first at (4 1.5 5 1.518) um" \
  --layers 20/0

# Fail a cell moved by one site on every layer that it draws
fails_on "cell moved by one site" "$work/whole.gds" "$work/moved.gds" \
  "^gds-xor: FAIL 15 of 38 layers: 1/0 well 2 differing polygons
gds-xor: 2/0 fin: 240 shapes, 2 differing polygons, first at (1.526 1.6455 1.544 1.865) (1.85 1.6455 1.868 1.865) um
gds-xor: 100/0 BOUNDARY: 72 shapes, 2 differing polygons, first at (1.512 1.62 1.566 1.89) (1.836 1.62 1.89 1.89) um
gds-xor: 98/0 LVT: 48 shapes, no difference" \
  --held release-2.3

# Fail layers that the library draws but neither layout has, a missing
# file and a layer written wrong
fails_on "grid layers missing from both" "$work/bare.gds" "$work/bare.gds" \
  "^gds-xor: FAIL 4 of 38 layers: 75/0 V7 is empty in both files; 80/0 M8 is empty in both files"
fails_on "missing file" "$work/whole.gds" "$work/none.gds" \
  "^gds-xor: FAIL cannot read the layouts: no file .*none.gds"
fails_on "layer given as a name" "$work/whole.gds" "$work/whole.gds" \
  "^gds-xor: FAIL argument --layers: layer M8 is not LAYER/DATATYPE" \
  --layers M8
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
