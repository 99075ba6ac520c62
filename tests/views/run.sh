#!/usr/bin/env bash
# ============================================================================
# run.sh
# Hand-off views read back in KLayout and OpenSTA
# ============================================================================

# Usage: tests/views/run.sh [--fault] [VIEWS_DIR [ODB [SPEF [NETLIST]]]]
# Defaults: build/views, build/flow/final.odb, and the SPEF and netlist of
# VIEWS_DIR. Reports go to build/views_check/. With --fault the checks run on
# a copy of the views with known faults in build/views_check/fault/, and this
# script exits 0 only if every fault is reported.

set -u
cd "$(dirname "$0")/../.." || exit 1

MODE=normal
if [ "${1:-}" = --fault ]; then
  MODE=fault
  shift
fi
VIEWS=${1:-build/views}
ODB=${2:-build/flow/final.odb}
SPEF=${3:-$VIEWS/final.spef}
NETLIST=${4:-$VIEWS/final.v}
PYTHON=${PYTHON_EXE:-python3}
JOBS=${VIEWS_CHECK_JOBS:-2}
FLAT_TIMEOUT=${VIEWS_CHECK_FLAT_TIMEOUT:-3600}
LYT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyt
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

OUT=build/views_check
[ "$MODE" = fault ] && OUT=build/views_check/fault
CASES="func_ss func_ff shift_ss shift_ff"

fail() {
  echo "$1"
  echo "views check: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

for file in "$VIEWS/sandbank_tr.lef" "$VIEWS/final.gds" "$ODB" "$SPEF" "$NETLIST" "$LYT" \
            constraints/func.sdc constraints/shift.sdc constraints/scan_ports.sdc; do
  [ -s "$file" ] || fail "missing input: $file"
done
for case in $CASES; do
  [ -s "$VIEWS/sandbank_tr_$case.lib" ] || fail "missing input: $VIEWS/sandbank_tr_$case.lib"
done
for tool in openroad sta timeout; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
"$PYTHON" -c 'import klayout.db' 2> /dev/null || fail "missing tool: $PYTHON with the klayout module"

MACROS=$(grep -o '^ *fakeram7_[0-9x]* ' "$NETLIST" | tr -d ' ' | sort -u | tr '\n' ' ')
[ -n "$MACROS" ] || fail "no SRAM macro found in $NETLIST"

rm -rf "$OUT/layout" "$OUT/timing" "$OUT/views"
mkdir -p "$OUT/layout" "$OUT/timing"

# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------

# The flat tables depend on the database only, so a fault run takes them
# from the last normal run on the same database and parasitics when there
# is one.
if [ "$MODE" = fault ]; then
  for check in layout timing; do
    [ -s build/views_check/$check.txt ] || fail "fault: run the normal check first, build/views_check/$check.txt is missing"
  done
  "$PYTHON" scripts/check_views.py fault --views "$VIEWS" --out "$OUT/views" > "$OUT/faults.txt" \
    || fail "fault: could not write the faulty copy of $VIEWS"
  cat "$OUT/faults.txt"
  VIEWS=$OUT/views
  if cmp -s build/views_check/timing/inputs.txt <(ls -lL "$ODB" "$SPEF"); then
    for case in $CASES; do
      cp build/views_check/timing/flat_$case.txt "$OUT/timing/"
    done
  fi
fi
ls -lL "$ODB" "$SPEF" > "$OUT/timing/inputs.txt"

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

CHECK_ODB=$ODB CHECK_DUMP=$OUT/layout/db_pins.txt timeout 600 \
  openroad -exit -no_init -threads 1 scripts/check_views_db.tcl > "$OUT/layout/db_pins.log" 2>&1 \
  || echo "database dump ended with status $?, see $OUT/layout/db_pins.log"
timeout 600 "$PYTHON" scripts/check_views.py layout --lef "$VIEWS/sandbank_tr.lef" --gds "$VIEWS/final.gds" \
  --netlist "$NETLIST" --db-dump "$OUT/layout/db_pins.txt" --lyt "$LYT" --report "$OUT/layout.txt" \
  > "$OUT/layout/check.log" 2>&1
echo "layout: $(tail -n 1 "$OUT/layout.txt")"

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# One session for each mode, corner and side, at most JOBS at a time
session() {
  local side=$1 case=$2
  local mode=${case%_*} corner=${case#*_}
  local table=$OUT/timing/${side}_$case.txt log=$OUT/timing/${side}_$case.log
  if [ "$side" = flat ]; then
    CHECK_SIDE=flat CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_TABLE=$table CHECK_MACROS="$MACROS" \
      CHECK_ODB=$ODB CHECK_SPEF=$SPEF timeout "$FLAT_TIMEOUT" \
      openroad -exit -no_init -threads 1 scripts/check_views_timing.tcl > "$log" 2>&1
  else
    "$PYTHON" scripts/check_views.py wrapper --lib "$VIEWS/sandbank_tr_$case.lib" --netlist "$NETLIST" \
      --out "$OUT/timing/wrapper_$case" > "$log" 2>&1 \
    && CHECK_SIDE=model CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_TABLE=$table CHECK_MACROS="$MACROS" \
      CHECK_MODEL_LIB=$VIEWS/sandbank_tr_$case.lib CHECK_WRAPPER=$OUT/timing/wrapper_$case/wrapper.v \
      CHECK_BUDGETS=$OUT/timing/wrapper_$case/budgets.tcl \
      timeout 600 sta -no_init -no_splash -exit scripts/check_views_timing.tcl >> "$log" 2>&1
  fi
  local status=$?
  if [ $status -ne 0 ]; then
    echo "$side $case: session ended with status $status, see $log"
    rm -f "$table"
  fi
}

for side in model flat; do
  for case in $CASES; do
    [ -s "$OUT/timing/${side}_$case.txt" ] && continue
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
      wait -n
    done
    session $side $case &
  done
done
wait

timeout 600 "$PYTHON" scripts/check_views.py timing --views "$VIEWS" --tables "$OUT/timing" --netlist "$NETLIST" \
  --report "$OUT/timing.txt" > "$OUT/timing/check.log" 2>&1
echo "timing: $(tail -n 1 "$OUT/timing.txt")"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict() { [ "$(tail -n 1 "$OUT/layout.txt")" = PASS ] && [ "$(tail -n 1 "$OUT/timing.txt")" = PASS ]; }

if [ "$MODE" = normal ]; then
  if verdict; then
    echo "views check: PASS"
    exit 0
  fi
  echo "views check: FAIL (see $OUT/layout.txt and $OUT/timing.txt)"
  exit 1
fi

# A fault counts as caught when a miss names its port and the same miss is
# not in the report of the normal run.
caught=0
missed=0
while read -r _ check port description; do
  report=$OUT/$check.txt
  normal=build/views_check/$check.txt
  new_misses=$(grep '^  miss: ' "$report" | grep -F -x -v -f <(grep '^  miss: ' "$normal" 2>/dev/null || true))
  if grep -q -F "$port" <<< "$new_misses"; then
    echo "fault caught: $check, $port ($description)"
    caught=$((caught + 1))
  else
    echo "fault missed: $check, $port ($description)"
    missed=$((missed + 1))
  fi
done < "$OUT/faults.txt"

if [ $missed -eq 0 ] && [ $caught -gt 0 ] && ! verdict; then
  echo "views check on the faulty copy: FAIL, as it must; $caught faults caught"
  exit 0
fi
echo "views check on the faulty copy: $missed faults missed"
exit 1
