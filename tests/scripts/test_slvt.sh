# SLVT share: a DEF within the limit, one over it, a short and a missing one

source tests/scripts/common.sh

# one SLVT cell of five, 20%
expect slvt_within pass python3 scripts/slvt_share.py $DATA/slvt_within.def

# two of five, 40%
expect slvt_over fail python3 scripts/slvt_share.py $DATA/slvt_over.def

# a component list cut short
head -n 6 $DATA/slvt_within.def > "$WORK/short.def"
echo "END COMPONENTS" >> "$WORK/short.def"
expect slvt_short fail python3 scripts/slvt_share.py "$WORK/short.def"

expect slvt_missing fail python3 scripts/slvt_share.py "$WORK/none.def"
