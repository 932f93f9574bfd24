#!/bin/bash
# Flat timing sessions of the top and slices

set -u

top_netlist=build/pgdir_top/6_final.v
top_odb=""
top_spef=build/pgdir_top/6_final.spef
without_top_spef=0
slice_netlist=build/pgdir_slice/6_final.v
slice_spef=build/pgdir_slice/6_final.spef
corners="slow fast"
modes="func shift"
tighten=0
skew_limit=30
jobs=2
out=build/levels/flat

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options]
  --top-netlist FILE     top netlist (default $top_netlist)
  --top-odb FILE         write the top netlist from this database instead
  --top-spef FILE        top parasitics (default $top_spef)
  --without-top-spef     time the top nets without parasitics when the top SPEF is missing
  --slice-netlist FILE   slice netlist (default $slice_netlist)
  --slice-spef FILE      slice parasitics (default $slice_spef)
  --corners LIST         default "$corners"
  --modes LIST           default "$modes"
  --tighten PS           add PS to the setup and hold uncertainty, to see the run fail
  --skew-limit PS        boundary clock limit (default $skew_limit)
  --jobs N               sessions at a time (default $jobs)
  --out DIR              logs and path reports (default $out)
EOF
}

while [ $# -gt 0 ]; do
  case "$1" in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --without-top-spef) without_top_spef=1; shift ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --tighten) tighten=$2; shift 2 ;;
    --skew-limit) skew_limit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat_timing.sh: unknown option $1" >&2; usage >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# Write the top netlist from a database, leaving out the cells without logic
if [ -n "$top_odb" ]; then
  if [ ! -r "$top_odb" ]; then
    echo "flat_timing.sh: FAIL cannot read $top_odb"
    exit 1
  fi
  top_netlist=$out/pgdir_top.v
  cat > "$out/write_netlist.tcl" <<EOF
read_db $top_odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $top_netlist
EOF
  echo "flat_timing.sh: writing $top_netlist from $top_odb"
  if ! openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1; then
    echo "flat_timing.sh: FAIL writing the netlist, see $out/write_netlist.log"
    exit 1
  fi
fi

export FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef FLAT_WITHOUT_TOP_SPEF=$without_top_spef
export FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_SPEF=$slice_spef
export FLAT_TIGHTEN_PS=$tighten FLAT_SKEW_LIMIT_PS=$skew_limit FLAT_REPORTS=$out

# Run one session of one corner and mode, and show its verdict lines
session() {
  local corner=$1 mode=$2
  local log=$out/${corner}_${mode}.log
  local start=$SECONDS
  echo "flat_timing.sh: $corner $mode started, log $log"
  FLAT_CORNER=$corner FLAT_MODE=$mode sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
  local status=$?
  grep -E "flat_timing: (FAIL|.*: (summary|boundary clock|derates in|PASS|FAIL))" "$log"
  echo "flat_timing.sh: $corner $mode finished in $((SECONDS - start)) s with status $status"
  return $status
}

# Run the sessions, a few at a time
failed=0
running=0
for corner in $corners; do
  for mode in $modes; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n || failed=$((failed + 1))
      running=$((running - 1))
    fi
    session "$corner" "$mode" &
    running=$((running + 1))
  done
done
while [ "$running" -gt 0 ]; do
  wait -n || failed=$((failed + 1))
  running=$((running - 1))
done

if [ "$failed" -gt 0 ]; then
  echo "flat_timing.sh: FAIL in $failed sessions"
  exit 1
fi
echo "flat_timing.sh: PASS"
