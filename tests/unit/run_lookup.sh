#!/bin/bash
# ============================================================================
# run_lookup.sh : unit simulation of the lookup side
# ============================================================================
#
# Usage: tests/unit/run_lookup.sh [lookup|zero|all] [SEED]
# WRAPPERS may name other wrapper sources in place of rtl/.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
which=${1:-all}
seed=${2:-1}
wrappers=${WRAPPERS:-"$root/rtl/vmw_sram_256x128.sv $root/rtl/vmw_clock_gate.sv"}
models="$root/tb/models/fakeram_256x128.sv $root/tb/models/ICGx2_ASAP7_75t_L.sv"

run() {
  local top=$1
  shift
  echo "== $top, seed $seed"
  THREADS=${THREADS:-3} "$root/tools/sim.sh" --top "$top" --seed "$seed" $models $wrappers "$@"
}

if [ "$which" = lookup ] || [ "$which" = all ]; then
  run tb_lookup "$root/rtl/vmw_pkg.sv" "$root/rtl/vmw_range.sv" "$root/rtl/vmw_front.sv" \
    "$root/rtl/vmw_cache.sv" "$root/rtl/vmw_rsp.sv" "$root/tb/unit/tb_lookup.sv"
fi

if [ "$which" = zero ] || [ "$which" = all ]; then
  run tb_zero "$root/rtl/vmw_pass.sv" "$root/rtl/vmw_zero.sv" "$root/tb/unit/tb_zero.sv"
fi
