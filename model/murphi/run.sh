#!/usr/bin/env bash
# ===========================================================================
# run.sh   Generate, build and check the cache Murphi models
# ===========================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-3}
limit=300

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run.sh: $tool not found" >&2
        exit 2
    fi
done
mkdir -p "$out" || exit 2

status=0
for model in cache_messages cache_pipeline; do
    src=$here/$model.m
    log=$out/$model.log
    if [ ! -f "$src" ]; then
        echo "FAIL $model: $src missing"
        status=1
        continue
    fi

    if ! rumur --threads "$threads" --deadlock-detection off \
            --output "$out/$model.c" "$src" > "$out/$model.rumur.log" 2>&1; then
        echo "FAIL $model: rumur"
        cat "$out/$model.rumur.log"
        status=1
        continue
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread \
            > "$out/$model.cc.log" 2>&1; then
        echo "FAIL $model: cc"
        cat "$out/$model.cc.log"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$model" > "$log" 2>&1
    rc=$?
    secs=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states' "$log" | tail -n 1)

    # Rumur's verifier exits 0 only when the search finished without error.
    if [ "$rc" -eq 124 ]; then
        echo "FAIL $model: time-out after $limit s"
        status=1
    elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "FAIL $model: exit $rc after $secs s, see $log"
        sed -n '/rror/,+3p' "$log" | head -n 20
        status=1
    else
        echo "PASS $model: ${states:-? states} in $secs s"
    fi
done
exit $status
