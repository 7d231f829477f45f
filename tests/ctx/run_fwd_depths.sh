#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/ctx}
SOURCES="$ROOT/tests/ctx/tb_ctx.sv
    $ROOT/rtl/part/oht_ctx.v
    $ROOT/rtl/part/oht_ctx_align.v
    $ROOT/rtl/part/oht_ctx_fas.v
    $ROOT/rtl/part/oht_ctx_forward.v
    $ROOT/rtl/part/oht_ctx_locate.v
    $ROOT/rtl/part/oht_ctx_locate_byte.v
    $ROOT/rtl/part/oht_ctx_pack.v
    $ROOT/rtl/part/oht_ctx_prefix.v
    $ROOT/rtl/part/oht_ohp.v
    $ROOT/rtl/part/oht_secded_enc.v
    $ROOT/rtl/part/oht_secded_dec.v
    $ROOT/rtl/lib/oht_icg.v
    $ROOT/rtl/sram/sram_2p128x64.v
    $ROOT/tb/cells/ICGx1_ASAP7_75t_R.v
    $ROOT/tb/models/fakeregfile_128x64.v"

failed=0
for depth in 3 4 5 6; do
    dir="$BUILD/depth$depth"
    mkdir -p "$dir"
    if [ -f "$ROOT/tools/sim.mk" ]; then
        make -s -f "$ROOT/tools/sim.mk" sim OUT="$dir" TOP=tb_ctx \
            PARAMS="FWD_DEPTH=$depth" SOURCES="$SOURCES" > "$dir/run.log" 2>&1
        status=$?
    else
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module tb_ctx -GFWD_DEPTH=$depth --Mdir "$dir" -o tb_ctx \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            $SOURCES > "$dir/build.log" 2>&1
        if [ $? -ne 0 ] || [ ! -x "$dir/tb_ctx" ]; then
            echo "FWD_DEPTH $depth: build failed, see $dir/build.log"
            failed=1
            continue
        fi
        "$dir/tb_ctx" > "$dir/run.log" 2>&1
        status=$?
    fi
    grep -E "^(FWD_DEPTH|ERROR|PASS|FAIL)" "$dir/run.log" | head -20
    if [ $status -ne 0 ] || ! grep -q "^PASS FWD_DEPTH $depth" "$dir/run.log"; then
        echo "FWD_DEPTH $depth: FAILED (exit $status)"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "context pipeline tests FAILED"
    exit 1
fi
echo "context pipeline tests passed at FWD_DEPTH 3, 4, 5 and 6"
