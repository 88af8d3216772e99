#!/usr/bin/env bash
# ============================================================================
# reset_start.sh : the reset run from random start states in poppy
# ============================================================================
#
# scripts/reset_start.sh OUT_DIR
#   Runs the bench's reset run (each reset in traffic, the resets at their
#   minimum length alone and together, at varied offsets against the other
#   clock) with the design's state drawn at random (four draws), all zeros and
#   all ones at the start, by poppy's --two-state. Each run must end in BENCH
#   PASS. Then each bad case under tests/cases/reset_start (a sed script on the
#   RTL file that its '# target:' line names) must fail at least one start.
set -u
cd "$(dirname "$0")/.."

out=$1
rm -rf "$out"
mkdir -p "$out"
starts=(random:1 random:2 random:3 random:4 0 1)

# file list as the bench has it, with RTL from the folder given
file_list() {
  local rtl=$1
  echo "$rtl/vmw_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/vmw_pkg.sv$'
  ls tb/models/*.sv
  echo tb/vmw_ref_pkg.sv
  echo tb/vmw_axi_mem.sv
  echo tb/ojai_vmw_tb.sv
}

# run_starts RTL_DIR LOG_PREFIX: prints one line a start; returns the failures
run_starts() {
  local rtl=$1 prefix=$2 failures=0
  file_list "$rtl" > "$prefix.f"
  for start in "${starts[@]}"; do
    local log="${prefix}_${start/:/}.log"
    timeout 1200 poppy sim -f "$prefix.f" --top ojai_vmw_tb --seed 1 --build-threads "${THREADS:-4}" \
      --two-state="$start" --two-state-module ojai_vmw +test=reset +period_ns=0.9259 > "$log" 2>&1
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|CHECK FAILED\|Assertion failed' "$log"; then
      echo "PASS $start $log"
    else
      echo "FAIL $start $log"
      failures=$((failures + 1))
    fi
  done
  return $failures
}

status=0
echo "design from rtl/"
if ! run_starts rtl "$out/rtl"; then
  status=1
fi

cases=0
for case in tests/cases/reset_start/*.sed; do
  target=$(sed -n 's/^# target: //p' "$case")
  name=$(basename "$case" .sed)
  mkdir -p "$out/$name/rtl"
  cp rtl/*.sv "$out/$name/rtl/"
  sed -f "$case" "rtl/$target" > "$out/$name/rtl/$target"
  if cmp -s "rtl/$target" "$out/$name/rtl/$target"; then
    echo "FAIL $name: the case changes nothing in rtl/$target"
    status=1
    continue
  fi
  cases=$((cases + 1))
  echo "bad case $name"
  if run_starts "$out/$name/rtl" "$out/$name/run"; then
    echo "FAIL $name: every start passed on a bad design"
    status=1
  else
    echo "ok   $name: a start failed, as it must"
  fi
done
[ $cases -gt 0 ] || { echo "FAIL: no bad case ran"; status=1; }
exit $status
