#!/usr/bin/env bash
# ============================================================================
# run.sh
# Reset synchronizer assertion and release runs
# ============================================================================

# Usage: tests/reset_release/run.sh [--fault]
# CPUS sets the cores (default 14), PULSES the pulses on each pin in a run
# (default 1000) and SEEDS the seeds (default "1 2 3 4"). Logs and builds go
# to build/reset_release/, and to build/reset_release_fault/ with --fault.
#
# Outside scan mode the rst_out_n of every reset_sync instance must fall
# with the pins it observes and rise at exactly the second rising edge of
# its own clock after they rise. In scan mode it must follow the pins.

set -u
cd "$(dirname "$0")/../.." || exit 1

MODE=normal
case "${1:-}" in
  "")      ;;
  --fault) MODE=fault ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac
[ $# -le 1 ] || { echo "usage: $0 [--fault]"; exit 2; }

BUILD=build/reset_release
[ $MODE = fault ] && BUILD=build/reset_release_fault
CPUS=${CPUS:-14}
PULSES=${PULSES:-1000}
SEEDS=${SEEDS:-1 2 3 4}
LEAST_RELEASES=50
LEAST_SCAN=5
START=$(date +%s)

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 taskset timeout; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo FAIL; exit 1; }
done
for file in design.json rtl/sandbank_tr.v rtl/reset_sync.v tests/reset_release/reset_release_tb.sv \
            tb/models/ICGx1_ASAP7_75t_R.v; do
  [ -f "$file" ] || { echo "missing file: $file"; echo FAIL; exit 1; }
done
rm -rf "$BUILD"
mkdir -p "$BUILD"

if ! SOURCES=$(python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
if "rtl/sandbank_tr.v" not in files:
    sys.exit("rtl/sandbank_tr.v is not in design.json")
print(" ".join(files))
'); then
  echo "could not read the source list of design.json"; echo FAIL; exit 1
fi

# The instances to judge are every reset_sync of the RTL, the lane ones once
# for each lane
if ! python3 - "$BUILD/instances.txt" $SOURCES > "$BUILD/instances.log" 2>&1 << 'EOF'
import re, sys
names = []
for path in sys.argv[2:]:
    text = open(path).read()
    found = re.findall(r'^\s*reset_sync\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(', text, re.M | re.S)
    if found and not path.endswith("sandbank_tr.v"):
        sys.exit(f"reset_sync instances outside the top level, in {path}: {' '.join(found)}")
    if not path.endswith("sandbank_tr.v"):
        continue
    lanes = re.search(r'for\s*\(\s*lane\s*=\s*0;\s*lane\s*<\s*4;.*?begin\s*:\s*lane_reset(.*?)endgenerate',
                      text, re.S)
    if not lanes:
        sys.exit("no lane_reset generate loop in rtl/sandbank_tr.v")
    inner = set(re.findall(r'^\s*reset_sync\s+(\w+)\s*\(', lanes.group(1), re.M))
    for name in found:
        if name in inner:
            names += [f"lane_reset[{lane}].{name}" for lane in range(4)]
        else:
            names.append(name)
if not names:
    sys.exit("no reset_sync instance found")
open(sys.argv[1], "w").write("\n".join(sorted(names)) + "\n")
EOF
then
  cat "$BUILD/instances.log"; echo "could not list the reset_sync instances"; echo FAIL; exit 1
fi
echo "reset_sync instances in the RTL: $(wc -l < "$BUILD/instances.txt")"

# build NAME [SOURCES] compiles the bench into BUILD/NAME
build() {
  local folder=$BUILD/$1
  local sources=${2:-$SOURCES}
  mkdir -p "$folder"
  if ! timeout 900 taskset -c $CPUS verilator --binary --timing --timescale 1ns/1fs --build-jobs 1 \
       -Wno-lint -Wno-style -Wno-ZERODLY --top-module reset_release_tb -Mdir "$folder/obj" -o reset_release_sim \
       tests/reset_release/reset_release_tb.sv $sources rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.v \
       > "$folder/build.log" 2>&1 || [ ! -x "$folder/obj/reset_release_sim" ]; then
    echo "verilator build $1 failed, see $folder/build.log"
    return 1
  fi
  echo "bench built: $1"
}

# simulate BUILD_NAME LOG_NAME ARGUMENTS... writes BUILD/LOG_NAME.log ending in its status
simulate() {
  local binary=$BUILD/$1/obj/reset_release_sim
  local log=$BUILD/$2.log
  shift 2
  timeout 300 taskset -c $CPUS "$binary" "$@" > "$log" 2>&1
  echo "exit: $?" >> "$log"
}

# judge LOG prints one line and returns 0 when the run passed: every listed
# instance reported once, enough releases, no error and a clean end
judge() {
  awk -v list="$BUILD/instances.txt" -v least="$LEAST_RELEASES" -v least_scan="$LEAST_SCAN" '
    BEGIN { while ((getline name < list) > 0) { wanted[name] = 1; count++ } }
    /^instance: / {
      name = $2
      for (i = 3; i < NF; i++) field[$i] = $(i + 1)
      seen[name]++
      if (!(name in wanted)) reason = reason " unknown instance " name ";"
      if (field["releases"] < least) reason = reason " " name " released " field["releases"] " times;"
      if (field["scan"] < least_scan) reason = reason " " name " saw " field["scan"] " scan pulses;"
      if (field["errors"] != 0) { failed = failed " " name }
    }
    /^result: / { results++; last = $NF }
    /^exit: / { exits++; status = $2 }
    /^error: / { errors++ }
    /^%Error|^%Warning/ { reason = reason " simulator message;" }
    END {
      for (name in wanted) if (seen[name] != 1) reason = reason " " name " reported " seen[name] + 0 " times;"
      if (results != 1) reason = reason " no result line;"
      if (exits != 1 || status != 0) reason = reason " exit status " status ";"
      outcome = (reason == "" && errors == 0 && failed == "" && last == "PASS") ? "pass" : "FAIL"
      printf "%s errors %d failing instances:%s%s\n", outcome, errors, failed == "" ? " none" : failed,
             reason == "" ? "" : " (" reason " )"
      exit outcome == "pass" ? 0 : 1
    }' "$1"
}

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

if [ $MODE = fault ]; then
  # plant INSTANCE writes a copy of rtl/sandbank_tr.v in which that lane
  # synchronizer of lane 0 takes scan_mode as 1
  plant() {
    mkdir -p "$BUILD/$1_rtl"
    python3 - "$1" "$BUILD/$1_rtl/sandbank_tr.v" << 'EOF'
import re, sys
instance, target = sys.argv[1], sys.argv[2]
text = open("rtl/sandbank_tr.v").read()
pattern = r'(reset_sync ' + instance + r' \([^;]*?\.scan_mode \()scan_mode(\))'
planted, count = re.subn(pattern, r'\1scan_mode | (lane == 0)\2', text, flags=re.S)
if count != 1:
    sys.exit(f"{count} places for {instance}")
open(target, "w").write(planted)
EOF
    [ "$(diff rtl/sandbank_tr.v "$BUILD/$1_rtl/sandbank_tr.v" | grep -c '^>')" = 1 ] \
      && grep -q "scan_mode | (lane == 0)" "$BUILD/$1_rtl/sandbank_tr.v"
  }

  # Each planted copy must fail on its own instance alone, and the unchanged
  # RTL must pass the same run
  faults="u_core_sync u_apb_sync"
  build control || { echo FAIL; exit 1; }
  for fault in $faults; do
    plant $fault || { echo "could not plant the fault in a copy of rtl/sandbank_tr.v for $fault"; echo FAIL; exit 1; }
    build $fault "${SOURCES/rtl\/sandbank_tr.v/$BUILD/${fault}_rtl/sandbank_tr.v}" || { echo FAIL; exit 1; }
  done

  seed=${SEEDS%% *}
  settings=(+seed=$seed +pulses=200)
  simulate control control "${settings[@]}"
  for fault in $faults; do
    simulate $fault fault_$fault "${settings[@]}"
  done

  echo "control run, unchanged RTL: $(judge "$BUILD/control.log")"
  judge "$BUILD/control.log" > /dev/null
  control_passed=$?
  caught=0
  for fault in $faults; do
    log=$BUILD/fault_$fault.log
    case $fault in
      u_core_sync) clock=clk_core ;;
      u_apb_sync)  clock=pclk ;;
    esac
    expected="^error: lane_reset\[0\]\.$fault: released 0 $clock edges after its pin rose, before the second"
    verdict=$(judge "$log")
    echo "fault lane_reset[0].$fault with scan_mode taken as 1: $verdict"
    grep "^instance: lane_reset\[0\]\.$fault " "$log" | sed 's/^instance: /  /'
    if [[ $verdict == "FAIL errors "*" failing instances: lane_reset[0].$fault" ]] \
       && grep -Eq "$expected" "$log" && ! grep -Eq "$expected" "$BUILD/control.log"; then
      echo "fault lane_reset[0].$fault caught: $(grep -Em 1 "$expected" "$log" | sed 's/^error: //')"
      caught=$((caught + 1))
    else
      echo "fault lane_reset[0].$fault missed, see $log"
    fi
  done
  count=$(echo $faults | wc -w)
  echo "$caught of $count faults caught, control run $([ $control_passed = 0 ] && echo passed || echo FAILED)," \
       "$(( $(date +%s) - START )) s"
  [ $caught -eq $count ] && [ $control_passed = 0 ] && { echo PASS; exit 0; }
  echo FAIL
  exit 1
fi

# ----------------------------------------------------------------------------
# Normal runs
# ----------------------------------------------------------------------------

build rtl || { echo FAIL; exit 1; }

failed_runs=0
total=0
for seed in $SEEDS; do
  simulate rtl seed_$seed +seed=$seed +pulses=$PULSES
  verdict=$(judge "$BUILD/seed_$seed.log")
  [ $? = 0 ] || failed_runs=$((failed_runs + 1))
  total=$((total + 1))
  echo "seed $seed: $verdict"
done

# Release latency over every run, by instance
echo
echo "release after the pins rise, in edges and periods of the observing clock"
printf '%-28s %-8s %-22s %6s %8s %7s %5s %5s %5s %5s %5s %5s %13s %6s\n' instance clock pins falls releases \
  aborted scan 0 1 2 3 4+ periods errors
cat $(for seed in $SEEDS; do echo "$BUILD/seed_$seed.log"; done) | awk '/^instance: / {
  name = $2
  for (i = 3; i < NF; i++) field[$i] = $(i + 1)
  clock[name] = field["clock"]; pins[name] = field["pins"]
  falls[name] += field["falls"]; releases[name] += field["releases"]
  aborted[name] += field["aborted"]; scan[name] += field["scan"]; errors[name] += field["errors"]
  for (i = 3; i < NF; i++) {
    if ($i == "edges") {
      for (j = 1; j <= 5; j++) { split($(i + j), part, ":"); edges[name, j] += part[2] }
    }
  }
  split(field["cycles"], span, "-")
  if (!(name in low) || span[1] < low[name]) low[name] = span[1]
  if (!(name in high) || span[2] > high[name]) high[name] = span[2]
}
END {
  for (name in clock)
    printf "%-28s %-8s %-22s %6d %8d %7d %5d %5d %5d %5d %5d %5d %6.3f-%-6.3f %6d\n", name, clock[name], pins[name],
           falls[name], releases[name], aborted[name], scan[name], edges[name, 1], edges[name, 2],
           edges[name, 3], edges[name, 4], edges[name, 5], low[name], high[name], errors[name]
}' | sort

grep -h '^error: ' $(for seed in $SEEDS; do echo "$BUILD/seed_$seed.log"; done) 2> /dev/null \
  | sed 's/ at [0-9.]* ns$//; s/[0-9][0-9]*/N/g' | sort | uniq -c | sort -rn | head -n 12 | sed 's/^/  /'

echo "$total runs: $((total - failed_runs)) passed, $failed_runs failed; $(( $(date +%s) - START )) s"
[ $failed_runs -eq 0 ] && [ $total -gt 0 ] && { echo PASS; exit 0; }
echo FAIL
exit 1
