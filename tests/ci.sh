#!/usr/bin/env bash
# Landing checks, run side by side; prints one line per step and a count
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
export TMPDIR=/tmp

# Steps
run_step() {
    local name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "pass  $name" > "$logs/$name.result"
    else
        echo "FAIL  $name (see $logs/$name.log)" > "$logs/$name.result"
    fi
}

# Setup repair takes most of the tile's global placement and changes nothing judged
# here. The setting is part of every stage's stamp, so it must hold for every make
# call, the top's too, which reads the tile's views.
export SKIP_SETUP_REPAIR=1

tile_flow() {
    make tile-place THREADS=8 || return 1

    # A constraint that matches nothing is only a warning in OpenSTA.
    if grep -h 'not found\.$\|STA-0471' build/farrow_tile/logs/*.log; then
        echo "a constraint matches nothing"
        return 1
    fi
    make tile-check tile-check-selftest tile-placed-views THREADS=8 || return 1
    signoff run signoff/farrow_tile.toml --early build/farrow_tile/global_place.odb \
        --out build/signoff/ci_tile_early || return 1
}

# The top is synthesized against the placed tile's views, since CI does not route.
top_early() {
    local views=build/farrow_tile/placed_views
    make top-synth THREADS=8 TILE_LEF=$views/farrow_tile.lef TILE_LIB_SLOW=$views/farrow_tile_slow.lib \
        TILE_LIB_FAST=$views/farrow_tile_fast.lib || return 1
    signoff run signoff/floating_ffe.toml --early build/floating_ffe/synth.v -D tile=$views \
        --out build/signoff/ci_top_early
}

run_step schedule python3 model/schedule_test.py --check-slot0 --check-slot2 --check-fall-bound &
run_step reset_x env BUILD_DIR=build/reset_x tests/reset_x/run.sh &
run_step gate_check env BUILD_DIR=build/gate_check tb/gate_check.sh &
run_step latency_selftest make latency-selftest &
run_step delay_cap env BUILD_DIR=build/delay_cap tests/delay_cap/run.sh &
run_step function_top signoff run signoff/floating_ffe.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_top &
run_step function_tile signoff run signoff/farrow_tile.toml --only lock,design,bench \
    --out build/signoff/ci_tile &
run_step tile_flow tile_flow &
wait

# The top's synthesis reads the tile's abstract, so it follows the tile flow.
run_step top_early top_early
wait

passed=0
failed=0
for result in "$logs"/*.result; do
    cat "$result"
    if grep -q '^pass' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
