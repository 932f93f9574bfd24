#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "ci: running $name"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
    return 1
  fi
}

# Steps of the changed design, counted as failed when its RTL could not be patched
eco_step() {
  if [ "$eco_ready" = 1 ]; then
    step "$@"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "ci: $1 FAILED, not run because eco_rtl failed"
  fi
}

# Reference model self-test
step reference_model python3 -m unittest model/test_pgdir_ref.py

# Sign-off command: lock, design and bench at both levels
step signoff_top_function signoff run signoff/pgdir_top.toml --only lock,design,bench --out build/ci/signoff_top
step signoff_slice_function signoff run signoff/pgdir_slice.toml --only lock,design,bench --out build/ci/signoff_slice

# Patch the changed design's RTL into build/eco/rtl
# The copy is forced on every run, because a patch that failed leaves a copy that make would
# otherwise take as up to date.
eco_ready=0
step eco_rtl make -B eco-rtl && eco_ready=1

# Lock, design and bench of the changed design at both levels
eco_step signoff_top_eco_function signoff run signoff/pgdir_top_eco.toml --only lock,design,bench --out build/ci/signoff_top_eco
eco_step signoff_slice_eco_function signoff run signoff/pgdir_slice_eco.toml --only lock,design,bench --out build/ci/signoff_slice_eco

# Coverage of lines and branches at both levels, of the base and the changed design
step coverage_top signoff run signoff/pgdir_top.toml --only coverage --out build/ci/coverage_top
step coverage_slice signoff run signoff/pgdir_slice.toml --only coverage --out build/ci/coverage_slice
eco_step coverage_top_eco signoff run signoff/pgdir_top_eco.toml --only coverage --out build/ci/coverage_top_eco
eco_step coverage_slice_eco signoff run signoff/pgdir_slice_eco.toml --only coverage --out build/ci/coverage_slice_eco

# Four-state reset check with Icarus
step fourstate sh scripts/check_fourstate.sh

# Unit benches with stand-in slices, each seen to catch its mutant
step unit_bench bash scripts/unit_bench.sh --out build/ci/unit_bench --mutant build/ci/unit_bench/mutants

# Slice flow through global placement, with its design, floorplan and early sign-off checks
step slice_flow make ci-slice DESIGN=pgdir_slice

# Early sign-off of the top on its synthesized netlist, with the slices' committed views
step top_early make ci-top DESIGN=pgdir_top

# Mutants at both levels, of the base and the changed design
if [ "${CI_MUTANTS:-1}" = 1 ]; then
  step mutants_top signoff run signoff/pgdir_top.toml --only mutants --out build/ci/mutants_top
  step mutants_slice signoff run signoff/pgdir_slice.toml --only mutants --out build/ci/mutants_slice
  eco_step mutants_top_eco signoff run signoff/pgdir_top_eco.toml --only mutants --out build/ci/mutants_top_eco
  eco_step mutants_slice_eco signoff run signoff/pgdir_slice_eco.toml --only mutants --out build/ci/mutants_slice_eco
fi

echo "ci: summary"
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:$failures"
  exit 1
fi
