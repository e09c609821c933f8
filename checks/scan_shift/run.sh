#!/bin/bash
# Scan shift check: run.sh LAYOUT.def CHAIN_LIST [OUT_DIR]
# Passes only when the chain structure is sound and the shift simulation printed SCAN SHIFT PASS.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
def_file=${1:-}
chain_file=${2:-}
out_dir=${3:-build/scan_shift}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

case $out_dir in
  build/?*) ;;
  *) fail "the output folder '$out_dir' must lie below build/" ;;
esac
[ -f "$def_file" ] || fail "no layout DEF '$def_file'"
[ -f "$chain_file" ] || fail "no chain list '$chain_file'"
[ -n "${PNR:-}" ] || fail "PNR is not set"
[ -n "${SIM:-}" ] || fail "SIM is not set"
kit=${PLATFORM_DIR:?PLATFORM_DIR is not set: run this check through make}/verilog/stdcell
[ -d "$kit" ] || fail "no kit cell models in $kit"
rm -rf "$out_dir"
mkdir -p "$out_dir/models"

# Netlist, chain shape and structure
# shellcheck disable=SC2086
SCAN_DEF=$def_file SCAN_CHAINS=$chain_file SCAN_OUT=$out_dir \
  timeout 900 $PNR ${PNR_OPTIONS:-} -log "$out_dir/netlist.log" checks/scan_shift/netlist.tcl > /dev/null 2>&1
structure=$?
grep "^scan_shift\|^  " "$out_dir/netlist.log" | head -12
[ -f "$out_dir/cheget_l1d.v" ] && [ -f "$out_dir/scan_chains.sv" ] || fail "no netlist written (exit $structure, log $out_dir/netlist.log)"

# The kit models are RVT only: the LVT and SLVT cells get renamed run-time copies
models=()
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  models+=("$file")
  for flavour in L SL; do
    copy=$out_dir/models/$(basename "$file" .v)_$flavour.v
    sed -E -e "s/(_ASAP7_75t_)R\b/\1$flavour/g" "$file" > "$copy"
    models+=("$copy")
  done
done
models+=("$kit/empty.v")

# Shift simulation
timeout 1800 tools/sim_xcheck.sh "$out_dir" scan_shift_tb \
  "$out_dir/scan_chains.sv" "$out_dir/cheget_l1d.v" sim/macros/*.sv "${models[@]}" checks/scan_shift/scan_shift_tb.sv
simulation=$?
grep "^chain [0-9]* length\|^SCAN SHIFT" "$out_dir/sim.log"

if [ $structure -eq 0 ] && [ $simulation -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$out_dir/sim.log" \
  && ! grep -q "SCAN SHIFT FAIL" "$out_dir/sim.log"; then
  echo "scan_shift: PASS"
  exit 0
fi
grep -m 5 "error" "$out_dir/sim.log"
echo "scan_shift: FAIL (structure exit $structure, simulator exit $simulation, reports $out_dir/chains.rpt and $out_dir/sim.log)"
exit 1
