#!/usr/bin/env bash
# ============================================================================
# run.sh
# Routed-design checks, and their failure on bad inputs
# ============================================================================

# Usage: tests/signoff_scripts/run.sh [--fault]
# The checks read CHECK_ODB and CHECK_SPEF (default build/flow/final.odb and
# build/flow/final.spef) and write reports and logs under OUT_DIR (default
# build/signoff_scripts), each openroad session with CHECK_THREADS threads
# (default 4). With --fault each check runs on a bad copy of those inputs, and
# this script exits 0 only if every check fails there for the expected
# reason. The inputs themselves are never changed.

set -u
cd "$(dirname "$0")/../.." || exit 1

MODE=normal
case "${1:-}" in
  "")      ;;
  --fault) MODE=fault ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac

# ----------------------------------------------------------------------------
# Environment, as the Makefile exports it
# ----------------------------------------------------------------------------

export BUILD_DIR=${BUILD_DIR:-build/flow}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export CHECK_ODB=${CHECK_ODB:-build/flow/final.odb}
export CHECK_SPEF=${CHECK_SPEF:-build/flow/final.spef}
if [ -z "${ADDITIONAL_LIBS:-}" ]; then
  ADDITIONAL_LIBS=$(make -s --no-print-directory -f flow/config.mk PLATFORM_DIR="$PLATFORM_DIR" \
    --eval 'print-libs: ; @echo $(ADDITIONAL_LIBS)' print-libs) || exit 1
  export ADDITIONAL_LIBS
fi

OUT=${OUT_DIR:-build/signoff_scripts}
OPENROAD="openroad -exit -no_init -threads ${CHECK_THREADS:-4}"
mkdir -p "$OUT/logs" "$OUT/reports"

# run NAME SCRIPT [VARIABLE=VALUE ...]: one openroad session, its status in $status
run() {
  local name=$1 script=$2
  shift 2
  env CHECK_REPORTS="$OUT/reports" "$@" timeout 1800 $OPENROAD "$script" > "$OUT/logs/$name.log" 2>&1
  status=$?
}

# verdict REPORT: the report's last line
verdict() {
  [ -f "$1" ] && tail -n 1 "$1"
}

# ----------------------------------------------------------------------------
# Checks on the inputs as they are
# ----------------------------------------------------------------------------

if [ "$MODE" = normal ]; then
  passed=0
  failed=0
  for check in clock_trees:func:ss clock_trees:func:ff clock_trees:shift:ss clock_trees:shift:ff \
               gray_buses:-:ss gray_buses:-:ff area:-:-; do
    IFS=: read -r name mode corner <<< "$check"
    report=$OUT/reports/$name
    [ "$mode" != - ] && report=${report}_$mode
    [ "$corner" != - ] && report=${report}_$corner
    report=$report.txt
    run "${report##*/}" "scripts/check_$name.tcl" CHECK_MODE="$mode" CHECK_CORNER="$corner"
    if [ $status -eq 0 ] && [ "$(verdict "$report")" = PASS ]; then
      echo "${report##*/}: PASS"
      passed=$((passed + 1))
    else
      echo "${report##*/}: FAIL (status $status, see $report and $OUT/logs)"
      grep -E '^(miss|defect) ' "$report" | head -n 10
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

FAULT=$OUT/fault
mkdir -p "$FAULT"
caught=0
missed=0

# expect NAME STATUS REPORT PATTERN...: caught if the check failed and its
# report holds every pattern (fixed strings)
expect() {
  local name=$1 code=$2 report=$3
  shift 3
  local ok=1
  [ "$code" -eq 1 ] && [ "$(verdict "$report")" = FAIL ] || ok=0
  for pattern in "$@"; do
    grep -qF -- "$pattern" "$report" || ok=0
  done
  if [ $ok -eq 1 ]; then
    echo "$name: caught"
    caught=$((caught + 1))
  else
    echo "$name: MISSED (status $code, see $report)"
    missed=$((missed + 1))
  fi
}

# An SRAM clock pin and a register clock pin below the clock gate taken off
# their nets, extracted again
rm -f "$FAULT/opened_pins.txt"
run open_clock_pins tests/signoff_scripts/open_clock_pins.tcl FAULT_DIR="$FAULT"
if [ $status -ne 0 ] || [ ! -s "$FAULT/opened_pins.txt" ]; then
  echo "open clock pins: could not build the faulty database, see $OUT/logs/open_clock_pins.log"
  missed=$((missed + 1))
else
  mapfile -t pins < "$FAULT/opened_pins.txt"
  patterns=()
  for pin in "${pins[@]}"; do
    patterns+=("defect $pin is reached by no clock port")
  done
  run fault_clock_trees scripts/check_clock_trees.tcl CHECK_CORNER=ss CHECK_REPORTS="$FAULT/clock" \
    CHECK_ODB="$FAULT/open_clock_pins.odb" CHECK_SPEF="$FAULT/open_clock_pins.spef"
  expect "open clock pins" $status "$FAULT/clock/clock_trees_func_ss.txt" "${patterns[@]}"
fi

# The largest leaf net behind the clock gate with its wire 24 times the
# routed length, seen in the shift mode
rm -f "$FAULT/gated_net.txt"
run gated_leaf_net tests/signoff_scripts/gated_leaf_net.tcl FAULT_DIR="$FAULT"
if [ $status -ne 0 ] || [ ! -s "$FAULT/gated_net.txt" ]; then
  echo "gated detour: could not find the net, see $OUT/logs/gated_leaf_net.log"
  missed=$((missed + 1))
elif ! python3 tests/signoff_scripts/detour_spef.py "$CHECK_SPEF" "$FAULT/gated_detour.spef" \
       "$(cat "$FAULT/gated_net.txt")" 24 > "$OUT/logs/gated_detour_spef.log" 2>&1; then
  echo "gated detour: could not write the faulty SPEF, see $OUT/logs/gated_detour_spef.log"
  missed=$((missed + 1))
else
  run fault_gated_detour scripts/check_clock_trees.tcl CHECK_MODE=shift CHECK_CORNER=ss \
    CHECK_REPORTS="$FAULT/gated" CHECK_SPEF="$FAULT/gated_detour.spef"
  expect "gated detour" $status "$FAULT/gated/clock_trees_shift_ss.txt" \
    "miss clk_core_gated_skew_shift_ss_ps " "miss clk_core_skew_shift_ss_ps "
fi

# The clock gate's SE taken off scan_en, extracted again
run open_gate_enable tests/signoff_scripts/open_gate_enable.tcl FAULT_DIR="$FAULT"
if [ $status -ne 0 ]; then
  echo "open gate enable: could not build the faulty database, see $OUT/logs/open_gate_enable.log"
  missed=$((missed + 1))
else
  run fault_open_gate_enable scripts/check_clock_trees.tcl CHECK_MODE=shift CHECK_CORNER=ff \
    CHECK_REPORTS="$FAULT/enable" CHECK_ODB="$FAULT/open_gate_enable.odb" CHECK_SPEF="$FAULT/open_gate_enable.spef"
  expect "open gate enable" $status "$FAULT/enable/clock_trees_shift_ff.txt" \
    "defect clock gate u_fft_x_engine/u_unit_gate/u_icg does not take scan_en at SE"
fi

# Lane 2's pointer bit 1 with its wire's resistance and capacitance
# 48 times the routed values, as for a detour. With the read regions beside
# the fences the wire is short, and 16 times it gave only 110 ps of skew.
if ! python3 tests/signoff_scripts/detour_spef.py "$CHECK_SPEF" "$FAULT/detour.spef" 'write_gray[9]' 48 \
     > "$OUT/logs/detour_spef.log" 2>&1; then
  echo "gray detour: could not write the faulty SPEF, see $OUT/logs/detour_spef.log"
  missed=$((missed + 1))
else
  run fault_gray_buses scripts/check_gray_buses.tcl CHECK_CORNER=ss CHECK_REPORTS="$FAULT/gray" \
    CHECK_SPEF="$FAULT/detour.spef"
  expect "gray detour" $status "$FAULT/gray/gray_buses_ss.txt" "miss lane2_gray_skew_ss_ps "
fi

# Lane 2's skew limit set halfway between its late spread and its skew on
# the inputs as they are. The late arrivals alone then pass, so only the
# earliest early arrival can fail the bus.
run gray_base scripts/check_gray_buses.tcl CHECK_CORNER=ss CHECK_REPORTS="$FAULT/gray_base"
base=$FAULT/gray_base/gray_buses_ss.txt
spread=$(awk '$1 == "lane2_gray_late_spread_ss_ps" { print $2 }' "$base" 2>/dev/null)
skew=$(awk '$1 == "lane2_gray_skew_ss_ps" { print $2 }' "$base" 2>/dev/null)
if [ -z "$spread" ] || [ -z "$skew" ] ||
   ! limit=$(awk -v spread="$spread" -v skew="$skew" 'BEGIN { if (skew - spread < 2.0) exit 1; printf "%.1f", (spread + skew) / 2 }'); then
  echo "gray early arrival: no lane 2 spread and skew 2 ps apart in $base, see $OUT/logs/gray_base.log"
  missed=$((missed + 1))
else
  run fault_gray_early scripts/check_gray_buses.tcl CHECK_CORNER=ss CHECK_REPORTS="$FAULT/early" \
    CHECK_GRAY_SKEW_LIMIT="$limit"
  expect "gray early arrival" $status "$FAULT/early/gray_buses_ss.txt" \
    "miss lane2_gray_skew_ss_ps $skew above $limit"
fi

# Early derates of 1.0 read after the constraints, as in a session that
# lost them
printf '%s\n' 'set_timing_derate -early 1.0 -cell_delay' 'set_timing_derate -early 1.0 -net_delay' \
  > "$FAULT/no_early_derate.sdc"
run fault_gray_derate scripts/check_gray_buses.tcl CHECK_CORNER=ff CHECK_REPORTS="$FAULT/derate" \
  CHECK_EXTRA_SDC="$FAULT/no_early_derate.sdc"
expect "gray early derate" $status "$FAULT/derate/gray_buses_ff.txt" \
  "defect bit 0 of lane 0: early delay " "is 1.0000 of its nominal, not the derate 0.95 of constraints/func.sdc"

# Cells swapped to their SLVT twins until 40% are SLVT
run slvt_swap tests/signoff_scripts/slvt_swap.tcl FAULT_DIR="$FAULT"
if [ $status -ne 0 ]; then
  echo "slvt swap: could not build the faulty database, see $OUT/logs/slvt_swap.log"
  missed=$((missed + 1))
else
  run fault_area scripts/check_area.tcl CHECK_REPORTS="$FAULT/area" CHECK_ODB="$FAULT/slvt_swap.odb"
  expect "slvt swap" $status "$FAULT/area/area.txt" "miss slvt_share_count_pct "
fi

# Die and core 10% wider and higher, cells unchanged
run enlarge_die tests/signoff_scripts/enlarge_die.tcl FAULT_DIR="$FAULT"
if [ $status -ne 0 ]; then
  echo "enlarged die: could not build the faulty database, see $OUT/logs/enlarge_die.log"
  missed=$((missed + 1))
else
  run fault_enlarged_die scripts/check_area.tcl CHECK_REPORTS="$FAULT/outline" CHECK_ODB="$FAULT/enlarged_die.odb"
  expect "enlarged die" $status "$FAULT/outline/area.txt" "miss utilization_pct " "miss die_area_um2 "
fi

# A SPEF that does not exist
rm -f "$FAULT/missing.spef"
run fault_missing_spef scripts/check_clock_trees.tcl CHECK_CORNER=ff CHECK_REPORTS="$FAULT/missing" \
  CHECK_SPEF="$FAULT/missing.spef"
if grep -qF "missing or empty input: $FAULT/missing.spef" "$OUT/logs/fault_missing_spef.log"; then
  expect "missing spef" $status "$FAULT/missing/clock_trees_func_ff.txt" "stopped before its verdict"
else
  echo "missing spef: MISSED (no message on the missing file in $OUT/logs/fault_missing_spef.log)"
  missed=$((missed + 1))
fi

echo "$caught caught, $missed missed"
[ $missed -eq 0 ] && [ $caught -eq 9 ]
