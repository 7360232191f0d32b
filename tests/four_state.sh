#!/bin/bash
# ============================================================================
# four_state.sh   Icarus run, control outputs known after reset
# ============================================================================
# RTL_ROOT selects another checkout of the RTL (default: this repository).
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL_ROOT=${RTL_ROOT:-$ROOT}
BUILD=${BUILD:-$ROOT/build/periphery/four_state}
KIT_VERILOG=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

command -v iverilog > /dev/null || { echo "four_state: FAIL, iverilog not found"; exit 1; }
command -v vvp > /dev/null || { echo "four_state: FAIL, vvp not found"; exit 1; }
mkdir -p "$BUILD/kit"

# Icarus does not parse the edge-sensitive paths in the kit SRAM models, so a
# copy without the specify block is made in the build folder for each run.
for macro in fakeram_256x64 fakeram7_256x32; do
  [ -f "$KIT_VERILOG/$macro.v" ] || { echo "four_state: FAIL, missing $KIT_VERILOG/$macro.v"; exit 1; }
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$KIT_VERILOG/$macro.v" > "$BUILD/kit/$macro.v"
done

FILES=()
while read -r f; do
  [ -f "$RTL_ROOT/$f" ] || { echo "four_state: FAIL, missing $RTL_ROOT/$f"; exit 1; }
  FILES+=("$RTL_ROOT/$f")
done < <("$ROOT/tests/lint.sh" --list)

# Icarus 13 takes an index into a packed array as a constant expression when
# the index is itself a select of another packed array, as in the prefetch
# word read of ouzel_cache.sv, and stops. The copy in the build folder reads
# the two words through variables first, which is the same logic. Any other
# text there fails the run, so a change to that statement is seen here.
mkdir -p "$BUILD/rtl"
for i in "${!FILES[@]}"; do
  [ "$(basename "${FILES[$i]}")" = ouzel_cache.sv ] || continue
  python3 - "${FILES[$i]}" "$BUILD/rtl/ouzel_cache.sv" <<'PYTHON' || { echo "four_state: FAIL, prefetch word read of ouzel_cache.sv not found as expected"; exit 1; }
import sys
text = open(sys.argv[1]).read()
edits = [
    ("      logic [14:0] word;\n",
     "      logic [14:0] word;\n"
     "      logic [1:0][1:0] word_col;\n"
     "      logic [14:0] high_word;\n"
     "      logic [14:0] low_word;\n"),
    ("      word     = {pf_row_word[cache_d_pf_word_col[c][0]][14:7],\n"
     "                  pf_row_word[cache_d_pf_word_col[c][1]][6:0]};\n",
     "      word_col  = cache_d_pf_word_col[c];\n"
     "      high_word = pf_row_word[word_col[0]];\n"
     "      low_word  = pf_row_word[word_col[1]];\n"
     "      word      = {high_word[14:7], low_word[6:0]};\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
PYTHON
  FILES[$i]="$BUILD/rtl/ouzel_cache.sv"
done

iverilog -g2012 -s four_state_tb -o "$BUILD/four_state.vvp" \
  "${FILES[@]}" \
  "$ROOT/tests/models/ICGx1_ASAP7_75t_R.v" "$ROOT/tests/models/DFFASRHQNx1_ASAP7_75t_R.v" \
  "$BUILD/kit/fakeram_256x64.v" "$BUILD/kit/fakeram7_256x32.v" \
  "$ROOT/tests/four_state_tb.sv" > "$BUILD/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: constant selects' "$BUILD/compile.log" | head -20
  echo "four_state: FAIL, compile (see $BUILD/compile.log)"
  exit 1
fi

timeout 600 vvp -n "$BUILD/four_state.vvp" > "$BUILD/run.log" 2>&1
grep -E '^ERROR' "$BUILD/run.log" | head -10
if grep -q '^four_state: PASS' "$BUILD/run.log"; then
  grep '^four_state:' "$BUILD/run.log"
  exit 0
fi
grep '^four_state:' "$BUILD/run.log" || echo "four_state: FAIL, no result (see $BUILD/run.log)"
exit 1
