#!/usr/bin/env bash
# ============================================================================
# run.sh
# Closed-loop acquisition and tracking runs of the timing loop
# ============================================================================

# Usage: tests/loop/run.sh --cores LIST [--jobs N] [--hold CYCLES] [--fault]
# The testbench is built once with Verilator and run with +test=closed for
# each offset and start, pinned to the cores in LIST (taskset syntax). Logs
# are written to build/loop/. With --fault the bench is built on a copy of
# timing_loop.v with the stage limit 12,288, one run at +200 ppm after a
# return to ACQUIRE is made, and this script exits 0 only if that run fails
# to lock or slips after lock.

set -u
cd "$(dirname "$0")/../.." || exit 1

if [ ! -f rtl/timing_loop.v ] || [ ! -f tb/sandbank_tr_tb.sv ]; then
  echo "run from outside the project tree: rtl/timing_loop.v or tb/sandbank_tr_tb.sv not found"
  exit 1
fi

CORES=
JOBS=1
HOLD=40000
MODE=normal

while [ $# -gt 0 ]; do
  case "$1" in
    --cores) CORES=${2:-}; shift 2 ;;
    --jobs)  JOBS=${2:-}; shift 2 ;;
    --hold)  HOLD=${2:-}; shift 2 ;;
    --fault) MODE=fault; shift ;;
    *)       echo "usage: $0 --cores LIST [--jobs N] [--hold CYCLES] [--fault]"; exit 2 ;;
  esac
done

if [ -z "$CORES" ]; then
  echo "usage: $0 --cores LIST [--jobs N] [--hold CYCLES] [--fault]"
  exit 2
fi

BUILD=build/loop
LOOP_RTL=rtl/timing_loop.v
OFFSETS="-200 -100 0 100 200"
STARTS="power reset reacquire"

# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------

if [ "$MODE" = fault ]; then
  BUILD=build/loop/fault
  LOOP_RTL=$BUILD/timing_loop.v
  OFFSETS=200
  STARTS=reacquire
  mkdir -p "$BUILD"
  sed -e 's/12632/12288/g' -e 's/6316/6144/g' rtl/timing_loop.v > "$LOOP_RTL"
  if [ "$(diff rtl/timing_loop.v "$LOOP_RTL" | grep -c '^>')" != 6 ] \
     || grep -q '12632\|6316' "$LOOP_RTL"; then
    echo "fault: could not set the limit 12,288 in a copy of rtl/timing_loop.v"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$BUILD"
rtl=$(ls rtl/*.v | grep -v '^rtl/timing_loop.v$')
echo "building the bench in $BUILD/obj"
if ! taskset -c "$CORES" verilator --cc --main --exe --timing --timescale 1ns/1fs \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
     --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
     --Mdir "$BUILD/obj" --prefix Vbench --top-module sandbank_tr_tb -o bench \
     rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.v $rtl "$LOOP_RTL" \
     tb/sandbank_tr_tb_pkg.sv tb/sandbank_tr_tb.sv > "$BUILD/build.log" 2>&1; then
  echo "build FAIL, see $BUILD/build.log"
  exit 1
fi

# GCC spends most of an hour on the test coroutine at -O1, so files of
# more than 4 MB are compiled as slow classes (-Os) instead.
for file in $(find "$BUILD/obj" -name 'Vbench___024root__*.cpp' -size +4M); do
  class=$(basename "$file" .cpp)
  sed -i "/^  $class \\\\$/d" "$BUILD/obj/Vbench_classes.mk"
  echo "VM_CLASSES_SLOW += $class" >> "$BUILD/obj/Vbench_classes.mk"
done

if ! taskset -c "$CORES" make -s -C "$BUILD/obj" -f Vbench.mk -j "$JOBS" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
     >> "$BUILD/build.log" 2>&1 || [ ! -x "$BUILD/obj/bench" ]; then
  echo "build FAIL, see $BUILD/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# One run per offset and start
# ----------------------------------------------------------------------------

run_case() {
  local start=$1 ppm=$2 seed=$3
  local log=$BUILD/${start}_${ppm}.log
  timeout 1200 taskset -c "$CORES" "$BUILD/obj/bench" +verilator+seed+$seed +test=closed +seed=$seed \
    +ppm=$ppm +start=$start +hold=$HOLD +period_ns=0.941 > "$log" 2>&1
  echo "status $?" >> "$log"
}

seed=40
: > "$BUILD/cases"
for start in $STARTS; do
  for ppm in $OFFSETS; do
    seed=$((seed + 1))
    echo "$start $ppm $seed" >> "$BUILD/cases"
  done
done

export -f run_case
export BUILD CORES HOLD
xargs -P "$JOBS" -L 1 bash -c 'run_case "$0" "$1" "$2"' < "$BUILD/cases"

passed=0
failed=0
while read -r start ppm seed; do
  log=$BUILD/${start}_${ppm}.log
  result=$(grep '^closed loop: ' "$log" 2>/dev/null | tail -n 1)
  if [ -n "$result" ] && grep -q '^status 0$' "$log" && grep -q '^BENCH PASS$' "$log" \
     && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $result"
    passed=$((passed + 1))
  else
    echo "FAIL ${result:-$start $ppm ppm: no result line} (see $log)"
    grep 'BENCH FAIL' "$log" 2>/dev/null | head -n 3
    failed=$((failed + 1))
  fi
done < "$BUILD/cases"

echo "$passed passed, $failed failed"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$MODE" = normal ]; then
  [ $failed -eq 0 ] && [ $passed -eq 15 ]
  exit
fi

# The fault counts as caught only on a run that completed the relock and
# failed it, either without lock or with a slip or excursion after lock.
log=$BUILD/reacquire_200.log
if grep -q '^closed loop: 200 ppm after a return to ACQUIRE' "$log" \
   && grep -q 'BENCH FAIL \(closed loop after a return to ACQUIRE: no lock\|cycle slip\|timing error\)' "$log"; then
  echo "fault caught: with the limit 12,288 the loop fails to hold +200 ppm after a return to ACQUIRE"
  exit 0
fi
echo "fault missed: the loop held +200 ppm after a return to ACQUIRE with the limit 12,288"
exit 1
