#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh : scan shift simulation of a stitched gate netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Netlist: first argument, else SCAN_NETLIST, else the last stitched one
netlist=${1:-${SCAN_NETLIST:-}}
if [ -z "$netlist" ]; then
  for candidate in build/final/ojai_vmw.v build/route/route.v build/groute/groute.v build/cts/cts.v build/place/place.v; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
fi
build=${SCAN_DIR:-build/scan_sim}
threads=${THREADS:-2}
seed=${SEED:-1}
chains=${SCAN_CHAINS:-16}
mkdir -p "$build"

if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "scan_sim: no netlist $netlist"
  echo "scan_sim: 0 passed, 1 failed"
  exit 1
fi

# Cell models from Liberty, every threshold flavour; the function does not
# change with the corner.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
  for lib in INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
             AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib;"
  done
done
if ! yosys -q -p "$reads write_verilog -noattr $build/cells.v" > "$build/models.log" 2>&1; then
  cat "$build/models.log"
  echo "scan_sim: 0 passed, 1 failed (cell models)"
  exit 1
fi

# A test case edits a copy of the netlist.
if [ -n "${SCAN_CASE:-}" ]; then
  python3 "$SCAN_CASE" "$netlist" "$build/case.v" || exit 1
  netlist=$build/case.v
fi

# Chains traced from the netlist itself
if ! python3 scripts/scan_chains.py "$netlist" --chains "$chains" --seed "$seed" \
     --models "$build/cells.v" --gate-models "$build/clock_gates.v" \
     --report "$build/chains.txt" --testbench "$build/scan_tb.sv"; then
  echo "scan_sim: 0 passed, 1 failed (tracing)"
  exit 1
fi

# Taps, filler and decap cells have no function: empty modules stand in
grep -o -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" | sort -u |
  awk '{ print "module " $1 " ();\nendmodule" }' > "$build/physical_cells.v"

{
  echo "$build/cells.v"
  echo "$build/clock_gates.v"
  echo "$build/physical_cells.v"
  ls tb/models/fakeram*.sv
  echo "$netlist"
  echo "$build/scan_tb.sv"
} > "$build/scan_sim.f"

log="$build/scan_sim.log"
THREADS=$threads tools/sim.sh --files "$build/scan_sim.f" --top scan_tb --no-specify --seed "$seed" > "$log" 2>&1
status=$?
grep -E "scan_tb|rror" "$log" | head -30

if [ "$status" -eq 0 ] && grep -q "^scan_tb: PASS" "$log"; then
  echo "scan_sim: 1 passed, 0 failed"
  exit 0
fi
echo "scan_sim: 0 passed, 1 failed (exit $status, see $log)"
exit 1
