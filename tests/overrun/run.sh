#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lane read side overruns at every head position
# ============================================================================

# Usage: tests/overrun/run.sh [--fault]
# CPUS sets the cores (default 13-14) and JOBS the build jobs and the runs at
# once (default 2). Logs and builds go to build/overrun/, and to
# build/overrun_fault/ with --fault.

set -u
cd "$(dirname "$0")/../.." || exit 1

MODE=normal
case "${1:-}" in
  "")      ;;
  --fault) MODE=fault ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac
[ $# -le 1 ] || { echo "usage: $0 [--fault]"; exit 2; }

BUILD=build/overrun
DEPTHS="6 8 10"
if [ $MODE = fault ]; then
  BUILD=build/overrun_fault
  DEPTHS="8 10"
fi
CPUS=${CPUS:-13-14}
JOBS=${JOBS:-2}
LAPS=4

# Each clock set is lane period and lane clock offset in ps
CLOCKS="1000:0.37 999.8:470.37 1000.2:235.37"

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 taskset timeout; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo FAIL; exit 1; }
done
for file in rtl/lane_read.v rtl/sync_2ff.v tests/overrun/overrun_tb.sv; do
  [ -f "$file" ] || { echo "missing file: $file"; echo FAIL; exit 1; }
done
rm -rf "$BUILD"
mkdir -p "$BUILD"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Planted copies
# ----------------------------------------------------------------------------

# Copy 0 of the bench is rtl/lane_read.v as it stands. In fault mode copies
# 1 to D are the head index decode with bit 2 of the Gray constant inverted
# at position k = copy - 1, and the last two resynchronize to a wrong lap.
# The copy at k = 0 equals the RTL: its lost match leaves the default index
# 0, and its added match is a code that the read count never takes (depth 10)
# or one that a later position overrides (depths 6 and 8). It is run and
# shown, but not counted as a planted fault.
PLANTED=()
if [ $MODE = fault ]; then
  mkdir -p "$BUILD/planted"
  if ! python3 - "$BUILD/planted" > "$BUILD/planted/names.txt" << 'EOF'
import difflib, sys

folder = sys.argv[1]
original = open("rtl/lane_read.v").read().splitlines(keepends=True)

index_line = "      if (gray_q == to_gray(position[POINTER_BITS-1:0]) ||\n"
index_fault = "      if (gray_q == (to_gray(position[POINTER_BITS-1:0]) ^ ((position == {k}) ? 4'd4 : 4'd0)) ||\n"
lap_line = "      lap_high_q <= head_lap[1];\n"
count_text = "(head_lap[0] ? DEPTH[POINTER_BITS-1:0]"

def plant(name, old, new, whole_line=True):
    if whole_line:
        places = [n for n, line in enumerate(original) if line == old]
    else:
        places = [n for n, line in enumerate(original) if old in line]
    heads = [n for n, line in enumerate(original) if line == "module lane_read #(\n"]
    if len(places) != 1 or len(heads) != 1:
        sys.exit(f"{name}: {len(places)} lines to change and {len(heads)} module lines in rtl/lane_read.v")
    copy = list(original)
    copy[places[0]] = new if whole_line else original[places[0]].replace(old, new)
    copy[heads[0]] = f"module {name} #(\n"
    changed = [line for line in difflib.unified_diff(original, copy, n=0)
               if line.startswith("+") and not line.startswith("+++")]
    if len(changed) != 2 or changed[1] == "+" + original[places[0]]:
        sys.exit(f"{name}: the copy differs from rtl/lane_read.v in {len(changed)} lines, not in two")
    with open(f"{folder}/{name}.v", "w") as out:
        out.writelines(copy)
    print(name, "".join(changed[1:]).strip("+ \n"))

for k in range(10):
    plant(f"lane_read_index_{k}", index_line, index_fault.format(k=k))
plant("lane_read_lap_high", lap_line, "      lap_high_q <= ~head_lap[1];\n")
plant("lane_read_lap_count", count_text, "(~head_lap[0] ? DEPTH[POINTER_BITS-1:0]", whole_line=False)

# one module that picks a copy by its number
ports = ", ".join(f".{port}({port})" for port in
                  ["clk", "rst_n", "wr_gray", "entries", "read", "flush", "available", "head_data",
                   "head_strobe", "head_overflow", "head_underflow", "occupancy"])
with open(f"{folder}/lane_read_planted.v", "w") as out:
    out.write("""// ============================================================================
// lane_read_planted.v
// Planted copies of lane_read, written by tests/overrun/run.sh
// ============================================================================

module lane_read_planted #(
  parameter DEPTH = 8,
  parameter COPY  = 1
) (
  input                          clk,
  input                          rst_n,
  input  [$clog2(2*DEPTH)-1:0]   wr_gray,
  input  [DEPTH*99-1:0]          entries,
  input                          read,
  input                          flush,
  output                         available,
  output [95:0]                  head_data,
  output                         head_strobe,
  output                         head_overflow,
  output                         head_underflow,
  output [3:0]                   occupancy
);

  generate
""")
    for k in range(10):
        out.write(f"    {'if' if k == 0 else 'else if'} (COPY == {k + 1} && {k} < DEPTH) begin : index_{k}\n"
                  f"      lane_read_index_{k} #(.DEPTH(DEPTH)) copy ({ports});\n    end\n")
    out.write(f"    else if (COPY == DEPTH + 1) begin : lap_high\n"
              f"      lane_read_lap_high #(.DEPTH(DEPTH)) copy ({ports});\n    end\n"
              f"    else if (COPY == DEPTH + 2) begin : lap_count\n"
              f"      lane_read_lap_count #(.DEPTH(DEPTH)) copy ({ports});\n    end\n"
              "  endgenerate\n\nendmodule\n")
EOF
  then
    echo "could not plant the faults in copies of rtl/lane_read.v"; echo FAIL; exit 1
  fi
  PLANTED=("$BUILD"/planted/*.v)
  echo "planted copies of rtl/lane_read.v, each changed in one line:"
  sed 's/^/  /' "$BUILD/planted/names.txt"
fi

# name COPY DEPTH prints what a copy of the bench holds
name() {
  local copy=$1
  local depth=$2
  if [ "$copy" = 0 ]; then
    echo "rtl/lane_read.v"
  elif [ "$copy" -le "$depth" ]; then
    echo "index_$((copy - 1))"
  elif [ "$copy" = $((depth + 1)) ]; then
    echo "lap_high"
  else
    echo "lap_count"
  fi
}

# ----------------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------------

# build DEPTH compiles the bench with its copies at one buffer depth
build() {
  local depth=$1
  local copies=1
  [ $MODE = fault ] && copies=$((depth + 3))
  local folder=$BUILD/d$depth
  mkdir -p "$folder"
  if ! timeout 600 taskset -c $CPUS verilator --binary --timing --timescale 1ns/1fs --build-jobs $JOBS \
       -Wno-lint -Wno-style -Wno-ZERODLY --top-module overrun_tb -GDEPTH=$depth -GCOPIES=$copies \
       -Mdir "$folder/obj" -o overrun_sim tests/overrun/overrun_tb.sv rtl/lane_read.v rtl/sync_2ff.v \
       "${PLANTED[@]}" > "$folder/build.log" 2>&1 \
     || [ ! -x "$folder/obj/overrun_sim" ]; then
    echo "verilator build for depth $depth failed, see $folder/build.log"
    return 1
  fi
}

# simulate DEPTH NAME ARGUMENTS... writes BUILD/NAME.log ending in its status
simulate() {
  local depth=$1
  local name=$2
  shift 2
  timeout 120 taskset -c $CPUS "$BUILD/d$depth/obj/overrun_sim" +name=$name "$@" > "$BUILD/$name.log" 2>&1
  echo "exit: $?" >> "$BUILD/$name.log"
}

for depth in $DEPTHS; do
  build $depth || { echo FAIL; exit 1; }
done
echo "built in $(( $(date +%s) - start )) s"

RUNS=()
for depth in $DEPTHS; do
  for clock in $CLOCKS; do
    IFS=: read -r lane_ps offset_ps <<< "$clock"
    RUNS+=("d${depth}_${lane_ps}:$depth:+lane_ps=$lane_ps +offset_ps=$offset_ps")
  done
done
for entry in "${RUNS[@]}"; do
  IFS=: read -r name depth arguments <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  simulate "$depth" "$name" $arguments &
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# field LINE KEY prints the value after KEY
field() {
  echo "$1" | awk -v key="$2" '{ for (i = 1; i < NF; i++) if ($i == key) { print $(i + 1); exit } }'
}

# complete LOG COPIES is true for a log that ran to its end with one result
# line for each copy and no simulator error
complete() {
  [ "$(grep -c '^result: copy ' "$1")" = "$2" ] && grep -q '^exit: 0$' "$1" && ! grep -q '^%Error' "$1" \
    && ! grep -q '^result: watchdog' "$1"
}

broken=0
for entry in "${RUNS[@]}"; do
  IFS=: read -r name depth arguments <<< "$entry"
  copies=1
  [ $MODE = fault ] && copies=$((depth + 3))
  if ! complete "$BUILD/$name.log" $copies; then
    echo "run $name did not complete (crash, time-out or missing result), see $BUILD/$name.log"
    broken=$((broken + 1))
  fi
done

if [ $MODE = normal ]; then
  printf '%-12s %5s %3s %8s %7s %-6s %9s %7s %6s %4s %8s  %s\n' run depth lap position overrun result \
    overflows resyncs resume lost in_order first_wrong_word
  for entry in "${RUNS[@]}"; do
    grep -h '^case: copy 0 ' "$BUILD/${entry%%:*}.log"
  done | awk '{
    for (i = 4; i < NF; i++) value[$i] = $(i + 1)
    reason = $0
    if (!sub(/.* in_order [0-9]+ (PASS|FAIL) */, "", reason) || reason == "") reason = "-"
    printf "%-12s %5s %3s %8s %7s %-6s %9s %7s %6s %4s %8s  %s\n", value["run"], value["depth"], value["lap"],
      value["position"], value["overrun"], $24, value["overflow_reads"], value["resyncs"], value["resume_cycles"],
      value["lost"], value["in_order"], reason
  }'

  cases=0
  failed=0
  uncovered=0
  overflows=0
  repeats=0
  short=0
  for entry in "${RUNS[@]}"; do
    IFS=: read -r name depth arguments <<< "$entry"
    log=$BUILD/$name.log
    result=$(grep -m 1 '^result: copy 0 ' "$log")
    [ -n "$result" ] || continue
    expected=$((LAPS * depth * (depth + 2)))
    lines=$(grep -c '^case: copy 0 ' "$log")
    if [ "$(field "$result" cases)" != $expected ] || [ "$lines" != $expected ]; then
      echo "run $name reports $(field "$result" cases) cases in $lines lines, not $expected"
      short=$((short + 1))
    fi
    cases=$((cases + lines))
    failed=$((failed + $(field "$result" failed)))
    uncovered=$((uncovered + $(field "$result" uncovered)))
    overflows=$((overflows + $(field "$result" overflow_reads)))
    repeats=$((repeats + $(field "$result" repeats)))
    grep '^phases: ' "$log" | sed "s/^phases: /$name: /"
  done
  for entry in "${RUNS[@]}"; do
    grep -h '^first: copy 0 ' "$BUILD/${entry%%:*}.log" | sed "s/^first: copy 0 /first failing case of ${entry%%:*}: /"
  done
  echo "overflows counts the flagged reads of a case, resume the cycles from the first of them to the first"
  echo "word read, lost the words between the stopped head and that word, in_order the words read after it"
  echo "$cases cases: $failed failed (of them $uncovered without an overflow read), $overflows overflow reads," \
       "$repeats cases with a second overrun of the word taken at the resync, $broken runs incomplete," \
       "in $(( $(date +%s) - start )) s"
  if [ $failed = 0 ] && [ $broken = 0 ] && [ $short = 0 ] && [ $cases -gt 0 ]; then
    echo PASS
    exit 0
  fi
  echo FAIL
  exit 1
fi

# Fault mode: copy 0 passes every case, every counted planted copy fails one
control=1
caught=0
planted=0
for depth in $DEPTHS; do
  for copy in $(seq 0 $((depth + 2))); do
    cases=0
    failed=0
    first=""
    for entry in "${RUNS[@]}"; do
      IFS=: read -r name run_depth arguments <<< "$entry"
      [ "$run_depth" = $depth ] || continue
      result=$(grep -m 1 "^result: copy $copy " "$BUILD/$name.log")
      if [ -z "$result" ]; then
        failed=-1
        break
      fi
      cases=$((cases + $(field "$result" cases)))
      failed=$((failed + $(field "$result" failed)))
      [ -z "$first" ] && first=$(grep -m 1 "^first: copy $copy " "$BUILD/$name.log" | sed "s/^first: copy $copy //")
    done
    label="depth $depth $(name $copy $depth)"
    if [ $failed -lt 0 ]; then
      echo "$label: no result"
      [ $copy = 0 ] && control=0
    elif [ $copy = 0 ]; then
      if [ $failed = 0 ]; then
        echo "$label (control): passes $cases cases"
      else
        echo "$label (control): fails $failed of $cases cases, first: $first"
        control=0
      fi
    elif [ "$(name $copy $depth)" = index_0 ]; then
      echo "$label (equal to the RTL, not counted): $failed of $cases cases fail"
    else
      planted=$((planted + 1))
      if [ $failed -gt 0 ]; then
        echo "$label: caught, $failed of $cases cases fail, first: $first"
        caught=$((caught + 1))
      else
        echo "$label: MISSED, all $cases cases pass"
      fi
    fi
  done
done
echo "$caught of $planted planted copies caught, control passes: $control, $broken runs incomplete," \
     "in $(( $(date +%s) - start )) s"
if [ $control = 1 ] && [ $caught = $planted ] && [ $broken = 0 ]; then
  echo PASS
  exit 0
fi
echo FAIL
exit 1
