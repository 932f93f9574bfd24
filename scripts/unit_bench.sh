#!/usr/bin/env bash
# Unit benches of the first-credit gate, the completion unit and the ring stop's resets

set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
out=build/unit_bench
mutant_folder=

usage() {
  echo "usage: scripts/unit_bench.sh [--rtl FOLDER] [--out FOLDER] [--mutant FOLDER]"
}

fail() {
  echo "unit_bench: $*" >&2
  echo "unit_bench: FAILED" >&2
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=${2:?}; shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    --mutant) mutant_folder=${2:?}; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

# Check the tools and inputs
for tool in iverilog vvp sed diff grep tee; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
# Icarus 12 leaves the delayed signals of the kit's clock gate model undriven
version=$(iverilog -V 2>&1 | sed -n 's/.*version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  fail "iverilog is version ${version:-unknown}, and the kit's clock gate model needs Icarus 13 or later"
fi
if [ -z "${FLOW_HOME:-}" ]; then
  fail "FLOW_HOME is not set, so the clock gate cell model cannot be found"
fi
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
benches="tb/unit/pgdir_first_credit_tb.sv tb/unit/pgdir_slice_stand_in.sv tb/unit/pgdir_completion_tb.sv tb/unit/pgdir_ring_stop_tb.sv"
for file in $benches $kit_cells macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v \
    "$rtl/pgdir_top.v" "$rtl/pgdir_top_dispatch.v" "$rtl/pgdir_top_completion.v" "$rtl/pgdir_top_completion_channel.v" \
    "$rtl/pgdir_ring_stop.v" "$rtl/pgdir_ring_handshake.v"; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$out" || fail "cannot create $out"

# Build and run one bench. It returns 1 on its FAIL line and 2 when it did not build or printed
# neither line, so that a mutant counts as caught only on a real failure.
run_bench() {
  local bench=$1
  local source=$2
  local folder=$3
  local top
  local word
  local sources
  local prefix=$bench
  local plusargs=
  mkdir -p "$folder"
  case $bench in
    first_credit)

      # Leave out the slice, which the stand-in replaces
      top=pgdir_first_credit_tb
      word="FIRST CREDIT"
      sources="tb/unit/pgdir_first_credit_tb.sv tb/unit/pgdir_slice_stand_in.sv"
      for file in "$source"/*.v; do
        [ "$(basename "$file")" = pgdir_slice.v ] || sources="$sources $file"
      done
      sources="$sources macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v $kit_cells"
      ;;
    completion)
      top=pgdir_completion_tb
      word="COMPLETION"
      sources="tb/unit/pgdir_completion_tb.sv $source/pgdir_top_completion.v $source/pgdir_top_completion_channel.v
        $source/pgdir_top_round_robin.v $source/pgdir_regfile_32x46.v macros/fakeregfile_32x46.v"
      ;;
    ring_stop|ring_stop_equal)

      # Run the 1/4 ns setups as ring_stop and the 10/10 ns setup as ring_stop_equal
      top=pgdir_ring_stop_tb
      word="RING STOP"
      prefix=ring_stop
      plusargs=+setups=nominal
      [ $bench = ring_stop ] || plusargs=+setups=equal
      sources="tb/unit/pgdir_ring_stop_tb.sv $source/pgdir_ring_stop.v $source/pgdir_ring_handshake.v $source/pgdir_ring_fifo.v
        $source/pgdir_ring_link.v $source/pgdir_ring_chain.v $source/pgdir_sync.v $source/pgdir_reset_sync.v"
      ;;
  esac
  local pass_line="^$word PASS\$"
  [ -z "$plusargs" ] || pass_line="^$word PASS ${plusargs#+} [(]"

  echo "unit_bench: building $bench from $source"
  if ! iverilog -g2012 -s $top -o "$folder/$bench.vvp" $sources > "$folder/$bench.build.log" 2>&1; then
    grep -v "sorry: ifnone" "$folder/$bench.build.log" | head -20
    echo "unit_bench: $bench did not build, see $folder/$bench.build.log"
    return 2
  fi

  echo "unit_bench: running $bench${plusargs:+ with $plusargs}"
  local start=$SECONDS
  local status=0
  vvp -n "$folder/$bench.vvp" $plusargs > "$folder/$bench.log" 2>&1 &
  local simulator=$!
  tail -n +1 --pid=$simulator -f "$folder/$bench.log" | grep --line-buffered -E "^($prefix: |$word )" || true
  wait $simulator || status=$?
  echo "unit_bench: $bench ran in $((SECONDS - start)) s, exit status $status, log $folder/$bench.log"

  # Accept the PASS line only when it names the chosen setups
  if [ $status -eq 0 ] && grep -qE "$pass_line" "$folder/$bench.log" && ! grep -q "$word FAIL" "$folder/$bench.log"; then
    return 0
  fi
  if grep -qx "$word FAIL" "$folder/$bench.log"; then
    return 1
  fi
  echo "unit_bench: $bench ended without a PASS or FAIL line${plusargs:+ (its PASS line must name $plusargs)}"
  return 2
}

# Edit exactly one line
edit_line() {
  local file=$1
  local expression=$2
  sed "$expression" "$file" > "$file.edit"
  if [ "$(diff "$file" "$file.edit" | grep -c '^>')" != 1 ]; then
    fail "the edit '$expression' did not change exactly one line of $file"
  fi
  mv "$file.edit" "$file"
}

# Copy the RTL and make one mutant by hand. Mutants 7 and 11 sit in one instance of a shared
# module, so the copy gives the module a MUTANT parameter and sets it on that instance alone.
# Mutant done_wait puts back release 1.0's DONE phase in both reset handshakes, which waits
# for the far side even while its own reset is held, and clear_wait its CLEAR phase, which
# leaves on a far side seen in RUN even while its own reset is held.
make_mutant() {
  local number=$1
  local folder=$2
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$rtl"/*.v "$folder"/
  case $number in
    7)
      edit_line "$folder/pgdir_top_dispatch.v" 's/^module pgdir_top_dispatch (/module pgdir_top_dispatch #(parameter MUTANT = 0) (/'
      edit_line "$folder/pgdir_top_dispatch.v" "s/^      credit_seen <= credit_seen | credit_q;/      credit_seen <= MUTANT ? 1'b1 : (credit_seen | credit_q);/"
      edit_line "$folder/pgdir_top.v" 's/^      pgdir_top_dispatch u_dispatch (/      pgdir_top_dispatch #(.MUTANT(g == 3)) u_dispatch (/'
      ;;
    11)
      edit_line "$folder/pgdir_top_completion_channel.v" 's/^module pgdir_top_completion_channel (/module pgdir_top_completion_channel #(parameter MUTANT = 0) (/'
      edit_line "$folder/pgdir_top_completion_channel.v" "s/^  wire stage_live = stage_valid & ~fresh_wrong;/  wire stage_live = stage_valid \& (MUTANT ? 1'b1 : ~fresh_wrong);/"
      edit_line "$folder/pgdir_top_completion.v" 's/^  pgdir_top_completion_channel u_channel1 (/  pgdir_top_completion_channel #(.MUTANT(1)) u_channel1 (/'
      ;;
    done_wait)
      edit_line "$folder/pgdir_ring_handshake.v" 's/^        if ((far == DONE) || (far == RUN) || (far == STOP) || !rst_n) begin/        if ((far == DONE) || (far == RUN) || (far == STOP)) begin/'
      ;;
    clear_wait)
      edit_line "$folder/pgdir_ring_handshake.v" 's/^        if ((far_cleared || (far == RUN)) \&\& rst_n) begin/        if ((far_cleared \&\& rst_n) || (far == RUN)) begin/'
      ;;
  esac
}

# Run every bench on the RTL
status=0
for bench in first_credit completion ring_stop ring_stop_equal; do
  result=0
  run_bench $bench "$rtl" "$out" || result=$?
  if [ $result -eq 0 ]; then
    echo "unit_bench: $bench passed on $rtl"
  else
    echo "unit_bench: $bench FAILED on $rtl"
    status=1
  fi
done

# Check that each mutant fails
if [ -n "$mutant_folder" ]; then
  for pair in 7:first_credit 11:completion done_wait:ring_stop clear_wait:ring_stop_equal; do
    number=${pair%%:*}
    bench=${pair#*:}
    folder=$mutant_folder/mutant_$number
    echo "unit_bench: mutant $number in a copy under $folder/rtl"
    make_mutant $number "$folder/rtl"
    diff -r "$rtl" "$folder/rtl" | grep '^[<>]' | sed "s/^/unit_bench:   mutant $number: /" || true
    result=0
    run_bench $bench "$folder/rtl" "$folder" || result=$?
    case $result in
      1)
        echo "unit_bench: mutant $number caught: $(grep -m 1 ": failure" "$folder/$bench.log")"
        ;;
      0)
        echo "unit_bench: mutant $number survived $bench, so the bench cannot see it"
        status=1
        ;;
      *)
        echo "unit_bench: mutant $number could not be checked"
        status=1
        ;;
    esac
  done
fi

if [ $status -eq 0 ]; then
  echo "unit_bench: PASS"
else
  echo "unit_bench: FAILED"
fi
exit $status
