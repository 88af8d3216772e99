#!/usr/bin/env bash
# ============================================================================
# lint.sh : RTL lint in gatesyn and Verilator
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=${LINT_DIR:-build/lint}
mkdir -p "$out"
models=(tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
        tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AND2x2_ASAP7_75t_L.sv tb/models/DFFASRHQNx1_ASAP7_75t_L.sv)
failed=0

# Hand-written RTL rules; the kit's macro and cell models are taken as given
ours=()
for model in "${models[@]}"; do
  ours+=(--ours "$model")
done
if gatesyn lint --top ojai_vmw --rules chip "${ours[@]}" "$@" > "$out/gatesyn.log" 2>&1; then
  echo "lint gatesyn: pass"
else
  grep -E "ERROR|Warning" "$out/gatesyn.log" | head -20
  echo "lint gatesyn: FAIL (see $out/gatesyn.log)"
  failed=1
fi

if verilator --lint-only --top-module ojai_vmw "${models[@]}" "$@" > "$out/verilator.log" 2>&1; then
  echo "lint verilator: pass"
else
  grep -E "^%" "$out/verilator.log" | head -20
  echo "lint verilator: FAIL (see $out/verilator.log)"
  failed=1
fi

exit $failed
