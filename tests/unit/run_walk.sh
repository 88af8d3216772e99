#!/bin/bash
# ============================================================================
# run_walk.sh : walk engine unit test in two simulators
# ============================================================================
#
# Usage: tests/unit/run_walk.sh [BUILD_DIR] [SEEDS...]
# CONTEXTS sets the number of walk contexts (default 32). The wrappers are
# taken from rtl/ unless WRAPPER_DIR names another folder that holds them.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit_walk}
shift || true
seeds=${*:-1 2 3}
wrappers=${WRAPPER_DIR:-$root/rtl}
threads=${THREADS:-3}
contexts=${CONTEXTS:-32}

mkdir -p "$build"
cat > "$build/files.f" <<LIST
$root/rtl/vmw_pkg.sv
$wrappers/vmw_sram_128x64.sv
$wrappers/vmw_sram_256x64.sv
$wrappers/vmw_clock_gate.sv
$root/tb/models/fakeram7_128x64.sv
$root/tb/models/fakeram_256x64.sv
$root/tb/models/ICGx2_ASAP7_75t_L.sv
$root/rtl/vmw_match.sv
$root/rtl/vmw_alloc.sv
$root/rtl/vmw_walk.sv
$root/tb/unit/vmw_walk_tb.sv
LIST

passed=0
failed=0

# Verilator
(cd "$build" && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --top-module vmw_walk_tb -GCONTEXTS="$contexts" -f files.f -o walk_tb > verilate.log 2>&1)
for seed in $seeds; do
  if "$build/obj_dir/walk_tb" +seed="$seed" > "$build/verilator_$seed.log" 2>&1 \
     && grep -q "^1 passed, 0 failed" "$build/verilator_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "verilator seed $seed failed: $build/verilator_$seed.log"
  fi
done

# Four-state simulator
for seed in $seeds; do
  if (cd "$build" && THREADS=$threads "$root/tools/sim.sh" --files files.f --top vmw_walk_tb \
        --parameter CONTEXTS="$contexts" --seed "$seed" +seed="$seed" > "sim_$seed.log" 2>&1) \
     && grep -q "^1 passed, 0 failed" "$build/sim_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "sim seed $seed failed: $build/sim_$seed.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
