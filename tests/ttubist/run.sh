#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${TTUBIST_BUILD:-$repo/build/ttubist}
mkdir -p "$out"

ttu_rtl="$repo/rtl/part/oht_ttu.v $repo/rtl/part/oht_ttu_bank.v $repo/rtl/part/oht_ttu_queue.v
         $repo/rtl/part/oht_ttu_state.v $repo/rtl/sram/sram_1p256x128.v"
bist_rtl="$repo/rtl/part/oht_bist.v $repo/rtl/part/oht_bist_march.v"
lib_rtl="$repo/rtl/lib/oht_icg.v"
regfile_rtl="$repo/rtl/sram/sram_2p64x64.v $repo/rtl/sram/sram_2p128x64.v"
models="$repo/tb/models/fakeram_256x128.v $repo/tb/models/fakeregfile_64x64.v
        $repo/tb/models/fakeregfile_128x64.v $repo/tb/cells/ICGx1_ASAP7_75t_R.v"
status=0

# LINT
# SYNCASYNCNET comes from the clock gate model, whose latch samples the
# wrapper's chip enable that the macro model also samples.
verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module oht_ttu "$here/lint.vlt" $ttu_rtl $lib_rtl $models || status=1
verilator --lint-only -Wall --top-module oht_bist "$here/lint.vlt" $bist_rtl $lib_rtl $models || status=1

for top in oht_ttu oht_bist; do
    if ! yosys -q -p "read_verilog -sv $(echo $ttu_rtl $bist_rtl $lib_rtl); hierarchy -top $top; proc" \
            > "$out/yosys_$top.log" 2>&1; then
        echo "$top: not readable by yosys, see $out/yosys_$top.log"
        status=1
    fi
done

# BENCHES
run_bench() {
    local name=$1
    shift
    rm -rf "$out/$name"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --Mdir "$out/$name" --top-module "${name}_tb" "$@" > "$out/$name.build.log" 2>&1; then
        echo "$name: build failed, see $out/$name.build.log"
        status=1
        return
    fi
    "$out/$name/V${name}_tb" > "$out/$name.log" 2>&1
    grep -E "^(TEST|ERROR|[A-Z]+ (PASS|FAIL))" "$out/$name.log" | tail -n 20
    if ! grep -q "^[A-Z]* PASS$" "$out/$name.log" || grep -q "^ERROR" "$out/$name.log"; then
        echo "$name: failed, see $out/$name.log"
        status=1
    fi
}

run_bench ttu "$here/ttu_tb.sv" $ttu_rtl $lib_rtl $models
run_bench bist "$here/bist_tb.sv" $bist_rtl $ttu_rtl $regfile_rtl $lib_rtl $models

exit $status
