#!/bin/bash
# Testbench runs in the four-state simulator, all from one compile:
# sim_bench.sh [-j JOBS] [-I DIR] [-timescale U/P] [-untimed] [+ARG]... OUT_DIR TOP[,TOP] RUN_LIST FILE...
# RUN_LIST holds one run a line, its name and then its plusargs. Each run
# leaves OUT_DIR/run.NAME.log, OUT_DIR/run.NAME.exit with the simulator's exit
# code for the run (or the reason that it has none), and OUT_DIR/run.NAME.error
# with the first error message, if any.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

# Options
jobs=1
options=()
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    -I) options+=("-I$(absolute "$2")"); shift 2 ;;
    -timescale) options+=(--timescale "$2"); shift 2 ;;
    -untimed) options+=(-nospecify); shift ;;
    +*) plusargs+=("$1"); shift ;;
    *) break ;;
  esac
done
if [ $# -lt 4 ]; then
  echo "usage: sim_bench.sh [-j JOBS] [-I DIR] [-timescale U/P] [-untimed] [+ARG]... OUT_DIR TOP[,TOP] RUN_LIST FILE..." >&2
  exit 2
fi
out_dir=$(absolute "$1")
tops=$2
run_list=$(absolute "$3")
shift 3

if [ -z "${SIM:-}" ]; then
  SIM=$(make -s --no-print-directory -f "$root/tools/tools.mk" -f - print-sim <<< 'print-sim: ; @echo $(SIM)')
fi
mkdir -p "$out_dir"
if ! command -v "$SIM" > /dev/null; then
  echo "sim_bench: simulator '$SIM' not found" | tee "$out_dir/sim.log" >&2
  exit 2
fi
if [ ! -s "$run_list" ]; then
  echo "sim_bench: no runs in '$run_list'" | tee "$out_dir/sim.log" >&2
  exit 2
fi

files=()
for file in "$@"; do
  files+=("$(absolute "$file")")
done
for top in ${tops//,/ }; do
  options+=(--top "$top")
done

# One row of the batch for each run, in the order of the list
names=()
: > "$out_dir/lanes.txt"
while read -r name arguments; do
  [ -n "$name" ] || continue
  names+=("$name")
  rm -f "$out_dir/run.$name".*
  echo "$arguments" >> "$out_dir/lanes.txt"
done < "$run_list"

# A row that hangs is stopped after an hour. The testbench's own watchdogs
# normally end a run much sooner.
rm -rf "$out_dir/batch"
cd "$out_dir"
timeout 7200 "$SIM" batch --plain --lanes lanes.txt --out batch -j "$jobs" --threads 1 --build-threads "$jobs" \
  --timeout 3600 --compile-timeout 1800 --seed 1 "${options[@]}" "${files[@]}" "${plusargs[@]}" > sim.log 2>&1
status=$?
grep -m 1 " compiles, " sim.log

# Logs, exit codes and the first error message, by run name
missing=0
for row in "${!names[@]}"; do
  name=${names[$row]}
  if [ ! -d "batch/rows/$row" ]; then
    missing=1
    continue
  fi
  cat "batch/rows/$row/stdout" "batch/rows/$row/stderr" > "run.$name.log" 2> /dev/null
  grep -m 1 -e ': error' -e '^ERROR' -e '^FATAL' "run.$name.log" > "run.$name.error"
  record=$(awk -v row="$row" '$1 == row { $1 = ""; print }' batch/records.txt 2> /dev/null)
  case $record in
    *"EXIT status="*) echo "${record##*status=}" > "run.$name.exit" ;;
    *timeout*) echo "stopped at the time limit" | tee "run.$name.error" > "run.$name.exit" ;;
    "") echo "no record" > "run.$name.exit"; missing=1 ;;
    *) echo "no exit code:${record}" > "run.$name.exit" ;;
  esac
done
if [ $missing -ne 0 ]; then
  echo "sim_bench: runs without a result (simulator exit $status, log $out_dir/sim.log)" >&2
  exit 2
fi
exit 0
