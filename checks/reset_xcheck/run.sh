#!/bin/bash
# Reset check: a four-state simulation in which no control output of the
# block is unknown after reset. run.sh [FILE_LIST], by default rtl/files.f.
# Passes only when the simulation ran and printed XCHECK PASS.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
file_list=${1:-rtl/files.f}
out_dir=build/reset_xcheck
rm -rf "$out_dir"
mkdir -p "$out_dir"

# RTL, macro models, the kit's clock-gate cell and the testbench
rtl=$(sed -e 's://.*$::' -e '/^[[:space:]]*[+#-]/d' -e '/^[[:space:]]*$/d' "$file_list")
for file in $rtl; do
  if [ ! -f "$file" ]; then
    echo "reset_xcheck: FAIL, missing $file"
    exit 1
  fi
done
kit_cells=${PLATFORM_DIR:?PLATFORM_DIR is not set: run this check through make}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$kit_cells" ]; then
  echo "reset_xcheck: FAIL, missing $kit_cells"
  exit 1
fi

timeout 600 tools/sim_xcheck.sh "$out_dir" reset_xcheck_tb \
  $rtl sim/macros/*.sv "$kit_cells" checks/reset_xcheck/reset_xcheck_tb.sv
status=$?

grep -m 5 "unknown control" "$out_dir/sim.log"
grep "XCHECK" "$out_dir/sim.log"
if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$out_dir/sim.log" && ! grep -q "XCHECK FAIL" "$out_dir/sim.log"; then
  echo "reset_xcheck: PASS"
  exit 0
fi
grep -v "unknown control" "$out_dir/sim.log" | tail -20
echo "reset_xcheck: FAIL (simulator exit $status, log $out_dir/sim.log)"
exit 1
