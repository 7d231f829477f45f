#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SHELL_BUILD:-$root/build/shell}
jobs=${SHELL_JOBS:-2}
rtl=${SHELL_RTL:-$root/rtl}
status=0

run_bench() {
    top=$1
    shift
    dir=$build/$top
    mkdir -p "$dir"
    if ! verilator --binary --timing -Wno-fatal -j "$jobs" --top-module "$top" -Mdir "$dir" "$@" > "$dir/build.log" 2>&1; then
        echo "$top: build failed, see $dir/build.log"
        status=1
        return
    fi
    if "$dir/V$top" > "$dir/run.log" 2>&1 && grep -q "PASS$" "$dir/run.log"; then
        grep -h "PASS$" "$dir/run.log" | sed "s/^/$top: /"
    else
        echo "$top: FAILED, see $dir/run.log"
        grep -h "FAIL" "$dir/run.log" | head -n 20
        status=1
    fi
}

cells="$root/tb/cells/ICGx1_ASAP7_75t_R.v"
part_rtl=$(ls "$rtl"/lib/*.v "$rtl"/sram/*.v "$rtl"/part/*.v)
models=$(ls "$root"/tb/cells/*.v "$root"/tb/models/*.v)
mkdir -p "$build"

# LINT
# Style warnings are listed but do not fail the run. Those left in the shell are
# scan_in (the chains are stitched later) and input bits that a unit ignores.
# SYNCASYNCNET comes from the clock gate model inside the SRAM wrappers.
if ! verilator --lint-only -Wall -Wno-style --top-module oht_part $part_rtl $models > "$build/lint.log" 2>&1; then
    echo "oht_part: lint failed, see $build/lint.log"
    status=1
fi
verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module oht_part $part_rtl $models 2>&1 | grep '^%Warning' | sed 's/^/style: /'

# ELABORATION
if yosys -q -p "read_verilog -sv $(echo $part_rtl); read_verilog -lib $(echo $models); hierarchy -check -top oht_part; proc" > "$build/yosys.log" 2>&1; then
    echo "oht_part: elaborated"
else
    echo "oht_part: elaboration failed, see $build/yosys.log"
    status=1
fi

run_bench evq_tb "$root/tests/shell/evq_tb.sv" \
    "$rtl/part/oht_evq.v" "$rtl/part/oht_evq_rr.v" "$rtl/part/oht_evq_ffs.v" \
    "$rtl/lib/oht_icg.v" $cells

run_bench ring_tb "$root/tests/shell/ring_tb.sv" \
    "$rtl/part/oht_ring_node.v" "$rtl/part/oht_prov.v" "$rtl/part/oht_prov_rc.v" \
    "$rtl/lib/oht_icg.v" $cells

run_bench part_tb "$root/tests/shell/part_tb.sv" $part_rtl $models

exit $status
