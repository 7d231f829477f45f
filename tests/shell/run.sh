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

run_bench evq_tb "$root/tests/shell/evq_tb.sv" \
    "$rtl/part/oht_evq.v" "$rtl/part/oht_evq_rr.v" "$rtl/part/oht_evq_ffs.v" \
    "$rtl/lib/oht_icg.v" $cells

run_bench ring_tb "$root/tests/shell/ring_tb.sv" \
    "$rtl/part/oht_ring_node.v" "$rtl/part/oht_prov.v" "$rtl/part/oht_prov_rc.v" \
    "$rtl/lib/oht_icg.v" $cells

exit $status
