#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : runs the top-level testbench in poppy and Verilator
# ============================================================================
#
# tests/run_bench.sh [poppy|verilator|both] [RUN ...]
#   RUN is one plusargs entry, for example "+test=alloc" or "+test=stress +seed=2";
#   with none given, every run of the sign-off list is taken.
# Environment: BENCH_BUILD (build folder, default build/bench), PERIOD_NS (clk_core
# period, default 0.9259), THREADS (build threads, default 3), CONTEXTS (walk
# contexts of the block, default 32), PROFILE (1 binds tb/profile/vmw_walk_profile.sv
# into the block, which prints where the walks spend their cycles).

set -u
cd "$(dirname "$0")/.."

tool=${1:-both}
shift || true

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload +seed=1 +contexts=32"
    "+test=hits"
    "+test=misses +contexts=32"
    "+test=range"
    "+test=order"
    "+test=alloc"
    "+test=config"
    "+test=errors"
    "+test=reset"
    "+test=stress +seed=2"
    "+test=restart"
  )
fi

build=${BENCH_BUILD:-build/bench}
period=${PERIOD_NS:-0.9259}
threads=${THREADS:-3}
contexts=${CONTEXTS:-32}
mkdir -p "$build/logs"

# The bench may not override the design's parameters, so another CONTEXTS
# takes a copy of the top file with that default, in the build folder.
top_file=rtl/ojai_vmw.sv
if [ "$contexts" != 32 ]; then
  top_file="$build/ojai_vmw.sv"
  sed "s/parameter int CONTEXTS = 32\b/parameter int CONTEXTS = $contexts/" rtl/ojai_vmw.sv > "$top_file"
  if ! grep -q "parameter int CONTEXTS = $contexts\b" "$top_file"; then
    echo "no CONTEXTS default of 32 in rtl/ojai_vmw.sv to set to $contexts"
    exit 1
  fi
fi

# file list: package first, then the RTL, the macro models and the bench
files="$build/files.f"
{
  echo rtl/vmw_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/vmw_pkg.sv$' | grep -v '^rtl/ojai_vmw.sv$'
  echo "$top_file"
  if [ "${PROFILE:-0}" = 1 ]; then
    echo tb/profile/vmw_walk_profile.sv
  fi
  ls tb/models/*.sv
  echo tb/vmw_ref_pkg.sv
  echo tb/vmw_axi_mem.sv
  echo tb/ojai_vmw_tb.sv
} > "$files"

name_of() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

# a run passes when its last line is BENCH PASS and no failure was printed
judge() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|CHECK FAILED\|%Error\|Assertion failed' "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

status=0

if [ "$tool" = verilator ] || [ "$tool" = both ]; then
  echo "building the bench in Verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       -f "$files" --top-module ojai_vmw_tb -Mdir "$build/verilator" -o sim -j "$threads" \
       > "$build/logs/verilator_build.log" 2>&1; then
    echo "Verilator build failed: $build/logs/verilator_build.log"
    exit 1
  fi
  total=0
  for run in "${runs[@]}"; do
    log="$build/logs/verilator_$(name_of "$run").log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/verilator/sim" $run +period_ns="$period" > "$log" 2>&1
    end=$(date +%s.%N)
    secs=$(echo "$end - $start" | bc)
    total=$(echo "$total + $secs" | bc)
    verdict=$(judge "$log")
    [ "$verdict" = PASS ] || status=1
    printf 'verilator  %-26s %s  %6.2f s  %s\n' "$(name_of "$run")" "$verdict" "$secs" "$log"
  done
  printf 'verilator  all runs %.2f s\n' "$total"
fi

if [ "$tool" = poppy ] || [ "$tool" = both ]; then
  for run in "${runs[@]}"; do
    log="$build/logs/poppy_$(name_of "$run").log"
    # shellcheck disable=SC2086
    poppy sim -f "$files" --top ojai_vmw_tb --seed 1 --build-threads "$threads" $run \
      +period_ns="$period" > "$log" 2>&1
    verdict=$(judge "$log")
    [ "$verdict" = PASS ] || status=1
    printf 'poppy      %-26s %s  %s\n' "$(name_of "$run")" "$verdict" "$log"
  done
fi

exit $status
