#!/bin/bash
# ============================================================================
# four_state.sh   RTL copy with apb_pready left without reset
# ============================================================================
# usage: tests/faults/four_state.sh OUT_ROOT
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
FILE=rtl/ouzel_regs_apb.sv

rm -rf "$OUT"
mkdir -p "$OUT"
cp -r "$ROOT/rtl" "$OUT/rtl" || exit 1

# The first assignment of resp_ready is the one in the reset branch. Its
# register then stays unknown while APB is idle.
sed -i "0,/resp_ready  <= 1'b0;/{/resp_ready  <= 1'b0;/d}" "$OUT/$FILE"
removed=$(diff "$ROOT/$FILE" "$OUT/$FILE" | grep -c '^<')
if [ "$removed" -ne 1 ]; then
  echo "four_state.sh: the reset of resp_ready was not found in $FILE" >&2
  exit 1
fi
