#!/usr/bin/env bash
# ============================================================================
# run_underflow.sh
# Injected underflow of each lane in Icarus Verilog
# ============================================================================

# Usage: tb/run_underflow.sh [--fault]
# Runs +test=underflow inside tb/underflow_tb.sv from the project root, on
# the cores in CPUS (taskset list, default 0-14). The log is
# build/tb/underflow/run.log.
# The run passes when its last line is BENCH PASS, with no BENCH FAIL, and
# the fault went once into each of the four lanes.
#
# With --fault the bench's checks must catch two faults, each in a run of
# its own: every underflow injected into the next lane up (+fault=lane),
# which the FLAGS and interrupt checks must fail, and writes to FLAGS that
# clear nothing (+fault=clear), which the clearing checks must fail.

set -o pipefail
cd "$(dirname "$0")/.." || exit 1

MODE=normal
case ${1:-} in
  "")      ;;
  --fault) MODE=fault ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac

CPUS=${CPUS:-0-14}
SEED=21
BUILD=build/tb/underflow

for tool in iverilog vvp taskset; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo "underflow FAIL"; exit 1; }
done
mkdir -p "$BUILD"

# Build
if ! taskset -c "$CPUS" iverilog -g2012 -o "$BUILD/underflow_tb.vvp" -s underflow_tb \
     tb/sandbank_tr_tb_pkg.sv tb/sandbank_tr_tb.sv tb/underflow_tb.sv rtl/*.v rtl/macros/*.v \
     tb/models/ICGx1_ASAP7_75t_R.v > "$BUILD/build.log" 2>&1; then
  echo "build failed, see $BUILD/build.log"
  echo "underflow FAIL"
  exit 1
fi

# simulate NAME ARGUMENTS... writes BUILD/NAME.log and prints its last line
simulate() {
  local name=$1
  shift
  timeout 600 taskset -c "$CPUS" vvp -n "$BUILD/underflow_tb.vvp" +test=underflow +seed=$SEED "$@" \
    +period_ns=0.941 > "$BUILD/$name.log" 2>&1
  status=$?
  last=$(grep -v '^\$finish\|: \$finish called' "$BUILD/$name.log" | tail -n 1)
}

# Normal run
if [ $MODE = normal ]; then
  simulate run
  lanes=$(sed -n 's/^fault: head of lane \([0-3]\) one lap behind.*/\1/p' "$BUILD/run.log" | sort | tr -d '\n')
  grep '^fault: \|^BENCH FAIL' "$BUILD/run.log"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$BUILD/run.log" \
     && [ "$lanes" = 0123 ]; then
    echo "underflow PASS: each lane flagged alone, interrupt and clearing as specified"
    exit 0
  fi
  echo "underflow FAIL (status $status, lanes injected '$lanes'), see $BUILD/run.log"
  exit 1
fi

# Fault runs
caught=0
for fault in lane clear; do
  simulate fault_$fault +fault=$fault
  log=$BUILD/fault_$fault.log
  case $fault in
    lane)  expected=('^BENCH FAIL underflow of lane [0-3]: FLAGS 0x000000[1248]0, expected'
                     '^BENCH FAIL apb_irq high with UNDERFLOW\[[0-3]\] the only flag'
                     '^BENCH FAIL IRQ_ENABLE set for UNDERFLOW\[[0-3]\]: apb_irq 0 one cycle after the write, expected 1') ;;
    clear) expected=('^BENCH FAIL FLAGS after UNDERFLOW\[[0-3]\] cleared: register 0x01c reads 0x000000[1248]0, expected 0x00000000'
                     '^BENCH FAIL UNDERFLOW\[[0-3]\] cleared: apb_irq 1 one cycle after the write, expected 0') ;;
  esac
  missing=0
  for pattern in "${expected[@]}"; do
    grep -Eq "$pattern" "$log" || { echo "fault $fault: no line matches '$pattern'"; missing=1; }
  done
  if [[ "$last" == "BENCH FAIL"* ]] && [ $missing -eq 0 ]; then
    echo "fault $fault caught: $(grep -c '^BENCH FAIL ' "$log") failure lines, first: $(grep -m 1 '^BENCH FAIL ' "$log")"
    caught=$((caught + 1))
  else
    echo "fault $fault missed (last line '$last'), see $log"
  fi
done
[ $caught -eq 2 ] && { echo "both faults caught"; exit 0; }
echo "a fault was missed"
exit 1
