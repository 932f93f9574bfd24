#!/usr/bin/env bash
# Whole build and sign-off of every level, base and changed design. The slice's ECO is built
# beside the top, and the base and changed designs are signed off side by side.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
jobs=${SIGNOFF_JOBS:-5}
mkdir -p build
results=build/signoff_steps.csv
echo "step,verdict,seconds" > "$results"

step() {
  local name="$1"
  shift
  echo "signoff: running $name"
  local start=$SECONDS
  if "$@" >"build/signoff_$name.log" 2>&1; then
    echo "signoff: $name passed in $((SECONDS - start)) s"
    echo "$name,passed,$((SECONDS - start))" >> "$results"
  else
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of build/signoff_$name.log:"
    tail -n 20 "build/signoff_$name.log"
    echo "$name,failed,$((SECONDS - start))" >> "$results"
  fi
}

# Build the base slice
step build_slice make gds views DESIGN=pgdir_slice

# The ECO on the routed slice beside the top's build. The sign-off runs wait for both levels'
# views, since the committed port budgets that they compare are written from both levels' SDCs.
step build_slice_eco make eco eco-views &
slice_side=$!
step build_top make top-synth top-gds top-views budgets
wait "$slice_side"

# Each level's sign-off before the top's, whose levels check reads the slice's verdict: the base
# design and the changed one side by side
(
  step build_top_eco make top-eco budgets-eco
  step signoff_slice_eco signoff run signoff/pgdir_slice_eco.toml -j "$jobs" --record
  step signoff_top_eco signoff run signoff/pgdir_top_eco.toml -j "$jobs" --record
) &
eco_side=$!
step signoff_slice signoff run signoff/pgdir_slice.toml -j "$jobs" --record
step signoff_top signoff run signoff/pgdir_top.toml -j "$jobs" --record
wait "$eco_side"

step scan_shift bash scripts/scan_shift.sh
step fourstate sh scripts/check_fourstate.sh
step flat_timing bash scripts/flat_timing.sh --jobs 4
step levels openroad -no_init -exit scripts/check_levels.tcl
step scan_shift_eco bash scripts/scan_shift.sh --slice build/eco/6_final.v \
  --slice-chains build/pgdir_slice/reports/scan_chains.txt --top build/pgdir_top/6_final.v
step flat_timing_eco bash scripts/flat_timing.sh --jobs 4 --slice-netlist build/eco/6_final.v \
  --slice-spef build/eco/6_final.spef --out build/levels/flat_eco

passed=$(grep -c ',passed,' "$results")
failed=$(grep -c ',failed,' "$results")
echo "signoff: summary"
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "signoff: failed steps: $(grep ',failed,' "$results" | cut -d, -f1 | tr '\n' ' ')"
  exit 1
fi
