#!/bin/bash
# ============================================================================
# synth_staged.sh   Synthesis from a folder of fixed path
# ============================================================================
#
# flow/scripts/synth_staged.sh BUILD   runs flow/ouzel_stch/synth.tcl and
# copies its netlist, ABC files and reports into BUILD
#
# Yosys orders some of its work by memory address. With address
# randomization off, the addresses still move with the length of the
# working folder's path and with the environment, so two checkouts gave
# different netlists from the same files. Synthesis therefore runs on a copy
# of its inputs in a folder of fixed name, with a fixed environment, one
# run at a time.
set -euo pipefail

build=${1:?synth_staged.sh: give the build folder}
stage=/tmp/ouzel_stch_synth

yosys_bin=$(command -v yosys) || { echo "synth_staged.sh: yosys is not installed" >&2; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "synth_staged.sh: FLOW_HOME is not set" >&2; exit 1; }
no_aslr=""
if setarch -R true > /dev/null 2>&1; then
    no_aslr="setarch -R"
fi

# inputs of the stage, as the Makefile lists them
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
inputs="design.json flow/ouzel_stch/setup.tcl flow/ouzel_stch/synth.tcl $rtl"

exec 9> "$stage.lock"
flock 9

rm -rf "$stage"
mkdir -p "$stage/build/ouzel_stch"
cp --parents $inputs "$stage/"

(
    cd "$stage"
    env -i PATH="$(dirname "$yosys_bin"):/usr/bin:/bin" FLOW_HOME="$FLOW_HOME" TMPDIR=/tmp \
        BUILD_DIR=build/ouzel_stch $no_aslr "$yosys_bin" -c flow/ouzel_stch/synth.tcl
)

mkdir -p "$build/reports"
cp "$stage/build/ouzel_stch/synth.v" "$stage/build/ouzel_stch/abc.constr" \
   "$stage/build/ouzel_stch/abc.script" "$build/"
cp "$stage"/build/ouzel_stch/reports/* "$build/reports/"
rm -rf "$stage"
