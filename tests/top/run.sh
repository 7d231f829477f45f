#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/top
build=${TOP_BUILD_DIR:-$root/build/top}
threads=${TOP_THREADS:-2}
mkdir -p "$build"

lib="$root/rtl/lib/oht_areg.v $root/rtl/lib/oht_sync2.v $root/rtl/lib/oht_rst_sync.v $root/tb/cells/DFFASRHQNx1_ASAP7_75t_R.v $root/tb/cells/INVx1_ASAP7_75t_R.v $root/tb/cells/AO22x1_ASAP7_75t_R.v"
top_units="$root/rtl/top/oht_ahb_slave.v $root/rtl/top/oht_ahb_cdc.v $root/rtl/top/oht_ring_master.v $root/rtl/top/oht_evt_merge.v $root/rtl/top/oht_top_event_buffer.v $root/rtl/top/oht_tap.v"

# The partition comes from rtl/part, or from PART_FILES while it is not written yet.
part_files=${PART_FILES:-}
if [ -z "$part_files" ] && [ -f "$root/rtl/part/oht_part.v" ]; then
    part_files="$(ls "$root"/rtl/part/*.v "$root"/rtl/sram/*.v "$root"/tb/models/*.v "$root"/rtl/lib/oht_icg.v "$root"/tb/cells/ICGx1_ASAP7_75t_R.v | tr '\n' ' ')"
fi

failed=0
report() {
    printf '%-10s %s\n' "$1" "$2"
    if [ "$2" != PASS ]; then
        failed=1
    fi
}

# LINT
lint_log=$build/lint.log
if verilator --lint-only -Wall "$here/lint.vlt" --top-module oht_ahb_slave $lib $top_units > "$lint_log" 2>&1 \
    && verilator --lint-only -Wall "$here/lint.vlt" --top-module oht_ahb_cdc $lib $top_units >> "$lint_log" 2>&1 \
    && verilator --lint-only -Wall "$here/lint.vlt" --top-module oht_ring_master $lib $top_units >> "$lint_log" 2>&1 \
    && verilator --lint-only -Wall "$here/lint.vlt" --top-module oht_evt_merge $lib $top_units >> "$lint_log" 2>&1 \
    && verilator --lint-only -Wall "$here/lint.vlt" --top-module oht_tap $lib $top_units >> "$lint_log" 2>&1; then
    report lint PASS
else
    report lint "FAIL (see $lint_log)"
fi

# BENCHES
run_bench() {
    local label=$1
    local top=$2
    shift 2
    local dir=$build/$label
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -I"$here" \
            --top-module "$top" --Mdir "$dir/obj" -o "$top" "$@" > "$dir/build.log" 2>&1; then
        report "$label" "FAIL (build, see $dir/build.log)"
        return
    fi
    if ! timeout 600 "$dir/obj/$top" > "$dir/run.log" 2>&1; then
        report "$label" "FAIL (see $dir/run.log)"
        return
    fi
    if ! grep -q "^$top PASS" "$dir/run.log"; then
        report "$label" "FAIL (no pass line, see $dir/run.log)"
        return
    fi
    report "$label" PASS
}

# The second run of tb_ahb takes the synchronizer model that may add a cycle.
jitter_lib=$(echo "$lib" | sed "s#$root/rtl/lib/oht_sync2.v#$here/tb_sync2_jitter.sv#")
run_bench tb_ahb tb_ahb "$here/tb_ahb.sv" "$here/tb_ring_node.sv" $lib $top_units
run_bench tb_ahb_jitter tb_ahb "$here/tb_ahb.sv" "$here/tb_ring_node.sv" $jitter_lib $top_units
run_bench tb_tap tb_tap "$here/tb_tap.sv" $lib $top_units
run_bench tb_evt tb_evt "$here/tb_evt.sv" $lib $top_units

if [ -n "$part_files" ]; then
    if verilator --lint-only -Wall "$here/lint.vlt" -Wno-fatal --top-module oht_top $lib $top_units "$root/rtl/top/oht_top.v" $part_files > "$build/lint_top.log" 2>&1 \
        && ! grep -q "rtl/top/.*%Warning\|%Warning.*rtl/top/\|%Error" "$build/lint_top.log"; then
        report lint_top PASS
    else
        report lint_top "FAIL (see $build/lint_top.log)"
    fi
    run_bench tb_top tb_top "$here/tb_top.sv" $lib $top_units "$root/rtl/top/oht_top.v" $part_files

    # ELABORATION
    # The cell models and the macros' Liberty views enter as black boxes, as
    # synthesis sees them. The macro models read plusargs, which the
    # elaborator does not parse.
    rtl_files=$(for file in $part_files; do case $file in */tb/*) ;; *) printf '%s ' "$file";; esac; done)
    cell_files=$(ls "$root"/tb/cells/*.v | tr '\n' ' ')
    macro_views=$(for macro in fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128; do printf '%s ' "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/$macro.lib"; done)
    if yosys -q -l "$build/elaborate.log" -p "read_verilog -sv $root/rtl/lib/oht_areg.v $root/rtl/lib/oht_sync2.v $root/rtl/lib/oht_rst_sync.v $top_units $root/rtl/top/oht_top.v $rtl_files; read_verilog -lib $cell_files; read_liberty -lib $macro_views; hierarchy -check -top oht_top; proc" > /dev/null 2>&1; then
        report elaborate PASS
    else
        report elaborate "FAIL (see $build/elaborate.log)"
    fi
else
    report tb_top "FAIL (no oht_part in rtl/part and PART_FILES is empty)"
fi

exit $failed
