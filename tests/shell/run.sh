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
# The simulation models of the cells and macros are not linted.
printf '`verilator_config\nlint_off -file "%s/tb/*"\n' "$root" > "$build/models.vlt"
if ! verilator --lint-only -Wall -Wno-style --top-module oht_part "$build/models.vlt" $part_rtl $models > "$build/lint.log" 2>&1; then
    echo "oht_part: lint failed, see $build/lint.log"
    status=1
fi
verilator --lint-only -Wall --top-module oht_part "$build/models.vlt" $part_rtl $models 2>&1 | grep '^%Warning' | sed 's/^/style: /'

# ELABORATION
# The macros and kit cells are black boxes from the kit's own timing views.
views=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty="$views/fakeregfile_64x64.lib $views/fakeregfile_128x64.lib $views/fakeram_256x128.lib $views/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
if yosys -q -p "read_liberty -lib $liberty; read_verilog -sv $(echo $part_rtl); hierarchy -check -top oht_part; proc" > "$build/yosys.log" 2>&1; then
    echo "oht_part: elaborated"
else
    echo "oht_part: elaboration failed, see $build/yosys.log"
    status=1
fi

run_bench evq_tb "$root/tests/shell/evq_tb.sv" \
    "$rtl/part/oht_evq.v" "$rtl/part/oht_evq_rr.v" "$rtl/part/oht_evq_prefix.v" \
    "$rtl/lib/oht_icg.v" $cells

run_bench ring_tb "$root/tests/shell/ring_tb.sv" \
    "$rtl/part/oht_ring_node.v" "$rtl/part/oht_prov.v" "$rtl/part/oht_prov_rc.v" \
    "$rtl/lib/oht_icg.v" $cells

run_bench part_tb "$root/tests/shell/part_tb.sv" $part_rtl $models

exit $status
