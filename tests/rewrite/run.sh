#!/usr/bin/env bash
# ============================================================================
# run.sh
# Paired lane runs, entries at 0 ps against 650 ps
# ============================================================================

# Usage: tests/rewrite/run.sh [--fault]
# SEED sets the first seed (default 1), CPUS the cores (default 13-14) and
# JOBS the build jobs and the runs at once (default 2).

set -u
cd "$(dirname "$0")/../.." || exit 1

MODE=normal
case "${1:-}" in
  "")      ;;
  --fault) MODE=fault ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac
[ $# -le 1 ] || { echo "usage: $0 [--fault]"; exit 2; }

BUILD=build/rewrite
[ $MODE = fault ] && BUILD=build/rewrite_fault
SEED=${SEED:-1}
CPUS=${CPUS:-13-14}
JOBS=${JOBS:-2}
STORM_NS=40000
STEADY=2000

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 taskset timeout; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo FAIL; exit 1; }
done
for file in design.json rtl/lane_read.v tests/rewrite/rewrite_tb.sv tests/lanes/lane_read_delayed.v \
            tb/models/ICGx1_ASAP7_75t_R.v; do
  [ -f "$file" ] || { echo "missing file: $file"; echo FAIL; exit 1; }
done
rm -rf "$BUILD"
mkdir -p "$BUILD"

# The RTL read side keeps its code under a new name
sed 's/^module lane_read #($/module lane_read_rtl #(/' rtl/lane_read.v > "$BUILD/lane_read_rtl.v"
if [ "$(diff rtl/lane_read.v "$BUILD/lane_read_rtl.v" | grep -c '^>')" != 1 ] \
   || ! grep -q '^module lane_read_rtl #($' "$BUILD/lane_read_rtl.v"; then
  echo "could not rename the module in a copy of rtl/lane_read.v"; echo FAIL; exit 1
fi

if ! SOURCES=$(python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
if "rtl/lane_read.v" not in files:
    sys.exit("rtl/lane_read.v is not in design.json")
print(" ".join(name for name in files if name != "rtl/lane_read.v"))
'); then
  echo "could not read the source list of design.json"; echo FAIL; exit 1
fi

# build DEPTH compiles the bench at one buffer depth
build() {
  local folder=$BUILD/d$1
  mkdir -p "$folder"
  if ! timeout 900 taskset -c $CPUS verilator --binary --timing --timescale 1ns/1fs --build-jobs $JOBS \
       -Wno-lint -Wno-style -Wno-ZERODLY --top-module rewrite_tb -GDEPTH=$1 -Mdir "$folder/obj" \
       -o rewrite_sim tests/rewrite/rewrite_tb.sv tests/lanes/lane_read_delayed.v "$BUILD/lane_read_rtl.v" \
       $SOURCES rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.v > "$folder/build.log" 2>&1; then
    echo "verilator build at depth $1 failed, see $folder/build.log"
    return 1
  fi
}

# simulate NAME DEPTH ARGUMENTS... writes BUILD/NAME.log, ending with the
# exit status
simulate() {
  local name=$1
  local depth=$2
  shift 2
  {
    timeout 300 taskset -c $CPUS "$BUILD/d$depth/obj/rewrite_sim" +steady=$STEADY "$@"
    echo "exit: $?"
  } > "$BUILD/$name.log" 2>&1
}

# field LOG KEY prints the value after KEY on the result line
field() {
  grep '^result: ' "$1" | awk -v key="$2" '{ for (i = 2; i < NF; i++) if ($i == key) print $(i + 1) }'
}

# complete LOG is true for a log with one result line, exit status 0 and no
# simulator error
complete() {
  [ "$(grep -c '^result: ' "$1")" = 1 ] && grep -q '^exit: 0$' "$1" && ! grep -q '^%Error' "$1"
}

start=$(date +%s)

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

# A steady run meets no failed wait, so it stays clear of the rewrite that
# the normal runs look for, and must pass as it is. The faults are in B.
if [ $MODE = fault ]; then
  build 8 || { echo FAIL; exit 1; }
  steady=(+seed=$SEED +skew=4 +ppm=200 +storm_ns=0)
  simulate control 8 "${steady[@]}"
  simulate fault_entry 8 "${steady[@]}" +fault=entry +fault_lane=2
  simulate fault_gray 8 "${steady[@]}" +fault=gray +fault_lane=1

  # The control must pass with its registers compared
  control=0
  log=$BUILD/control.log
  if complete "$log" && grep -q '^result: .* PASS$' "$log" && [ "$(grep -c '^register: ' "$log")" = 3 ] \
     && [ "$(field "$log" alignments)" = 1 ]; then
    echo "control passes: $(field "$log" compared) cycles equal, FLAGS $(field "$log" flags) (A/B)"
    control=1
  else
    echo "control does not pass, see $log"
    grep -E '^(error|divergence): ' "$log" | head -n 5
  fi

  # Each fault must diverge on its own lane before any head rewrite
  caught=0
  for fault in entry gray; do
    log=$BUILD/fault_$fault.log
    case $fault in
      entry) lane=2 ;;
      gray)  lane=1 ;;
    esac
    grep '^fault: ' "$log"
    first=$(grep -m 1 '^divergence: ' "$log")
    if complete "$log" && grep -q '^result: .* FAIL$' "$log" && [ "$(field "$log" errors)" = 0 ] \
       && [ "$(field "$log" steady_rewrites)" = 0 ] && echo "$first" | grep -q ", lane $lane, "; then
      echo "fault $fault caught: $first"
      caught=$((caught + 1))
    else
      echo "fault $fault missed, see $log"
    fi
  done
  echo "$(( $(date +%s) - start )) s"
  if [ $control = 1 ] && [ $caught = 2 ]; then
    echo "control passes and both faults caught"
    echo PASS
    exit 0
  fi
  echo "control passes: $control, faults caught: $caught of 2"
  echo FAIL
  exit 1
fi

# ----------------------------------------------------------------------------
# Normal runs
# ----------------------------------------------------------------------------

build 8 || { echo FAIL; exit 1; }
build 10 || { echo FAIL; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Each entry is name, depth and arguments. At 0 ppm the core phase is
# aimed, at other offsets it is drawn and drifts.
RUNS=()
seed=$SEED
for depth in 8 10; do
  for skew in $(seq 0 $((depth - 4))); do
    for ppm in -200 -100 0 100 200; do
      arguments="+seed=$seed +skew=$skew +ppm=$ppm +storm_ns=$STORM_NS"
      [ $ppm = 0 ] && arguments="$arguments +aim_phase"
      RUNS+=("d${depth}_s${skew}_$ppm:$depth:$arguments")
      seed=$((seed + 1))
    done
  done
  for ppm in 0 200; do
    arguments="+seed=$seed +lanes=0,1,3,2 +ppm=$ppm +reset_gap_ns=70 +reset_share=100 +toggle_share=0"
    [ $ppm = 0 ] && arguments="$arguments +aim_phase"
    RUNS+=("d${depth}_0132_70ns_$ppm:$depth:$arguments +storm_ns=$STORM_NS")
    seed=$((seed + 1))
  done
done

for entry in "${RUNS[@]}"; do
  IFS=: read -r name depth arguments <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  simulate "$name" "$depth" $arguments &
done
wait

# One line per run. A run passes with no divergence, its registers compared
# and at least one head rewrite within 650 ps before a core edge.
passed=0
diverged=0
uncovered=0
broken=0
: > "$BUILD/runs.txt"
printf '%-20s %-4s %5s %6s %8s %7s %7s %8s %7s %6s %8s  %s\n' run result skew ppm phase_ps cycles compared rewrites resets toggles aligned \
  first_divergence
for entry in "${RUNS[@]}"; do
  IFS=: read -r name depth arguments <<< "$entry"
  log=$BUILD/$name.log
  if ! complete "$log"; then
    verdict=FAIL
    reason="incomplete run (no result line, exit status or simulator error), see $log"
    broken=$((broken + 1))
  else
    verdict=$(grep '^result: ' "$log" | awk '{ print $NF }')
    reason=$(grep -m 1 '^divergence: ' "$log" | sed 's/^divergence: //')
    [ -n "$reason" ] && diverged=$((diverged + 1))
    if [ "$(field "$log" rewrites)" = 0 ]; then
      uncovered=$((uncovered + 1))
      reason="${reason:+$reason; }no head rewrite within 650 ps before an edge"
    fi
    if [ "$verdict" = PASS ] && [ "$(grep -c '^register: ' "$log")" != 3 ]; then
      verdict=FAIL
      reason="registers not compared"
      broken=$((broken + 1))
    fi
    if [ "$verdict" != PASS ] && [ -z "$reason" ]; then
      reason=$(grep -m 1 '^error: ' "$log")
      broken=$((broken + 1))
    fi
  fi
  [ "$verdict" = PASS ] && passed=$((passed + 1))
  echo "$name $verdict $(field "$log" rewrites) $(field "$log" steady_differences)" >> "$BUILD/runs.txt"
  printf '%-20s %-4s %5s %6s %8s %7s %7s %8s %7s %6s %8s  %s\n' "$name" "$verdict" "$(field "$log" skew)" \
    "$(field "$log" ppm)" "$(field "$log" phase_ps)" "$(field "$log" cycles)" "$(field "$log" compared)" \
    "$(field "$log" rewrites)" "$(field "$log" resets)" "$(field "$log" toggles)" "$(field "$log" alignments)" \
    "${reason:--}"
done

# Summary
total=${#RUNS[@]}
steady_equal=$(awk '$4 == 0' "$BUILD/runs.txt" | wc -l)
echo "cycles counts core cycles from the lane release, compared those up to the first divergence, rewrites"
echo "the core edges with a head entry of a lane written less than 650 ps before while its lane showed it"
echo "written, aligned the alignments of A"
awk '{ if ($3 != "") { n++; sum += $3; if (low == "" || $3 < low) low = $3; if ($3 > high) high = $3 } }
     END { if (n) printf "head rewrites within 650 ps before an edge: %d in all, %d to %d a run\n", sum, low, high }' \
  "$BUILD/runs.txt"
echo "steady stretches equal in both copies: $steady_equal of $total"
echo "$total runs: $passed passed, $diverged diverged, $uncovered without a head rewrite near an edge," \
     "$broken failed otherwise, in $(( $(date +%s) - start )) s"
if [ $passed -eq $total ]; then
  echo PASS
  exit 0
fi
echo FAIL
exit 1
