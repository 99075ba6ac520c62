#!/usr/bin/env bash
# ============================================================================
# run_icarus.sh
# Four-state run of the testbench in Icarus Verilog
# ============================================================================

# Runs +test=fourstate from the project root. Any unknown control output
# fails the run inside the testbench. The log is build/tb/icarus/fourstate.log.

set -o pipefail
cd "$(dirname "$0")/.."

BUILD=build/tb/icarus
mkdir -p "$BUILD"

iverilog -g2012 -o "$BUILD/sandbank_tr_tb.vvp" -s sandbank_tr_tb \
  tb/sandbank_tr_tb_pkg.sv tb/sandbank_tr_tb.sv rtl/*.v rtl/macros/*.v \
  tb/models/ICGx1_ASAP7_75t_R.v > "$BUILD/build.log" 2>&1 \
  || { echo "build failed, see $BUILD/build.log"; exit 1; }

vvp -n "$BUILD/sandbank_tr_tb.vvp" +test=fourstate +seed=11 +period_ns=0.941 \
  > "$BUILD/fourstate.log" 2>&1
status=$?

last=$(grep -v '^\$finish\|: \$finish called' "$BUILD/fourstate.log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$BUILD/fourstate.log"; then
  echo "fourstate PASS"
else
  echo "fourstate FAIL, see $BUILD/fourstate.log"
  exit 1
fi
