#!/usr/bin/env bash
# ============================================================================
# run_axi.sh : map-memory port testbench in two simulators
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit_axi}
seeds=${SEEDS:-"1 2 3"}
threads=${THREADS:-2}
plusargs=${PLUSARGS:-}
mkdir -p "$build"

# Sources
cat > "$build/vmw_axi_tb.f" <<LIST
rtl/vmw_sync.sv
rtl/vmw_reset_sync.sv
rtl/vmw_clock_gate.sv
rtl/vmw_async_fifo.sv
rtl/vmw_axi.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/AND2x2_ASAP7_75t_L.sv
tb/models/DFFASRHQNx1_ASAP7_75t_L.sv
tb/unit/vmw_axi_tb.sv
LIST

passed=0
failed=0

# Lint: every unit with the macro and clock gate models, then the testbench
models="tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AND2x2_ASAP7_75t_L.sv tb/models/DFFASRHQNx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
        tb/models/fakeram7_128x64.sv"
units="rtl/vmw_sync.sv rtl/vmw_reset_sync.sv rtl/vmw_clock_gate.sv rtl/vmw_async_fifo.sv rtl/vmw_axi.sv
       rtl/vmw_sram_256x128.sv rtl/vmw_sram_256x64.sv rtl/vmw_sram_128x64.sv"
: > "$build/lint.log"
lint_ok=1
for top in vmw_axi vmw_reset_sync vmw_sram_256x128 vmw_sram_256x64 vmw_sram_128x64; do
  verilator --lint-only -Wall --top-module "$top" $units $models >> "$build/lint.log" 2>&1 || lint_ok=0
done

# The testbench writes its state with blocking assignments, starts it at
# declaration, waits on variable delays, and forces synchronizer flops.
verilator --lint-only -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-SYNCASYNCNET --timing \
  --timescale 1ps/1fs --top-module vmw_axi_tb -f "$build/vmw_axi_tb.f" >> "$build/lint.log" 2>&1 || lint_ok=0

if [ "$lint_ok" -eq 1 ]; then
  echo "lint: pass"
  passed=$((passed + 1))
else
  echo "lint: FAIL (see $build/lint.log)"
  failed=$((failed + 1))
fi

# Four-state simulator
for seed in $seeds; do
  log="$build/sim_$seed.log"
  if THREADS=$threads tools/sim.sh --files "$build/vmw_axi_tb.f" --top vmw_axi_tb --timescale 1ps/1fs \
       --seed "$seed" $plusargs > "$log" 2>&1 && grep -q "vmw_axi_tb: PASS" "$log"; then
    echo "sim seed $seed: pass"
    passed=$((passed + 1))
  else
    echo "sim seed $seed: FAIL (see $log)"
    failed=$((failed + 1))
  fi
done

# Verilator
obj="$build/verilator"
if verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -j "$threads" \
     --top-module vmw_axi_tb -Mdir "$obj" -f "$build/vmw_axi_tb.f" > "$build/verilator_build.log" 2>&1; then
  for seed in $seeds; do
    log="$build/verilator_$seed.log"
    if "$obj/Vvmw_axi_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 $plusargs > "$log" 2>&1 &&
       grep -q "vmw_axi_tb: PASS" "$log"; then
      echo "verilator seed $seed: pass"
      passed=$((passed + 1))
    else
      echo "verilator seed $seed: FAIL (see $log)"
      failed=$((failed + 1))
    fi
  done
else
  echo "verilator build: FAIL (see $build/verilator_build.log)"
  failed=$((failed + 1))
fi

echo "vmw_axi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
