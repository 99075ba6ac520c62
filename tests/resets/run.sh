#!/usr/bin/env bash
# ============================================================================
# run.sh
# Reset pulse runs on the aligned lane stream
# ============================================================================

# Usage: tests/resets/run.sh [--fault]
# SEED sets the first seed (default 1), CPUS the cores (default 8-14), JOBS
# the build jobs and the runs at once (default 2) and PULSES the pulses of a
# random run (default 60). Logs and builds go to build/resets/, and to
# build/resets_fault/ with --fault.
#
# The bench is built for ELASTIC_DEPTH 8 and 10, with lane_read replaced by
# tests/lanes/lane_read_delayed.v around a renamed copy of rtl/lane_read.v
# as in the lane runs. A run aligns the lanes and then applies its pulses
# one at a time on the lane resets and rst_core_n, most of them 0.05 to
# 1.2 ns wide. Some are taken by one reset synchronizer alone with the pin
# left high, and in some one synchronizer releases a cycle late. A pulse
# passes when a new common strobe word leaves within two strobe periods of
# the release (none is allowed after a pulse that no core domain took), the
# next three strobe periods carry every word in lane order, FLAGS shows no
# flag and STATUS an aligned core. out_data and out_strobe must hold while
# out_valid is low, and out_valid must be low from the fourth core edge
# after rst_core_n falls until the second after it rises.
#
# The directed runs pull rst_lane2_n low for 0.5 ns, 525 ps after a rising
# edge of lclk2, at each of the 16 core phases of the 0 ppm lane clock.
#
# With --fault each planted fault must fail its run with its own message,
# which the same run without the fault must not show. One of them is an RTL
# fault at depth 10, a copy of the aligner in which lane 0's strobe wait
# never fails on its occupancy.

set -u
cd "$(dirname "$0")/../.." || exit 1

MODE=normal
case ${1:-} in
  "")      ;;
  --fault) MODE=fault ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac

BUILD=build/resets
[ $MODE = fault ] && BUILD=build/resets_fault
SEED=${SEED:-1}
CPUS=${CPUS:-8-14}
JOBS=${JOBS:-2}
PULSES=${PULSES:-60}
START=$(date +%s)

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 taskset timeout; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo FAIL; exit 1; }
done
for file in design.json rtl/lane_read.v tests/resets/resets_tb.sv tests/lanes/lane_read_delayed.v \
            tb/models/ICGx1_ASAP7_75t_R.v; do
  [ -f "$file" ] || { echo "missing file: $file"; echo FAIL; exit 1; }
done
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

# build DEPTH [FOLDER SOURCES] compiles the bench for one buffer depth
build() {
  local folder=${2:-$BUILD/d$1}
  local sources=${3:-$SOURCES}
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! timeout 900 taskset -c $CPUS verilator --binary --timing --timescale 1ns/1fs --build-jobs $JOBS \
       -Wno-lint -Wno-style -Wno-ZERODLY --top-module resets_tb -GDEPTH=$1 -Mdir "$folder/obj" -o resets_sim \
       tests/resets/resets_tb.sv tests/lanes/lane_read_delayed.v "$BUILD/lane_read_rtl.v" $sources \
       rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.v > "$folder/build.log" 2>&1 \
     || [ ! -x "$folder/obj/resets_sim" ]; then
    echo "verilator build for depth $1 failed, see $folder/build.log"
    return 1
  fi
  echo "bench built for depth $1"
}

# simulate DEPTH NAME ARGUMENTS... writes BUILD/NAME.log ending in its status
simulate() {
  local depth=$1
  local name=$2
  shift 2
  local binary=$BUILD/d$depth/obj/resets_sim
  [ "$depth" = parked ] && binary=$BUILD/parked/obj/resets_sim
  timeout 300 taskset -c $CPUS "$binary" "$@" > "$BUILD/$name.log" 2>&1
  echo "exit: $?" >> "$BUILD/$name.log"
}

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

if [ $MODE = fault ]; then
  build 8 || { echo FAIL; exit 1; }
  settings=(+seed=$SEED +ppm=100 +skew=2 +pulses=6 +targets=cycle +widths=long +models=pin)
  faults="expect hold noreset deadline inreset beyond parked"

  # An RTL fault: lane 0's strobe wait never fails on its occupancy, a
  # mutant of the aligner that the locked testbench does not catch
  mkdir -p "$BUILD/parked_rtl"
  sed 's/assign full_view\[view_lane\] = (occupancy/assign full_view[view_lane] = (view_lane != 0) \&\& (occupancy/' \
    rtl/aligner.v > "$BUILD/parked_rtl/aligner.v"
  if [ "$(diff rtl/aligner.v "$BUILD/parked_rtl/aligner.v" | grep -c '^>')" != 1 ]; then
    echo "could not plant the parked fault in a copy of rtl/aligner.v"; echo FAIL; exit 1
  fi
  build 10 "$BUILD/parked" "${SOURCES/rtl\/aligner.v/$BUILD/parked_rtl/aligner.v}" || { echo FAIL; exit 1; }
  build 10 || { echo FAIL; exit 1; }
  parked_settings=(+seed=30 +ppm=200 +skew=4 +profile=late +data_ps=450 +pulses=20)
  simulate 10 fault_parked_control "${parked_settings[@]}" &
  simulate parked fault_parked "${parked_settings[@]}" &

  simulate 8 fault_control "${settings[@]}" &
  for fault in $faults; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
      wait -n
    done
    [ $fault = parked ] && continue
    simulate 8 fault_$fault "${settings[@]}" +fault=$fault &
  done
  wait

  control=$BUILD/fault_control.log
  if [ "$(grep -c '^result: ' "$control")" != 1 ]; then
    echo "control run without a fault has no result line, see $control"; echo FAIL; exit 1
  fi
  echo "control run: $(grep '^result: ' "$control" | sed 's/^result: //')"
  caught=0
  for fault in $faults; do
    log=$BUILD/fault_$fault.log
    case $fault in
      expect)   expected='^error: pulse [0-9]+: wrong word: lane 2 word [0-9]+ torn: 1 of 96 bits wrong' ;;
      hold)     expected='^error: pulse 0: out_data changed while out_valid low \[' ;;
      noreset)  expected='^error: pulse 1: word [0-9]+ leaves [0-9]+ core edges after the pulse started, with no new alignment' ;;
      deadline) expected='^error: pulse 1: no new alignment within 2 lane words of the release' ;;
      inreset)  expected='^error: pulse [0-9]+: out_valid high at core edge [123] after the core reset fell' ;;
      beyond)   expected='^error: pulse 0: flags raised: FLAGS 0x' ;;
      parked)   expected='^error: pulse [0-9]+: no new alignment within 128 lane words of the release' ;;
    esac
    control=$BUILD/fault_control.log
    [ $fault = parked ] && control=$BUILD/fault_parked_control.log
    grep '^fault: ' "$log" | head -n 1
    if [ "$(grep -c '^result: ' "$log")" = 1 ] && grep -q '^result: .* FAIL$' "$log" \
       && grep -Eq "$expected" "$log" && ! grep -Eq "$expected" "$control"; then
      echo "fault $fault caught: $(grep -Em 1 "$expected" "$log" | sed 's/ \[.*//')"
      caught=$((caught + 1))
    else
      echo "fault $fault missed, see $log"
    fi
  done
  count=$(echo $faults | wc -w)
  echo "$caught of $count faults caught in $(( $(date +%s) - START )) s"
  [ $caught -eq $count ] && { echo PASS; exit 0; }
  echo FAIL
  exit 1
fi

# ----------------------------------------------------------------------------
# Normal runs
# ----------------------------------------------------------------------------

build 8 || { echo FAIL; exit 1; }
build 10 || { echo FAIL; exit 1; }

# Each entry is name, depth, seed and the run's own arguments, with
# commas for spaces. The phase of the lanes to the core is drawn from the
# seed in the random runs.
RUNS=""
offset=0
for depth in 8 10; do
  for skew in $(seq 0 $((depth - 4))); do
    for ppm in -200 0 200; do
      if [ $((offset % 2)) = 0 ]; then profile=window; else profile=late; fi
      if [ $((offset % 4)) -lt 2 ]; then data=450; else data=0; fi
      RUNS="$RUNS d${depth}_s${skew}_${ppm}_$profile:$depth:$((SEED + offset)):+ppm=$ppm,+skew=$skew,+profile=$profile,+data_ps=$data,+pulses=$PULSES"
      offset=$((offset + 1))
    done
  done
done
offset=1000
for skew in 0 1 2 3 4; do
  for phase in 0 300 600; do
    RUNS="$RUNS lane2_525_s${skew}_p$phase:8:$((SEED + offset)):+ppm=0,+skew=$skew,+phase_ps=$phase,+pulses=16,+first=lane2_525"
    offset=$((offset + 1))
  done
done

total=0
for entry in $RUNS; do
  IFS=: read -r name depth seed arguments <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  simulate $depth $name +seed=$seed ${arguments//,/ } &
  total=$((total + 1))
done
wait

# One line for each run, and every pulse line with its run's name
: > "$BUILD/pulses.txt"
failed_runs=0
echo "run                      depth skew   ppm profile pulses stream_fail output_fail result"
for entry in $RUNS; do
  IFS=: read -r name depth seed arguments <<< "$entry"
  log=$BUILD/$name.log
  wanted=$(echo "$arguments" | sed -n 's/.*+pulses=\([0-9]*\).*/\1/p')
  awk -v name="$name" '/^pulse: / { print name, $0 }' "$log" >> "$BUILD/pulses.txt"
  verdict=$(awk -v name="$name" -v depth="$depth" -v wanted="$wanted" '
    /^result: / { results++; for (i = 2; i < NF; i++) value[$i] = $(i + 1); last = $NF }
    /^exit: / { exits++; status = $2 }
    /^pulse: / && $2 > 0 {
      pulses++
      for (i = 3; i < NF; i += 2) field[$i] = $(i + 1)
      if (field["stream_errors"] > 0) stream++
      if (field["output_errors"] > 0) output++
    }
    /^error: |^%Error|^%Warning/ { errors++ }
    END {
      reason = ""
      if (results != 1) reason = "no result line"
      else if (exits != 1 || status != 0) reason = "exit status " status
      else if (pulses != wanted) reason = "pulses " pulses " of " wanted
      outcome = (reason == "" && errors == 0 && last == "PASS") ? "pass" : "FAIL"
      printf "%-24s %5s %4s %5s %-7s %6d %11d %11d %s%s\n", name, depth, value["skew"] + 0, value["ppm"] + 0,
             value["profile"], pulses, stream, output, outcome, reason == "" ? "" : " (" reason ")"
    }' "$log")
  echo "$verdict"
  [ "$(echo "$verdict" | awk '{ print $9 }')" = pass ] || failed_runs=$((failed_runs + 1))
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Stream after the pulse (alignment, words, FLAGS and STATUS), by depth,
# target, width and model
echo
echo "stream after a pulse, by depth, target, width and model"
printf '%-3s %-10s %-10s %-4s %7s %7s\n' D target width model pulses failed
awk '$3 > 0 {
  for (i = 4; i < NF; i += 2) field[$i] = $(i + 1)
  depth = $1 ~ /^d10_/ ? 10 : 8
  target = field["target"] == "core" ? "rst_core_n" : "rst_lane_n"
  width = field["width_ns"] > 1.3 ? "1.5-130ns" : "0.05-1.2ns"
  key = sprintf("%-3s %-10s %-10s %-4s", depth, target, width, field["model"])
  pulses[key]++
  if (field["stream_errors"] > 0) failed[key]++
}
END {
  for (key in pulses) printf "%s %7d %7d\n", key, pulses[key], failed[key]
}' "$BUILD/pulses.txt" | sort -k1,1n -k2,2 -k3,3r -k4,4

# The models that take a pulse into one synchronizer alone or release one
# of them a cycle late, by the synchronizer's domain
echo
echo "one synchronizer alone and late release, by model, target and observing domain"
printf '%-4s %-10s %-8s %7s %7s\n' model target observer pulses failed
awk '$3 > 0 && ($7 == "only" || $7 == "late") {
  for (i = 4; i < NF; i += 2) field[$i] = $(i + 1)
  target = field["target"] == "core" ? "rst_core_n" : "rst_lane_n"
  observer = field["observer"] ~ /apb/ ? "apb" : field["observer"] ~ /write/ ? "writer" : "core"
  key = sprintf("%-4s %-10s %-8s", field["model"], target, observer)
  pulses[key]++
  if (field["stream_errors"] > 0) failed[key]++
}
END {
  for (key in pulses) printf "%s %7d %7d\n", key, pulses[key], failed[key]
}' "$BUILD/pulses.txt" | sort

# Output hold and out_valid through a core reset
echo
awk '{
  if ($3 == 0) next
  for (i = 4; i < NF; i += 2) field[$i] = $(i + 1)
  if (field["core_reset"] == 1) {
    core++
    if (field["hold_data"] == 1) data++
    if (field["hold_strobe"] == 1) strobe++
    if (field["valid_in_reset"] == 1) valid++
    if (field["prior_strobe"] == 1) { strobe_last++; if (field["hold_strobe"] == 1) strobe_fell++ }
  } else if (field["hold_data"] == 1 || field["hold_strobe"] == 1) {
    other++
  }
}
END {
  printf "output through a core reset: %d pulses reset the core; out_data changed while out_valid low in %d,", core, data
  printf " out_strobe in %d; %d had a strobe word as the last valid word and out_strobe fell in %d of them;", strobe, strobe_last, strobe_fell
  printf " out_valid high during the reset in %d; output changed in a bubble after %d other pulses\n", valid, other
}' "$BUILD/pulses.txt"

# The directed pulse on rst_lane2_n
awk '$1 ~ /^lane2_525/ && $3 > 0 && $3 <= 16 {
  pulses++
  for (i = 4; i < NF; i += 2) field[$i] = $(i + 1)
  if (field["stream_errors"] > 0) failed++
}
END { printf "rst_lane2_n 0.5 ns at 525 ps after lclk2: %d pulses, %d failed\n", pulses, failed }' "$BUILD/pulses.txt"

# Flags seen and the slowest search of a passing pulse
flags=$(awk '$3 > 0 {
  for (i = 4; i < NF; i += 2) field[$i] = $(i + 1)
  if (field["flags"] != "0x0000") count[field["flags"]]++
}
END { for (value in count) print value ":" count[value] }' "$BUILD/pulses.txt" | sort | tr '\n' ' ')
echo "FLAGS after a pulse, as value:pulses: ${flags:-none}"
awk '$3 > 0 && $NF == "pass" {
  for (i = 4; i < NF; i += 2) field[$i] = $(i + 1)
  if (field["relock_words"] > slowest) slowest = field["relock_words"]
}
END { printf "slowest new alignment of a passing pulse: %.1f lane words after the release\n", slowest }' \
  "$BUILD/pulses.txt"

# Failures, first lines
grep -h '^error: ' $(for entry in $RUNS; do echo "$BUILD/${entry%%:*}.log"; done) 2> /dev/null \
  | sed 's/ \[.*//; s/pulse [0-9]*: //; s/[0-9][0-9]*/N/g' | sort | uniq -c | sort -rn | head -n 12 \
  | sed 's/^/  /'

pulses=$(awk '$3 > 0' "$BUILD/pulses.txt" | wc -l)
failed_pulses=$(awk '$3 > 0 && $NF == "fail"' "$BUILD/pulses.txt" | wc -l)
echo "$total runs: $((total - failed_runs)) passed, $failed_runs failed; $pulses pulses, $failed_pulses failed;" \
     "$(( $(date +%s) - START )) s"
[ $failed_runs -eq 0 ] && [ $failed_pulses -eq 0 ] && { echo PASS; exit 0; }
echo FAIL
exit 1
