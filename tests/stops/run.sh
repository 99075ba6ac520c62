#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lane clock stop runs on the aligned lane stream
# ============================================================================

# Usage: tests/stops/run.sh [--fault | --full]
# SEED sets the first seed (default 1), CPUS the cores (default 8-14) and
# JOBS the build jobs and the runs at once (default 4). Logs and builds go
# to build/stops/, build/stops_full/ with --full and build/stops_fault/
# with --fault.
#
# The bench is built for ELASTIC_DEPTH 8 and 10, with lane_read replaced by
# tests/lanes/lane_read_delayed.v around a renamed copy of rtl/lane_read.v
# as in the lane runs. A run aligns the lanes and stops lclk2 outside any
# reset for 1 to 4D + 4 lane cycles with its source held (its
# words come later), or for 1 to 8D + 4, 100 and 1,000 with its source
# running (the words of the stop are never presented).
# The bench judges each run against the Sandbank-TR Specification, section
# 3.1 (tests/stops/stops_tb.sv, task judge), and tests/stops/stops.py plans
# the runs and prints one row for each stop length. The default plan has
# 2,452 runs and --full the 48,456 runs of run record B06.
#
# With --fault each planted fault must fail its run with its own message,
# which the same run without the fault must not show: a corrupted expected
# word, late words judged against the read bound of section 3.2 alone, a
# torn first word at four words of skew judged without its allowance, a
# stop of 4D with no flag judged as an error, and an RTL fault, a copy of
# lane_read whose reader never resynchronizes after reading an overwritten
# head.

set -u
cd "$(dirname "$0")/../.." || exit 1

MODE=normal
case ${1:-} in
  "")      ;;
  --fault) MODE=fault ;;
  --full)  MODE=full ;;
  *)       echo "usage: $0 [--fault | --full]"; exit 2 ;;
esac

BUILD=build/stops
[ $MODE = full ] && BUILD=build/stops_full
[ $MODE = fault ] && BUILD=build/stops_fault
SEED=${SEED:-1}
CPUS=${CPUS:-8-14}
JOBS=${JOBS:-4}
START=$(date +%s)

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 taskset timeout; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo FAIL; exit 1; }
done
for file in design.json rtl/lane_read.v tests/stops/stops_tb.sv tests/stops/stops.py \
            tests/lanes/lane_read_delayed.v tb/models/ICGx1_ASAP7_75t_R.v; do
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

# build DEPTH [FOLDER READ_SIDE] compiles the bench for one buffer depth
build() {
  local folder=${2:-$BUILD/d$1}
  local read_side=${3:-$BUILD/lane_read_rtl.v}
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! timeout 900 taskset -c $CPUS verilator --binary --timing --timescale 1ns/1fs --build-jobs $JOBS \
       -Wno-lint -Wno-style -Wno-ZERODLY --top-module stops_tb -GDEPTH=$1 -Mdir "$folder/obj" -o stops_sim \
       tests/stops/stops_tb.sv tests/lanes/lane_read_delayed.v "$read_side" $SOURCES \
       rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.v > "$folder/build.log" 2>&1 \
     || [ ! -x "$folder/obj/stops_sim" ]; then
    echo "verilator build for depth $1 failed, see $folder/build.log"
    return 1
  fi
  echo "bench built for depth $1 in $folder"
}

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

if [ $MODE = fault ]; then
  build 8 || { echo FAIL; exit 1; }

  # The RTL fault: the resynchronization never fires
  sed 's/^  wire resync = resync_delay\[1\];$/  wire resync = 1'"'"'b0;/' "$BUILD/lane_read_rtl.v" \
    > "$BUILD/lane_read_noresync.v"
  if [ "$(diff "$BUILD/lane_read_rtl.v" "$BUILD/lane_read_noresync.v" | grep -c '^>')" != 1 ]; then
    echo "could not plant the resynchronization fault in a copy of rtl/lane_read.v"; echo FAIL; exit 1
  fi
  build 8 "$BUILD/noresync" "$BUILD/lane_read_noresync.v" || { echo FAIL; exit 1; }

  # fault NAME BINARY EXPECTED ARGUMENTS... runs the control and the fault
  caught=0
  count=0
  fault() {
    local name=$1
    local binary=$2
    local expected=$3
    shift 3
    local control=$BUILD/control_$name.log
    local log=$BUILD/fault_$name.log
    count=$((count + 1))
    timeout 600 taskset -c $CPUS "$BUILD/d8/obj/stops_sim" "$@" > "$control" 2>&1
    echo "exit: $?" >> "$control"
    if [ "$name" = noresync ]; then
      timeout 600 taskset -c $CPUS "$binary" "$@" > "$log" 2>&1
    else
      timeout 600 taskset -c $CPUS "$binary" "$@" +fault=$name > "$log" 2>&1
    fi
    echo "exit: $?" >> "$log"
    if ! grep -q '^result: .* PASS$' "$control" || grep -Eq "$expected" "$control"; then
      echo "fault $name: its control run does not pass cleanly, see $control"
      return
    fi
    if [ "$(grep -c '^result: ' "$log")" = 1 ] && grep -q '^result: .* FAIL$' "$log" \
       && grep -Eq "$expected" "$log"; then
      echo "fault $name caught: $(grep -Em 1 "$expected" "$log" | sed 's/ \[.*//')"
      caught=$((caught + 1))
    else
      echo "fault $name missed, see $log"
    fi
  }

  late=(+source=running +stop=18 +skew=0 +ppm=0 +role=middle +seed=101)
  torn=(+source=running +stop=17 +skew=4 +ppm=-200 +role=middle +seed=$((2 * 100003 + 17 * 131 + 4 * 34 + 3 + 8 * 1009)))
  fault expect "$BUILD/d8/obj/stops_sim" '^error: 1 wrong words after the new alignment' "${late[@]}"
  fault bound "$BUILD/d8/obj/stops_sim" '^error: a word read [0-9.]+ ps after its latest write, over 3473.5 ps' \
    "${late[@]}"
  fault torn "$BUILD/d8/obj/stops_sim" '^error: [0-9]+ torn words at the start of the new alignment at 4.00 words of skew' \
    "${torn[@]}"
  fault noflag "$BUILD/d8/obj/stops_sim" '^error: no flag after a stop of 32 lane cycles' \
    +source=running +stop=32 +skew=0 +ppm=0 +role=late +seed=7
  fault noresync "$BUILD/noresync/obj/stops_sim" '^error: (no new alignment after the flag|aligned stream not running)' \
    "${late[@]}"
  echo "$caught of $count faults caught in $(( $(date +%s) - START )) s"
  [ $caught -eq $count ] && { echo PASS; exit 0; }
  echo FAIL
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

build 8 || { echo FAIL; exit 1; }
build 10 || { echo FAIL; exit 1; }
FULL=()
[ $MODE = full ] && FULL=(--full)
python3 tests/stops/stops.py --build "$BUILD" --cpus "$CPUS" --jobs "$JOBS" --seed "$SEED" --start "$START" \
  "${FULL[@]}"
