#!/bin/sh
# Bench run delay_cap on the RTL built at NUM_TAPS = 3 (Verilator)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/delay_cap}
run=delay_cap
taps=3

fail() {
    echo "delay_cap: $1"
    echo "delay_cap: FAIL"
    exit 1
}

for tool in verilator python3 diff; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done

cd "$root" || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The committed vectors must be what the model gives now, and the generator checks
# that every live delay stays within the 17-bit cap.
rm -rf "$build/cases"
mkdir -p "$build/cases"
python3 model/make_cases.py --out "$build/cases" "$run" > "$build/cases.log" 2>&1 || {
    cat "$build/cases.log"
    fail "the model's case does not pass its own check"
}
diff -r -q "$build/cases/$run" "tests/cases/$run" || fail "tests/cases/$run differs from the model's case"

# The sources are copied beside a parameter file of their own, so that no include
# of rtl/ffe_params.vh can reach the build.
rm -rf "$build/rtl" "$build/obj"
mkdir -p "$build/rtl"
cp "$rtl"/*.v "$build/rtl/"
echo "\`define FFE_NUM_TAPS $taps" > "$build/rtl/ffe_params.vh"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique -j 3 --Mdir "$build/obj" --top-module floating_ffe_tb -o bench \
        -I"$build/rtl" "$root/tests/reset_x/ICGx1_ASAP7_75t_R.v" "$build/rtl"/*.v \
        "$root/tb/floating_ffe_tb.sv" > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    fail "compile error"
fi

log="$build/$run.log"
"$build/obj/bench" "+test=$run" "+period_ns=$period" > "$log" 2>&1
grep '^mismatch\|^setup error\|^run ' "$log" | head -n 14
if [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "delay_cap: PASS"
    exit 0
fi
fail "bench run $run at NUM_TAPS = $taps fails ($log)"
