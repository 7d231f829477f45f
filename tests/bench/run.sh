#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
limit=${BENCH_SECONDS:-40}
period=1.111
runs=(idle partial workload multislot msi trace defects ecc events core_reset port_resets mbist)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

cd "$root"
mkdir -p "$build"

# BUILD
sources=(tb/models/*.v tb/cells/*.v rtl/lib/*.v rtl/sram/*.v rtl/part/*.v rtl/top/*.v
         tb/oht_model.sv tb/oht_tb_ahb.sv tb/oht_tb_jtag.sv tb/oht_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source: $file"
    exit 1
  fi
done
# Split output lets three compilers share the flattened top.
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --output-split 4000 --output-split-cfuncs 4000 \
     --top-module oht_tb -Mdir "$build/obj" -o oht_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

# RUNS
failed=0
total=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s%N)
  timeout 300 "$build/obj/oht_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + elapsed ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$(( failed + 1 ))
  fi
  cycles=$(grep -m1 '^FIGURE cycles' "$log" | awk '{print $3}')
  printf '%-12s %s %6d ms %8s cycles\n' "$run" "$verdict" "$elapsed" "${cycles:--}"
  if [ $verdict = FAIL ]; then
    grep -m 10 ' ERROR ' "$log"
    tail -n 3 "$log"
  fi
done
grep -h '^FIGURE slot_words_per_kcycle' "$build"/workload.log 2>/dev/null

printf 'total %d ms for %d runs, limit %d s\n' "$total" "${#runs[@]}" "$limit"
if [ $total -gt $(( limit * 1000 )) ]; then
  echo "runs took longer than $limit s together"
  failed=$(( failed + 1 ))
fi
if [ $failed -gt 0 ]; then
  echo "$failed bench failures"
  exit 1
fi
echo "bench passed"
