#!/usr/bin/env bash
# ===========================================================================
# run.sh   Build and run the cache unit bench
# ===========================================================================
# Usage: run.sh [scenario|all] [seed ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${CACHE_BUILD:-$root/build/unit_cache}
ram=${FAKERAM_MODEL:-$root/tests/models/fakeram_256x64.v}
test=${1:-all}
shift || true
seeds=${*:-1 2 3}

for tool in verilator make; do
    if ! command -v "$tool" > /dev/null; then
        echo "run.sh: $tool not found" >&2
        exit 2
    fi
done
for f in "$ram" "$root/tests/models/ICGx1_ASAP7_75t_R.v"; do
    if [ ! -f "$f" ]; then
        echo "run.sh: model $f missing" >&2
        exit 2
    fi
done

mkdir -p "$out" || exit 2
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --output-split 20000 --output-split-cfuncs 2000 \
    --top-module cache_tb --Mdir "$out/obj" -o cache_tb \
    "$root/rtl/ouzel_pkg.sv" \
    "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$ram" \
    "$root/rtl/ouzel_clock_gate.sv" "$root/rtl/ouzel_bank_ram.sv" \
    "$root/rtl/ouzel_hold.sv" "$root/rtl/ouzel_cache.sv" \
    "$root/rtl/ouzel_cache_merge.sv" "$root/rtl/ouzel_fill.sv" \
    "$here/cache_tb.sv" > "$out/build.log" 2>&1 || {
    echo "run.sh: build failed, see $out/build.log"
    tail -n 20 "$out/build.log"
    exit 1
}

status=0
for seed in $seeds; do
    log=$out/$test.$seed.log
    if ! timeout 1200 "$out/obj/cache_tb" "+test=$test" "+seed=$seed" > "$log" 2>&1; then
        status=1
    fi
    if ! grep -q "^1 passed, 0 failed$" "$log"; then
        status=1
    fi
    echo "seed $seed: $(grep -E "^[01] passed" "$log")"
    grep -E '^ERROR|^windows|^meetings' "$log" | head -n 12
done
exit $status
