#!/usr/bin/env bash
# ============================================================================
# run.sh
# Reseed runs of the tone unit at the lock bound
# ============================================================================

# Usage: tests/reseed/run.sh [--fault]
# CPUS sets the cores (default 12-13) and JOBS the build jobs and the runs at
# once (default 2). Logs and builds go to build/reseed/, and to
# build/reseed_fault/ with --fault.
#
# Each run puts the block in TRACK with the loop on its negative or positive
# rail and a seed (tone phase plus PHASE_TRIM) of the given code, and judges
# from pll_phase whether the loop is reseeded. A reseed is due exactly when the
# seed lies beyond the lock bound, above 256 and below 3,840.
#
# With --fault the bench is built on three copies of rtl/tone.v, each with
# one change to the bound of the reseed. A copy is caught when each run
# that it should break fails with the expected message and every other run
# passes:
#   stuck      (trimmed < 12'd3840) stuck at 1, breaks the seeds 3,840 to 4,095
#   above257   the upper bound at 257, breaks the seed 257
#   below3839  the lower bound at 3,839, breaks the seed 3,839

set -u
cd "$(dirname "$0")/../.." || exit 1

MODE=normal
case "${1:-}" in
  "")      ;;
  --fault) MODE=fault ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac
[ $# -le 1 ] || { echo "usage: $0 [--fault]"; exit 2; }

BUILD=build/reseed
[ $MODE = fault ] && BUILD=build/reseed_fault
CPUS=${CPUS:-12-13}
JOBS=${JOBS:-2}
start=$(date +%s)

# Seeds in codes: inside the bound at -1, -128, -256, 0, +128 and +256,
# beyond it at -257, -300, +257 and +300
TARGETS="4095 3968 3840 0 128 256 3839 3796 257 300"
RAILS="down up"
RUNS=$(for rail in $RAILS; do for target in $TARGETS; do echo "${target}_$rail"; done; done)

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 taskset timeout; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo FAIL; exit 1; }
done
for file in design.json rtl/tone.v tests/reseed/reseed_tb.sv tb/models/ICGx1_ASAP7_75t_R.v \
            tests/cases/tone_plain_f1_lanes.hex tests/cases/tone_plain_f1_expect.hex; do
  [ -f "$file" ] || { echo "missing file: $file"; echo FAIL; exit 1; }
done
rm -rf "$BUILD"
mkdir -p "$BUILD"

if ! SOURCES=$(python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
if "rtl/tone.v" not in files:
    sys.exit("rtl/tone.v is not in design.json")
print(" ".join(files))
'); then
  echo "could not read the source list of design.json"; echo FAIL; exit 1
fi

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

# build FOLDER SOURCES... compiles the bench
build() {
  local folder=$1
  shift
  if ! timeout 1200 taskset -c "$CPUS" verilator --binary --timing --timescale 1ns/1fs --build-jobs "$JOBS" \
       -Wno-lint -Wno-style -Wno-ZERODLY --top-module reseed_tb -Mdir "$folder/obj" -o reseed_sim \
       tests/reseed/reseed_tb.sv "$@" rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.v \
       > "$folder/build.log" 2>&1 || [ ! -x "$folder/obj/reseed_sim" ]; then
    echo "verilator build failed, see $folder/build.log"
    return 1
  fi
}

run_target() {
  local folder=$1 target=$2 rail=$3
  local log=$folder/seed_${target}_$rail.log
  timeout 300 taskset -c "$CPUS" "$folder/obj/reseed_sim" +target="$target" +rail="$rail" > "$log" 2>&1
  echo "exit: $?" >> "$log"
}
export -f run_target
export CPUS

# run_all FOLDER runs every seed on both rails on the bench of FOLDER
run_all() {
  for rail in $RAILS; do
    printf "%s $rail\n" $TARGETS
  done | xargs -P "$JOBS" -L 1 bash -c "run_target $1 \$0 \$1"
}

# A run passes on BENCH PASS as its last bench line with exit status 0
passed() {
  local log=$1/seed_$2.log
  grep -q '^exit: 0$' "$log" && ! grep -q 'BENCH FAIL' "$log" \
    && [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ]
}

show() {
  local log=$1/seed_$2.log
  local line
  line=$(grep '^reseed: ' "$log" | tail -n 1)
  if passed "$1" "$2"; then
    echo "PASS ${line:-seed $2: no result line}"
  else
    echo "FAIL ${line:-seed $2: no result line} (see $log)"
    grep 'BENCH FAIL' "$log" | head -n 3
  fi
}

# ----------------------------------------------------------------------------
# RTL as it stands
# ----------------------------------------------------------------------------

if [ $MODE = normal ]; then
  build "$BUILD" $SOURCES || { echo FAIL; exit 1; }
  echo "bench built in $(( $(date +%s) - start )) s"
  run_all "$BUILD"
  failed=0
  for run in $RUNS; do
    show "$BUILD" "$run"
    passed "$BUILD" "$run" || failed=$((failed + 1))
  done
  echo "run time $(( $(date +%s) - start )) s"
  if [ $failed -ne 0 ]; then
    echo "$failed of $(wc -w <<< "$RUNS") runs failed"
    echo FAIL
    exit 1
  fi
  echo PASS
  exit 0
fi

# ----------------------------------------------------------------------------
# Planted copies
# ----------------------------------------------------------------------------

# name, text of the RTL, its replacement, seeds that must fail, their message
COPIES=(
  "stuck|(trimmed < 12'd3840)|1'b1|4095 3968 3840|reseed seen with the seed"
  "above257|(trimmed > 12'd256)|(trimmed > 12'd257)|257|no reseed with the seed"
  "below3839|(trimmed < 12'd3840)|(trimmed < 12'd3839)|3839|no reseed with the seed"
)

caught=0
for copy in "${COPIES[@]}"; do
  IFS='|' read -r name text replacement breaks message <<< "$copy"
  folder=$BUILD/$name
  mkdir -p "$folder"

  # The text must stand once, on the one wire that holds it
  if ! python3 -c '
import sys
source, copy, text, replacement = sys.argv[1:]
lines = open(source).read().split("\n")
hits = [n for n, line in enumerate(lines) if line.lstrip().startswith("wire") and text in line]
if len(hits) != 1 or lines[hits[0]].count(text) != 1:
    sys.exit(f"{text} is not on exactly one wire of {source}")
lines[hits[0]] = lines[hits[0]].replace(text, replacement)
open(copy, "w").write("\n".join(lines))
' rtl/tone.v "$folder/tone.v" "$text" "$replacement"; then
    echo FAIL; exit 1
  fi
  changed=$(diff rtl/tone.v "$folder/tone.v" | grep -c '^>')
  if [ "$changed" != 1 ] || [ "$(diff rtl/tone.v "$folder/tone.v" | grep -c '^<')" != 1 ] \
     || ! grep -qF "$replacement" "$folder/tone.v"; then
    echo "$name: could not plant '$replacement' in a copy of rtl/tone.v ($changed lines changed)"
    echo FAIL; exit 1
  fi
  echo "==== $name: $(diff rtl/tone.v "$folder/tone.v" | grep '^>' | sed 's/^> *//')"
  build "$folder" ${SOURCES/rtl\/tone.v/$folder/tone.v} || { echo FAIL; exit 1; }
  run_all "$folder"

  missed=0
  for run in $RUNS; do
    show "$folder" "$run"
    if [[ " $breaks " == *" ${run%_*} "* ]]; then
      if ! passed "$folder" "$run" && grep -q "^BENCH FAIL $message" "$folder/seed_$run.log" \
         && grep -q '^reseed: ' "$folder/seed_$run.log"; then
        echo "  caught at seed $run"
      else
        echo "  missed at seed $run"
        missed=$((missed + 1))
      fi
    elif ! passed "$folder" "$run"; then
      echo "  seed $run should pass on this copy"
      missed=$((missed + 1))
    fi
  done
  if [ $missed -eq 0 ]; then
    echo "$name: fault caught"
    caught=$((caught + 1))
  else
    echo "$name: fault missed"
  fi
done

echo "run time $(( $(date +%s) - start )) s"
echo "$caught of ${#COPIES[@]} planted copies caught"
if [ $caught -ne ${#COPIES[@]} ]; then
  echo FAIL
  exit 1
fi
echo PASS
