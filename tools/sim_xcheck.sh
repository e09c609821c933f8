#!/bin/bash
# Four-state simulation for the reset check: sim_xcheck.sh OUT_DIR TOP FILE...
# Runs the simulator named by SIM and SIM_OPTIONS (taken from tools.mk when
# they are not in the environment) and leaves its output in OUT_DIR/sim.log.
set -u
out_dir=$1
top=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

if [ -z "${SIM:-}" ]; then
  SIM=$(make -s --no-print-directory -f "$root/tools/tools.mk" -f - print-sim <<< 'print-sim: ; @echo $(SIM)')
  SIM_OPTIONS=$(make -s --no-print-directory -f "$root/tools/tools.mk" -f - print-options <<< 'print-options: ; @echo $(SIM_OPTIONS)')
fi
if ! command -v "$SIM" > /dev/null; then
  echo "sim_xcheck: simulator '$SIM' not found" > "$out_dir/sim.log"
  exit 2
fi

# Absolute paths, because the simulator runs in OUT_DIR
files=()
for file in "$@"; do
  case $file in
    /*) files+=("$file") ;;
    *) files+=("$PWD/$file") ;;
  esac
done

cd "$out_dir"
# shellcheck disable=SC2086
$SIM ${SIM_OPTIONS:-} --top "$top" --seed 1 "${files[@]}" > sim.log 2>&1
