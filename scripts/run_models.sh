#!/bin/bash
# Murphi protocol models
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/murphi
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
mkdir -p "$work"

if ! command -v rumur > /dev/null; then
  echo "run_models: rumur is missing (apt-get install -y rumur)" >&2
  exit 1
fi

# Each run: its name, the model file, and constants that set its size or case
runs=(
  "pgdir_messages pgdir_messages"
  "pgdir_pipeline pgdir_pipeline"
  "pgdir_pipeline_two_slices pgdir_pipeline SLICE_COUNT=2 SET_COUNT=1"
  "pgdir_pipeline_one_credit pgdir_pipeline SLICE_CREDITS=1"
  "pgdir_pipeline_one_entry pgdir_pipeline ENTRY_COUNT=1"
  "pgdir_pipeline_two_snoops pgdir_pipeline SNOOP_COUNT=2"
  "pgdir_ring_reset pgdir_ring_reset"
  "pgdir_ring_reset_shift pgdir_ring_reset CLK_EDGES_MIN=0 CLK_EDGES_MAX=2 RING_EDGES_MAX=2"
  "pgdir_ring_reset_done_wait pgdir_ring_reset DONE_STEP=0"
  "pgdir_ring_reset_clear_wait pgdir_ring_reset CLEAR_HOLD=0 CLK_EDGES_MIN=0 CLK_EDGES_MAX=2 RING_EDGES_MAX=2"
)

# Runs that must break a property, to show that the model tells a known fault
declare -A must_fail=(
  [pgdir_ring_reset_done_wait]='invariant "no reader takes a frame that nobody sent" failed'
  [pgdir_ring_reset_clear_wait]='invariant "both sides run once both resets have ended" failed'
)

# Print the broken property and the power-up state of its trace
show_error() {
  grep -A 4 'error trace for' "$log" | grep -v -e 'error trace for' -e '^\s*$' |
    sed "s/^\s*/run_models: $model: /"
}

failed=0
for run in "${runs[@]}"; do
  read -r model source sizes <<< "$run"
  log=$work/$model.log

  # Write the model at its size
  cp "$root/model/murphi/$source.m" "$work/$model.m"
  for size in $sizes; do
    name=${size%%=*}
    if ! grep -q "^  $name : " "$work/$model.m"; then
      echo "run_models: $model: FAIL (no constant $name in $source.m)"
      failed=1
      continue 2
    fi
    sed -i "s/^  $name : .*;/  $name : ${size#*=};/" "$work/$model.m"
  done

  # Generate and compile the checker
  echo "run_models: $model: generating checker${sizes:+ with $sizes}"
  if ! rumur --threads "$threads" --output "$work/$model.c" "$work/$model.m"; then
    echo "run_models: $model: FAIL (rumur)"
    failed=1
    continue
  fi
  echo "run_models: $model: compiling"
  if ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread; then
    echo "run_models: $model: FAIL (cc)"
    failed=1
    continue
  fi

  # Explore, echoing one thread's progress lines
  echo "run_models: $model: checking on $threads threads, limit ${limit} s"
  start=$(date +%s)
  timeout "$limit" stdbuf -oL "$work/$model" 2>&1 | tee "$log" |
    grep --line-buffered -E 'thread 0:|liveness constraints remaining|cover "' | sed -u "s/^\s*/run_models: $model: /"
  code=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))

  # Report the outcome
  explored=$(grep -E '^\s*[0-9]+ states, ' "$log" | tail -n 1 | sed 's/^\s*//')
  expected=${must_fail[$model]:-}
  if [ -n "$expected" ]; then
    if [ "$code" -ne 0 ] && [ "$code" -ne 124 ] && grep -qF "$expected" "$log"; then
      echo "run_models: $model: fails as expected in ${seconds} s: $explored"
      show_error
    elif [ "$code" -eq 124 ]; then
      echo "run_models: $model: FAIL, over ${limit} s"
      failed=1
    else
      echo "run_models: $model: FAIL in ${seconds} s, expected $expected: $explored"
      show_error
      failed=1
    fi
    echo "run_models: $model: trace in $log"
  elif [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "run_models: $model: PASS in ${seconds} s: $explored"
  elif [ "$code" -eq 124 ]; then
    echo "run_models: $model: FAIL, over ${limit} s"
    failed=1
  else
    echo "run_models: $model: FAIL in ${seconds} s: $explored"
    show_error
    echo "run_models: $model: trace in $log"
    failed=1
  fi
done

exit $failed
