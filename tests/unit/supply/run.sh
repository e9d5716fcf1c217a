#!/bin/bash
# Supply wiring comparison on small routed DEFs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

for variant in whole shuffled signal notch narrow pin nosection garbled nonet; do
  python3 "$here/make_def.py" "$variant" > "$work/$variant.def"
done

# Compare the whole DEF with another that must pass
passes() {
  local label=$1 variant=$2
  echo "supply test: $label"
  if python3 "$root/scripts/supply_compare.py" --old "$work/whole.def" --new "$work/$variant.def" > "$work/$variant.log" 2>&1 \
      && grep -q "^supply-compare: PASS VDD VSS the same, 100 shapes" "$work/$variant.log"; then
    grep "^supply-compare: PASS" "$work/$variant.log"
    echo "supply test: $label passes"
    passed=$((passed + 1))
  else
    cat "$work/$variant.log"
    echo "supply test: $label fails"
    failed=$((failed + 1))
  fi
}

# Compare the whole DEF with another that must fail on every line given
fails_on() {
  local label=$1 new=$2 patterns=$3
  local log=$work/$(basename "$new" .def).log
  echo "supply test: $label"
  if python3 "$root/scripts/supply_compare.py" --old "$work/whole.def" --new "$new" > "$log" 2>&1; then
    cat "$log"
    echo "supply test: $label passes"
    failed=$((failed + 1))
    return
  fi
  local missing=""
  while IFS= read -r pattern; do
    grep -q -- "$pattern" "$log" || missing="$pattern"
  done <<< "$patterns"
  if [ -z "$missing" ] && [ "$(grep -c '^supply-compare: \(PASS\|FAIL\)' "$log")" -eq 1 ]; then
    grep -v "reading\|special nets" "$log"
    echo "supply test: $label fails, as it must"
    passed=$((passed + 1))
  else
    cat "$log"
    echo "supply test: $label fails for another reason${missing:+, not on: $missing}"
    failed=$((failed + 1))
  fi
}

# Pass the DEF against itself, with its shapes in another order, and with a
# signal net rerouted
passes "the DEF against itself" whole
passes "shapes in another order" shuffled
passes "a signal net rerouted" signal

# Fail a VDD rail with a notch, a narrow VSS rail and a moved VSS pin
fails_on "VDD rail with a notch" "$work/notch.def" \
  "^supply-compare: FAIL 3 differences (M1 3) in VDD VSS
VDD: M1 wire ROUTED FOLLOWPIN width 18 (1080 2160)-(21060 2160): 1 in OLD, 0 in NEW
VDD: M1 wire ROUTED FOLLOWPIN width 18 (1080 2160)-(11030 2160): 0 in OLD, 1 in NEW
VDD: M1 wire ROUTED FOLLOWPIN width 18 (11110 2160)-(21060 2160): 0 in OLD, 1 in NEW"
fails_on "narrow VSS rail" "$work/narrow.def" \
  "^supply-compare: FAIL 2 differences (M2 2) in VDD VSS
VSS: M2 wire ROUTED FOLLOWPIN width 14 (1080 1890)-(21060 1890): 0 in OLD, 1 in NEW"
fails_on "moved VSS pin" "$work/pin.def" \
  "^supply-compare: FAIL 2 differences (pin 2) in VDD VSS
VSS: pin - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND with 3 ports: 1 in OLD, 0 in NEW"

# Fail what cannot be read or is missing
fails_on "no SPECIALNETS section" "$work/nosection.def" \
  "^supply-compare: FAIL cannot read NEW .*: no SPECIALNETS section"
fails_on "unreadable line" "$work/garbled.def" \
  "^supply-compare: FAIL cannot read NEW .*: line [0-9]*: net VSS: cannot read '+ SHAPES'"
fails_on "no VSS net" "$work/nonet.def" \
  "^supply-compare: FAIL no special net VSS in NEW"
fails_on "missing file" "$work/none.def" \
  "^supply-compare: FAIL cannot read NEW .*none.def: .*No such file"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
