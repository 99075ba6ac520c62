#!/usr/bin/env bash
# ============================================================================
# run.sh
# Cone finder on an unchanged and a planted netlist
# ============================================================================

# Usage: tests/eco/run.sh BASE_DIR
# BASE_DIR is a build folder of release 1.0 with final.v and synthesis
# results. The 1.0 netlist against itself must give no changed endpoint, and
# against a copy with one AND2 of the timing loop made an OR2 at least one.

set -u
cd "$(dirname "$0")/../.." || exit 1

BASE=${1:?usage: $0 BASE_DIR}
OLD=$BASE/results/asap7/sandbank_tr/base/1_2_yosys.v
OUT=build/eco_test
LIB_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
mkdir -p $OUT

for file in $OLD $BASE/final.v $BASE/platform.tcl; do
  [ -f "$file" ] || { echo "missing $file"; echo FAIL; exit 1; }
done
WC=$(sed -n 's/^set ::env(WC_NLDM_LIB_FILES) {\(.*\)}/\1/p' $BASE/platform.tcl)
[ -n "$WC" ] || { echo "no WC_NLDM_LIB_FILES in $BASE/platform.tcl"; echo FAIL; exit 1; }

run() {
  python3 scripts/eco_cones.py --old $OLD --new "$1" --layout $BASE/final.v \
    --liberty $WC $LIB_DIR/fakeram7_64x256.lib $LIB_DIR/fakeram7_128x64.lib --out "$2" > "$2.log" 2>&1
}

changed() {
  python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['summary']['endpoints_changed'])" "$1"
}

# Unchanged
run $OLD $OUT/same.json || { cat $OUT/same.json.log; echo FAIL; exit 1; }
same=$(changed $OUT/same.json)
echo "unchanged netlist: $same changed endpoints"

# Planted change
awk 'BEGIN { done = 0 } /^module timing_loop/ { inside = 1 }
     inside && !done && /^  AND2x2_ASAP7_75t_R / { sub("AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"); done = 1 }
     { print }' $OLD > $OUT/planted.v
cmp -s $OLD $OUT/planted.v && { echo "no AND2 planted"; echo FAIL; exit 1; }
run $OUT/planted.v $OUT/planted.json || { cat $OUT/planted.json.log; echo FAIL; exit 1; }
planted=$(changed $OUT/planted.json)
echo "planted netlist: $planted changed endpoints"

if [ "$same" = 0 ] && [ "$planted" -gt 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
