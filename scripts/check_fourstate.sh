#!/bin/sh
# Four-state reset check with Icarus, and its negative run

set -u
cd "$(dirname "$0")/.."
out=build/fourstate
mkdir -p "$out"

kit=$FLOW_HOME/platforms/asap7/verilog

sources="tb/pgdir_fourstate_tb.v rtl/*.v macros/*.v $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Build and run one variant, leaving its log in the build folder
run() {
  name=$1
  shift
  echo "fourstate: building the $name run"
  if ! iverilog -g2012 -s pgdir_fourstate_tb -o "$out/$name.vvp" "$@" $sources > "$out/$name.build.log" 2>&1; then
    grep -i error "$out/$name.build.log" | head -20
    return 2
  fi
  echo "fourstate: running the $name run"
  vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep "^fourstate\|^FOURSTATE" "$out/$name.log"
  grep -q "^FOURSTATE PASS" "$out/$name.log"
}

run reset
real=$?

# The negative run floats rst_n and must fail
run floating -DFLOAT_CORE_RESET
negative=$?

status=0
if [ $real -eq 0 ]; then
  echo "fourstate: reset run passed"
else
  echo "fourstate: reset run FAILED"
  status=1
fi
if [ $negative -eq 1 ]; then
  echo "fourstate: floating-reset run failed, as it must"
else
  echo "fourstate: floating-reset run did not fail: the check cannot see X"
  status=1
fi
exit $status
