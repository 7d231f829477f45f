#!/usr/bin/env bash
# Lint and unit tests of the partition front end. Exits non-zero on any failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${FRONT_BUILD:-$root/build/front/tests}
mkdir -p "$work"

rtl="rtl/part/oht_slot_in.v rtl/part/oht_mfu.v rtl/part/oht_cro.v rtl/part/oht_sdm.v rtl/part/oht_sdm_sched.v"
rtl="$rtl rtl/part/oht_sdm_wrot.v rtl/part/oht_sdm_flags.v rtl/part/oht_sdm_read.v rtl/part/oht_sdm_perf.v"
lib="rtl/lib/oht_icg.v rtl/sram/sram_2p64x64.v"
models="tb/cells/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_64x64.v"
tests="corner_turn scrambled multislot partial gaps slip reset bist mapchange oversize perf ferr msi"

# LINT
for top in oht_slot_in oht_mfu oht_sdm oht_cro; do
    verilator --lint-only --quiet -Wall --top-module $top tests/front/lint.vlt $rtl $lib $models
done

# YOSYS READ
yosys -q -p "read_verilog -sv $rtl $lib; hierarchy -top oht_sdm; proc" > "$work/yosys.log" 2>&1 || {
    cat "$work/yosys.log"
    exit 1
}

# BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SYNCASYNCNET \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_front -Mdir "$work/obj" -o tb_front \
    tests/front/tb_front.sv $rtl $lib $models > "$work/build.log" 2>&1 || {
    tail -40 "$work/build.log"
    exit 1
}

# RUN
failed=0
passed=0
for test in $tests; do
    if "$work/obj/tb_front" +test=$test > "$work/$test.log" 2>&1 && grep -q "^TEST PASS $test" "$work/$test.log"; then
        passed=$((passed + 1))
        echo "pass $test"
    else
        failed=$((failed + 1))
        echo "FAIL $test"
        grep -m 12 "ERROR\|FAIL\|Error" "$work/$test.log" || tail -5 "$work/$test.log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
