#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_xcheck.sh    Runs the four-state reset check of age_top
# ----------------------------------------------------------------------
# usage: reset_xcheck.sh WORK_DIR CELL_MODEL_DIR SIMULATOR_COMMAND RTL_FILES...
set -o pipefail

work=$1
cell_dir=$2
simulator=$3
shift 3

fail() {
  echo "FAIL xcheck: $1"
  exit 1
}

# inputs
[[ $# -gt 0 ]] || fail "no RTL files"
for file in "$@" tb/models/fakeram_256x128.v tb/reset_xcheck_tb.sv; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# The clock gate wrapper instantiates the kit's gate, so its models are
# read as a library.
cells=()
for file in "$cell_dir"/asap7sc7p5t_*.v; do
  [[ -f $file ]] || fail "no cell models in $cell_dir"
  cells+=(-v "$file")
done

# simulation
log=$work/simulation.log
$simulator "${cells[@]}" "$@" tb/models/fakeram_256x128.v tb/reset_xcheck_tb.sv >"$log" 2>&1
status=$?
grep -E '^(unknown|checked|CHUNK|REGION|STATUS|DUP)' "$log"

# verdict
verdict=$(grep -E '^(PASS|FAIL) xcheck' "$log" | tail -n 1)
if [[ $status -ne 0 || $verdict != "PASS xcheck" ]]; then
  [[ -n $verdict && $verdict != "PASS xcheck" ]] && { echo "$verdict"; exit 1; }
  fail "simulator exit $status, see $log"
fi
echo "$verdict"
