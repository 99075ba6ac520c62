#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lane runs, crossing nets delayed on the RTL or the netlist
# ============================================================================

# Usage: tests/lanes/run.sh [--fault | --crosscheck] [--netlist [NETLIST]]
# SEED sets the first seed (default 1), CPUS the cores (default 8-14) and
# JOBS the build jobs (default 2). Without --netlist, logs and the build are
# written to build/lanes/, and every run is Verilator on the RTL, with
# lane_read replaced by tests/lanes/lane_read_delayed.v around a renamed
# copy of rtl/lane_read.v.
# Each Gray, data and lap tag bit gets its own delay, drawn from the seed in a
# 200 ps window of its bus. Gray and lap tag windows are 450 to 650 ps, and
# data windows either the same or 0 to 200 ps.
#
# The normal runs are the four lanes at -200 to +200 ppm with four words of
# skew, each with both data windows, and eight core phases at 0 ppm for each
# data window. At six words of skew six runs must flag, and two runs at five
# words are reported and not judged. With --fault four runs must fail: Gray
# bit 1 of the late lane one lane cycle over the bound with the data bits
# early, data bit 0 of the late lane four lane cycles over it, a scoreboard
# fed one corrupted word, and a flag demanded at four words of skew. With
# --crosscheck the fast delay model is compared cycle by cycle with per-bit
# transport delays (tests/lanes/lane_read_transport.v), which take about ten
# minutes to build and run.
#
# With --netlist the same bench runs on the flat gate-level netlist (default
# build/flow/final.v), with cell models made from the ASAP7 Liberty as in
# tests/scan/run.sh, and logs and the build go to build/lanes_netlist/.
# tests/lanes/netlist_taps.py finds the crossing nets from the lane write
# registers and Gray synchronizers that synthesis keeps, refuses a netlist
# in which a lane has more or fewer of them than the RTL, and writes a copy
# in which every core-side load of those nets is fed by
# tests/lanes/lane_taps_delayed.v with the delays of the RTL runs. The build
# takes about ten minutes. --netlist runs the normal set, and --netlist
# --fault the four faults on the netlist and two copies with renamed
# registers that the tap search must refuse.

set -u
cd "$(dirname "$0")/../.." || exit 1

usage() {
  echo "usage: $0 [--fault | --crosscheck] [--netlist [NETLIST]]"
  exit 2
}

MODE=normal
DESIGN=rtl
NETLIST=build/flow/final.v
while [ $# -gt 0 ]; do
  case $1 in
    --fault)      [ $MODE = normal ] || usage; MODE=fault ;;
    --crosscheck) [ $MODE = normal ] || usage; MODE=crosscheck ;;
    --netlist)
      [ $DESIGN = rtl ] || usage
      DESIGN=netlist
      if [ $# -gt 1 ] && [ "${2#-}" = "$2" ]; then
        NETLIST=$2
        shift
      fi ;;
    *) usage ;;
  esac
  shift
done
[ $MODE = crosscheck ] && [ $DESIGN = netlist ] && usage

BUILD=build/lanes
[ $DESIGN = netlist ] && BUILD=build/lanes_netlist
SEED=${SEED:-1}
CYCLES=40000
CPUS=${CPUS:-8-14}
JOBS=${JOBS:-2}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 taskset; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo FAIL; exit 1; }
done
for file in design.json rtl/lane_read.v tests/lanes/lanes_tb.sv tests/lanes/lane_read_delayed.v \
            tests/lanes/lane_read_transport.v tb/models/ICGx1_ASAP7_75t_R.v; do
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

# build MODEL FOLDER compiles the bench with one of the two delay models
build() {
  local model=$1
  local folder=$2
  mkdir -p "$folder"
  rm -rf "$folder/obj"
  if ! timeout 1800 taskset -c $CPUS verilator --binary --timing --timescale 1ns/1fs --build-jobs $JOBS \
       -Wno-lint -Wno-style -Wno-ZERODLY --top-module lanes_tb -Mdir "$folder/obj" -o lanes_sim \
       tests/lanes/lanes_tb.sv "tests/lanes/lane_read_$model.v" "$BUILD/lane_read_rtl.v" $SOURCES \
       rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.v > "$folder/build.log" 2>&1; then
    echo "verilator build failed, see $folder/build.log"
    return 1
  fi
}

# simulate FOLDER NAME ARGUMENTS... writes FOLDER/NAME.log
simulate() {
  local folder=$1
  local name=$2
  shift 2
  {
    [ $DESIGN = netlist ] && echo "design: netlist $NETLIST"
    timeout 600 taskset -c $CPUS "$folder/obj/lanes_sim" "$@"
  } > "$folder/$name.log" 2>&1
}

# field LOG KEY prints the value after KEY on the result line
field() {
  grep '^result: ' "$1" | awk -v key="$2" '{ for (i = 2; i < NF; i++) if ($i == key) print $(i + 1) }'
}

# ----------------------------------------------------------------------------
# Cross-check of the delay models
# ----------------------------------------------------------------------------

if [ $MODE = crosscheck ]; then
  folder=$BUILD/crosscheck
  mkdir -p "$folder"
  echo "building both delay models, about ten minutes"
  build delayed "$folder/delayed" || { echo FAIL; exit 1; }
  build transport "$folder/transport" || { echo FAIL; exit 1; }

  # Case a has every window at 450 ps, case b the data window at 0 ps, and
  # case c adds a Gray bit over the bound, which ends it after ten errors
  case_a="+seed=3 +ppm=100 +cycles=3000"
  case_b="+seed=8 +ppm=-100 +cycles=3000 +data_ps=0"
  case_c="+seed=7 +ppm=-200 +cycles=3000 +data_ps=0 +fault=gray"
  {
    simulate "$folder/transport" a +trace $case_a &
    simulate "$folder/transport" b +trace $case_b &
    wait
    simulate "$folder/transport" c +trace $case_c &
    simulate "$folder/delayed" a +trace $case_a
    simulate "$folder/delayed" b +trace $case_b
    simulate "$folder/delayed" c +trace $case_c
    simulate "$folder/delayed" shifted +trace $case_a +gray_ps=0
    wait
  }

  trace() { grep -E '^(trace |lock: |error: |result: )' "$1"; }
  failed=0
  for name in a b c; do
    lines=$(grep -c '^trace ' "$folder/transport/$name.log")
    if [ "$lines" -lt 100 ] || [ "$(grep -c '^result: ' "$folder/transport/$name.log")" != 1 ]; then
      echo "case $name: transport run incomplete ($lines trace lines), see $folder/transport/$name.log"
      failed=1
    elif cmp -s <(trace "$folder/transport/$name.log") <(trace "$folder/delayed/$name.log"); then
      echo "case $name: $lines cycles identical"
    else
      echo "case $name: the delay models differ, see $folder/*/$name.log"
      failed=1
    fi
  done

  # The comparison must see a 450 ps change of every Gray delay
  if cmp -s <(trace "$folder/transport/a.log") <(trace "$folder/delayed/shifted.log"); then
    echo "case a with Gray delays 450 ps shorter: not told apart"
    failed=1
  else
    echo "case a with Gray delays 450 ps shorter: differs, as it must"
  fi
  [ $failed -eq 0 ] && { echo PASS; exit 0; }
  echo FAIL
  exit 1
fi

# ----------------------------------------------------------------------------
# Netlist taps
# ----------------------------------------------------------------------------

MODELS=(tb/models/ICGx1_ASAP7_75t_R.v rtl/macros/fakeram7_128x64.v rtl/macros/fakeram7_64x256.v)

# taps NETLIST FOLDER writes FOLDER/taps.log, and the tapped copy only if
# every crossing net was found
taps() {
  mkdir -p "$2"
  rm -f "$2/final_taps.v" "$2/taps.txt"
  timeout 600 taskset -c $CPUS python3 tests/lanes/netlist_taps.py "$1" "$BUILD/cells.v" "${MODELS[@]}" \
    --depth "$depth" --table "$2/taps.txt" --output "$2/final_taps.v" > "$2/taps.log" 2>&1
}

if [ $DESIGN = netlist ]; then
  command -v yosys > /dev/null || { echo "yosys not found"; echo FAIL; exit 1; }
  for file in "$NETLIST" "${MODELS[@]}" rtl/sandbank_tr.v tests/lanes/netlist_taps.py \
              tests/lanes/lane_taps_delayed.v; do
    [ -f "$file" ] || { echo "missing file: $file"; echo FAIL; exit 1; }
  done
  echo "lane runs on the gate-level netlist $NETLIST, logs in $BUILD"

  # The bench and the taps take the buffer depth of the RTL
  depth=$(sed -n 's/^ *parameter ELASTIC_DEPTH *= *\([0-9][0-9]*\).*/\1/p' rtl/sandbank_tr.v)
  bench_depth=$(sed -n 's/^ *localparam int *DEPTH *= *\([0-9][0-9]*\);.*/\1/p' tests/lanes/lanes_tb.sv)
  if [ -z "$depth" ] || [ "$depth" != "$bench_depth" ]; then
    echo "buffer depth '$depth' of rtl/sandbank_tr.v and '$bench_depth' of the bench differ"; echo FAIL; exit 1
  fi

  # Typical-corner views of every Vt, which give the same functions as SS and FF
  PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
  LIB_DIR=$PLATFORM_DIR/lib/NLDM
  script=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      found=$(ls "$LIB_DIR"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
      [ -n "$found" ] || { echo "no $group $vt TT Liberty in $LIB_DIR"; echo FAIL; exit 1; }
      script="$script read_liberty -ignore_miss_func $found;"
    done
  done
  if ! timeout 300 taskset -c $CPUS yosys -q -l "$BUILD/cells.log" \
       -p "$script write_verilog -noattr $BUILD/cells.v" > /dev/null 2>&1; then
    echo "cell models failed, see $BUILD/cells.log"; echo FAIL; exit 1
  fi
fi

# Copies with one data register of lane 2 and the Gray synchronizer of lane
# 3 renamed, which the tap search must refuse
refused=0
if [ $DESIGN = netlist ] && [ $MODE = fault ]; then
  for copy in data gray; do
    folder=$BUILD/refuse_$copy
    case $copy in
      data)
        pattern='s/\(lane_path\[2\][./]u_rx[./]buffer\[5\][./]\)word_q\[40\]/\1word_d[40]/'
        expected='^error: lane 2 data: 775 sources and 775 tapped, 776 expected' ;;
      gray)
        pattern='s/\(lane_path\[3\][./]u_read[./]u_sync_gray[./]\)meta\[/\1first[/'
        expected='^error: lane 3 gray: 0 sources and 0 tapped, [0-9]+ expected' ;;
    esac
    mkdir -p "$folder"
    sed "$pattern" "$NETLIST" > "$folder/final.v"
    echo "copy $copy: $(diff "$NETLIST" "$folder/final.v" | grep -c '^>') lines changed"
    taps "$folder/final.v" "$folder"
    status=$?
    if [ $status -ne 0 ] && grep -Eq "$expected" "$folder/taps.log" && [ ! -f "$folder/final_taps.v" ]; then
      echo "copy $copy refused: $(grep -E "$expected" "$folder/taps.log")"
      refused=$((refused + 1))
    else
      echo "copy $copy not refused (status $status), see $folder/taps.log"
    fi
  done
fi

if [ $DESIGN = netlist ]; then
  taps "$NETLIST" "$BUILD"
  status=$?
  grep -E '^(netlist|lane|[0-9] |crossing|rewritten|error)' "$BUILD/taps.log"
  if [ $status -ne 0 ] || [ ! -f "$BUILD/final_taps.v" ]; then
    echo "tap search failed (status $status), see $BUILD/taps.log"; echo FAIL; exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [ $DESIGN = netlist ]; then
  rm -rf "$BUILD/obj"
  echo "building the netlist bench, about ten minutes"
  if ! timeout 3600 taskset -c $CPUS verilator --binary --timing --timescale 1ns/1fs --build-jobs $JOBS \
       -DLANES_NETLIST -Wno-lint -Wno-style -Wno-ZERODLY --top-module lanes_tb -Mdir "$BUILD/obj" \
       -o lanes_sim tests/lanes/lanes_tb.sv tests/lanes/lane_taps_delayed.v "$BUILD/final_taps.v" \
       "$BUILD/cells.v" "${MODELS[@]}" > "$BUILD/build.log" 2>&1; then
    echo "verilator build failed, see $BUILD/build.log"; echo FAIL; exit 1
  fi
else
  build delayed "$BUILD" || { echo FAIL; exit 1; }
fi

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

if [ $MODE = fault ]; then
  caught=0
  for fault in gray data expect noflag; do
    name=fault_$fault
    case $fault in
      gray)   arguments=(+fault=gray +fault_bit=1 +fault_cycles=1 +data_ps=0) ;;
      data)   arguments=(+fault=data +fault_bit=0 +fault_cycles=4) ;;
      expect) arguments=(+fault=expect) ;;
      noflag) arguments=(+skew=4 +expect_flag) ;;
    esac
    simulate "$BUILD" $name +seed=$SEED +ppm=100 +cycles=10000 "${arguments[@]}"
    status=$?
    log=$BUILD/$name.log
    grep '^fault: ' "$log"
    grep '^error: ' "$log" | head -n 3
    if [ "$(grep -c '^result: ' "$log")" != 1 ]; then
      echo "fault $fault: no result line (status $status), see $log"
      continue
    fi
    result=$(grep '^result: ' "$log")
    mismatches=$(field "$log" mismatches)
    case $fault in
      gray)   expected='^error: (event flagged|unflagged wrong word|first word after alignment)' ;;
      data)   expected='^error: (unflagged wrong word|first word after alignment)' ;;
      expect) expected='^error: unflagged wrong word at output word 1000: lane 2 word [0-9]+ torn: 1 of 96' ;;
      noflag) expected='^error: no flag within 256 lane words' ;;
    esac
    if [ "${result##* }" = FAIL ] && grep -Eq "$expected" "$log" \
       && { [ $fault != expect ] || [ "$mismatches" = 1 ]; }; then
      echo "fault $fault caught: $(grep -c '^error: ' "$log") errors, mismatches $mismatches, flags $(field "$log" flags)"
      caught=$((caught + 1))
    else
      echo "fault $fault missed, see $log"
    fi
  done
  if [ $DESIGN = netlist ]; then
    [ $caught -eq 4 ] && [ $refused -eq 2 ] && { echo "all four faults caught, both copies refused"; exit 0; }
    echo "a fault was missed or a copy was accepted"
    exit 1
  fi
  [ $caught -eq 4 ] && { echo "all four faults caught"; exit 0; }
  echo "a fault was missed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Normal runs
# ----------------------------------------------------------------------------

# name, seed, ppm, core phase in ps (- draws it from the seed), data window
# start in ps. Gray and lap tag windows start at 450 ps in every run. The
# phase step is 1/8 of the 58.8 ps by which a lane word outlasts a core cycle,
# because at 0 ppm every other phase repeats one of these.
RUNS=""
offset=0
for ppm in -200 -100 0 100 200; do
  for data in 450 0; do
    RUNS="$RUNS lanes_${ppm}_d$data:$((SEED + offset)):$ppm:-:$data"
    offset=$((offset + 1))
  done
done
for data in 450 0; do
  for phase in 0 1 2 3 4 5 6 7; do
    RUNS="$RUNS phase${phase}_d$data:$((SEED + 100)):0:$(awk -v p=$phase 'BEGIN { printf "%.3f", p * (1000 - 16000 / 17) / 8 }'):$data"
  done
done

printf '%-16s %4s %5s %4s %6s %-11s %6s %6s %7s %5s %5s %5s %7s %6s  %s\n' \
  run seed ppm skew phase gray/data/lap cycles words bubbles locks flags wrong latency slack result
passed=0
failed=0
for entry in $RUNS; do
  IFS=: read -r name seed ppm phase data <<< "$entry"
  arguments=(+seed=$seed +ppm=$ppm +skew=4 +cycles=$CYCLES +gray_ps=450 +data_ps=$data +lap_ps=450)
  [ "$phase" != - ] && arguments+=(+phase_ps=$phase)
  simulate "$BUILD" "$name" "${arguments[@]}"
  status=$?
  log=$BUILD/$name.log
  if [ "$(grep -c '^result: ' "$log")" != 1 ]; then
    printf '%-16s %4s %5s  no result line (status %d), see %s\n' "$name" "$seed" "$ppm" $status "$log"
    failed=$((failed + 1))
    continue
  fi
  verdict=$(grep '^result: ' "$log" | awk '{ print $NF }')
  if [ $status -ne 0 ] || grep -q '^error: \|^%Error\|^%Warning' "$log" \
     || [ "$(field "$log" cycles)" != $CYCLES ] || [ "$(field "$log" locks)" != 1 ] \
     || [ "$(field "$log" flags)" != 0x000 ] || [ "$(field "$log" mismatches)" != 0 ]; then
    verdict=FAIL
  fi
  printf '%-16s %4s %5s %4s %6s %-11s %6s %6s %7s %5s %5s %5s %7s %6s  %s\n' "$name" "$seed" "$ppm" \
    "$(field "$log" skew)" "$(field "$log" phase_ps)" \
    "$(field "$log" gray_ps)/$(field "$log" data_ps)/$(field "$log" lap_ps)" \
    "$(field "$log" cycles)" "$(field "$log" words)" "$(field "$log" bubbles)" "$(field "$log" locks)" \
    "$(field "$log" flags)" "$(field "$log" mismatches)" "$(field "$log" latency_ps)" \
    "$(field "$log" slack_ps)" "$verdict"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    grep '^error: ' "$log" | head -n 3 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

# ----------------------------------------------------------------------------
# Six words of skew
# ----------------------------------------------------------------------------

# A flag must come within 256 lane words of the latest lane's first strobe
# word. Wrong words that leave before it are counted and not judged.
printf '%-16s %4s %5s %4s %-11s %10s %5s %5s  %s\n' run seed ppm skew gray/data/lap flag_words flags wrong result
offset=0
for ppm in -200 0 200; do
  for data in 450 0; do
    name=six_${ppm}_d$data
    seed=$((SEED + 300 + offset))
    offset=$((offset + 1))
    simulate "$BUILD" $name +seed=$seed +ppm=$ppm +skew=6 +data_ps=$data +expect_flag
    status=$?
    log=$BUILD/$name.log
    if [ "$(grep -c '^result: ' "$log")" != 1 ]; then
      printf '%-16s  no result line (status %d), see %s\n' "$name" $status "$log"
      failed=$((failed + 1))
      continue
    fi
    verdict=$(grep '^result: ' "$log" | awk '{ print $NF }')
    flag_words=$(field "$log" flag_words)
    if [ $status -ne 0 ] || grep -q '^error: \|^%Error\|^%Warning' "$log" \
       || ! awk -v words="$flag_words" 'BEGIN { exit !(words >= 0 && words <= 256) }'; then
      verdict=FAIL
    fi
    printf '%-16s %4s %5s %4s %-11s %10s %5s %5s  %s\n' "$name" "$seed" "$ppm" \
      "$(field "$log" skew)" "$(field "$log" gray_ps)/$(field "$log" data_ps)/$(field "$log" lap_ps)" \
      "$flag_words" "$(field "$log" flags)" "$(field "$log" mismatches)" "$verdict"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      grep '^error: ' "$log" | head -n 3 | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"

# ----------------------------------------------------------------------------
# Five words of skew, reported only
# ----------------------------------------------------------------------------

# The specification leaves the outcome between four and six words open, so
# these runs show what passes and never fail the script. A run stops after
# ten errors.
echo "five words of skew (outcome not specified, reported only):"
for data in 450 0; do
  name=five_d$data
  simulate "$BUILD" $name +seed=$((SEED + 200)) +ppm=0 +skew=5 +cycles=$CYCLES +data_ps=$data
  log=$BUILD/$name.log
  if [ "$(grep -c '^result: ' "$log")" = 1 ]; then
    echo "  $name: data window from $data ps, $(field "$log" cycles) cycles, $(field "$log" words) words," \
         "flags $(field "$log" flags), $(field "$log" mismatches) wrong words, slack $(field "$log" slack_ps) ps"
    grep '^error: ' "$log" | head -n 2 | sed 's/^/    /'
  else
    echo "  $name: no result line, see $log"
  fi
done

[ $failed -eq 0 ] && [ $passed -eq 32 ]
