#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : equivalence of the flow's last netlist with the RTL
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
top=ojai_vmw
threads=${THREADS:-2}
budget=${EQUIV_BUDGET_S:-1800}
contexts=${CONTEXTS:-32}
rtl=${RTL_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}

# Netlist: the argument, else that of the last stage reached
netlist=${1:-}
if [ -z "$netlist" ]; then
  for candidate in final/$top.v eco/eco.v route/route.v groute/groute.v cts/cts.v place/place.v synth/$top.v; do
    if [ -f "$build/$candidate" ]; then
      netlist=$build/$candidate
      break
    fi
  done
fi
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "eqcheck: no netlist in $build"
  exit 1
fi
netlist=$(realpath "$netlist")

# A netlist from older RTL can only fail, and slowly: stop at once instead.
record=$build/synth/inputs.sha256
if [ -f "$record" ]; then
  for file in $rtl; do
    if ! grep -q "^$(sha256sum "$file" | cut -d' ' -f1)  $file\$" "$record"; then
      echo "eqcheck: FAIL, $file has changed since synthesis (run make synth)"
      exit 1
    fi
  done
fi

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its files one folder below.
mkdir -p "$build"
base=$(realpath "$build")
work=equiv
rm -rf "${base:?}/$work"
mkdir -p "$base/$work"
hints=$(realpath --relative-to="$base" "$(dirname "$netlist")/../synth/stages" 2>/dev/null)
if [ ! -f "$base/$hints/hints.lec" ]; then
  hints=synth/stages
fi
if [ ! -f "$base/$hints/hints.lec" ]; then
  echo "eqcheck: no synthesis stages in $base/$hints"
  exit 1
fi

# Kit libraries at the slow corner; the function is the same at each
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_128x64; do
  libs+=("$lib_dir/$macro.lib")
done

# Reference from the RTL, without the scan outputs
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
# shellcheck disable=SC2086
if ! gatesyn ref --top "$top" -G CONTEXTS="$contexts" "${lib_options[@]}" --remove-port scan_out \
     --findings "$base/$work/ref.findings" -o "$base/$work/ref.v" $rtl > "$base/$work/ref.log" 2>&1; then
  cat "$base/$work/ref.log"
  echo "eqcheck: FAIL, no reference"
  exit 1
fi

# Netlist copy without the scan outputs
if ! python3 tools/drop_port.py "$netlist" "$base/$work/netlist.v" --top "$top" --port scan_out; then
  echo "eqcheck: FAIL, netlist not read"
  exit 1
fi

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@WORK@|$work|g" -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/eqcheck.yaml > "$base/$work/job.yaml"

echo "eqcheck: $netlist against the RTL"
(cd "$base" && eqcheck --config "$work/job.yaml" > "$work/eqcheck.out" 2>&1)
status=$?
grep "Verdict" "$base/$work/eqcheck.out" | sed 's/^.*\] //'

# Only exit 0 is a proof: 2 is no answer, which can hide a real difference.
if [ "$status" -eq 0 ]; then
  echo "eqcheck: PASS"
  exit 0
fi
echo "eqcheck: FAIL, exit $status (see $base/$work/eqcheck.out)"
exit 1
