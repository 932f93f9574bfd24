#!/usr/bin/env bash
# Whole build and sign-off of every level
set -u
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "signoff: running $name"
  local start=$SECONDS
  if "$@" >"build/signoff_$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of build/signoff_$name.log:"
    tail -n 20 "build/signoff_$name.log"
  fi
}

# Build the base slice, then the top around the slice's views
step build_slice make gds views DESIGN=pgdir_slice
step build_top make top-gds top-views budgets

# Run the sign-off command on the slice first, since the top's levels check reads its verdict
step signoff_slice signoff run signoff/pgdir_slice.toml -j "$jobs"
step signoff_top signoff run signoff/pgdir_top.toml -j "$jobs"

# Run the project's own checks
step scan_shift bash scripts/scan_shift.sh
step fourstate sh scripts/check_fourstate.sh
step flat_timing bash scripts/flat_timing.sh --jobs 4
step levels openroad -no_init -exit scripts/check_levels.tcl

# The late change: the ECO on the routed slice, its views, and the top with the changed slice
step build_eco make eco eco-views top-eco budgets-eco
step signoff_slice_eco signoff run signoff/pgdir_slice_eco.toml -j "$jobs"
step signoff_top_eco signoff run signoff/pgdir_top_eco.toml -j "$jobs"
step scan_shift_eco bash scripts/scan_shift.sh --slice build/eco/6_final.v \
  --slice-chains build/pgdir_slice/reports/scan_chains.txt --top build/pgdir_top/6_final.v
step flat_timing_eco bash scripts/flat_timing.sh --jobs 4 --slice-netlist build/eco/6_final.v \
  --slice-spef build/eco/6_final.spef --out build/levels/flat_eco

echo "signoff: summary"
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "signoff: failed steps:$failures"
  exit 1
fi
