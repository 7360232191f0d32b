#!/bin/bash
# ============================================================================
# run.sh   Periphery unit tests, registers and back stages
# ============================================================================
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/periphery/unit}
HERE=tests/unit/periphery
VERILATOR_FLAGS=(--binary --timing -j 2 -Wno-fatal -Wno-WIDTH --timescale 1ps/1ps)
status=0

cd "$ROOT"
for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "run.sh: FAIL, $tool not found"; exit 1; }
done
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Register block: map, frames, each reset alone in each cycle of a transfer
# ----------------------------------------------------------------------------
verilator "${VERILATOR_FLAGS[@]}" --top-module regs_tb -Mdir "$BUILD/regs" -o regs_tb \
  rtl/ouzel_pkg.sv rtl/ouzel_sync2.sv rtl/ouzel_clock_gate.sv rtl/ouzel_reset_sync.sv \
  rtl/ouzel_regs_apb.sv rtl/ouzel_regs_core.sv rtl/ouzel_regs.sv \
  tests/models/ICGx1_ASAP7_75t_R.v tests/models/DFFASRHQNx1_ASAP7_75t_R.v \
  $HERE/regs_tb.sv > "$BUILD/regs_build.log" 2>&1 || { echo "regs_tb: FAIL, build (see $BUILD/regs_build.log)"; exit 1; }

for seed in 1 2 3; do
  timeout 900 "$BUILD/regs/regs_tb" +verilator+seed+$seed > "$BUILD/regs_seed$seed.log" 2>&1
  result=$(grep -E '^regs_tb: (PASS|FAIL)' "$BUILD/regs_seed$seed.log")
  echo "seed $seed ${result:-regs_tb: FAIL, no result}"
  echo "$result" | grep -q '^regs_tb: PASS' || status=1
done

# ----------------------------------------------------------------------------
# Bilinear, blend and output against the Python expectations
# ----------------------------------------------------------------------------
python3 $HERE/gen_back_vectors.py 7 3000 "$BUILD" > /dev/null || { echo "back_tb: FAIL, vectors"; exit 1; }
verilator "${VERILATOR_FLAGS[@]}" --top-module back_tb -Mdir "$BUILD/back" -o back_tb \
  rtl/ouzel_pkg.sv rtl/ouzel_clock_gate.sv rtl/ouzel_reset_sync.sv \
  rtl/ouzel_bilinear.sv rtl/ouzel_blend.sv rtl/ouzel_out.sv \
  tests/models/ICGx1_ASAP7_75t_R.v tests/models/DFFASRHQNx1_ASAP7_75t_R.v \
  $HERE/back_tb.sv > "$BUILD/back_build.log" 2>&1 || { echo "back_tb: FAIL, build (see $BUILD/back_build.log)"; exit 1; }

for traffic in "+stall=20 +ready=70 +bubble=25" "+stall=0 +ready=100 +bubble=0" \
               "+stall=5 +ready=10 +bubble=0" "+stall=50 +ready=50 +bubble=50"; do
  timeout 300 "$BUILD/back/back_tb" +dir="$BUILD" +verilator+seed+5 $traffic > "$BUILD/back.log" 2>&1
  result=$(grep -E '^back_tb: (PASS|FAIL)' "$BUILD/back.log")
  echo "$traffic ${result:-back_tb: FAIL, no result}"
  echo "$result" | grep -q '^back_tb: PASS' || status=1
done

if [ $status -eq 0 ]; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
fi
exit $status
