#!/usr/bin/env bash
# ============================================================================
# shift_sim.sh   Scan shift simulation of the stitched netlist
# ============================================================================
#
# usage: flow/scan/shift_sim.sh [DB.odb [scan_chains.txt]]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
db=$(realpath -m "${1:-$root/build/ouzel_stch/3_place.odb}")
chains=$(realpath -m "${2:-$root/build/ouzel_stch/reports/scan_chains.txt}")
work=${SHIFT_WORK:-$root/build/dft/shift_sim}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

for tool in openroad yosys iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done
for file in "$db" "$chains"; do
  [ -f "$file" ] || { echo "FAIL: $file not found" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

lengths=$(awk '/^[0-9]+ +(clk|apb_clk) +[0-9]+ / { printf "+length%d=%d ", $1, $3 }' "$chains")
count=$(echo "$lengths" | wc -w)
if [ "$count" -ne 8 ]; then
  echo "FAIL: $chains lists $count chains, expected 8" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Combinational cell models from the kit Liberty
# ----------------------------------------------------------------------------

liberty=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    liberty="$liberty read_liberty -ignore_miss_func -overwrite $(ls $libs/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*);"
  done
done
yosys -q -l "$work/cells.log" -p "$liberty write_verilog -noattr $work/cells.v" >/dev/null
grep -o '^module [A-Za-z0-9_]*' "$work/cells.v" | cut -d' ' -f2 > "$work/models.txt"

# ----------------------------------------------------------------------------
# Netlist, stubs and simulation
# ----------------------------------------------------------------------------

SHIFT_DB=$db SHIFT_WORK=$work SHIFT_MODELS=$work/models.txt \
  openroad -no_splash -exit "$root/tests/scan/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -5 "$work/netlist.log"; echo "FAIL: netlist not written" >&2; exit 1; }

iverilog -g2012 -o "$work/shift.vvp" -s shift_tb \
  "$root/tests/scan/shift_tb.sv" "$root/tests/scan/scan_cells.v" \
  "$work/stubs.v" "$work/cells.v" "$work/netlist.v" > "$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; echo "FAIL: bench does not compile" >&2; exit 1; }

vvp -n "$work/shift.vvp" $lengths | tee "$work/shift.log"
grep -q '^shift: [0-9]* passed, 0 failed$' "$work/shift.log"
