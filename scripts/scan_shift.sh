#!/bin/bash
# Scan shift simulation of the final netlists

set -u
set -o pipefail
cd "$(dirname "$0")/.."

slice_netlist=build/pgdir_slice/6_final.v
slice_chains=
top_netlist=build/pgdir_top/6_final.v
top_chains=
levels="slice top"
negative=0
seed=1
out=build/scan

usage() {
  echo "usage: scripts/scan_shift.sh [--slice NETLIST] [--slice-chains LIST] [--top NETLIST|ODB]"
  echo "       [--top-chains LIST] [--level slice|top|both] [--seed N] [--negative]"
}

fail() {
  echo "scan_shift: $*" >&2
  echo "scan_shift: FAILED" >&2
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --slice) slice_netlist=$2; shift 2 ;;
    --slice-chains) slice_chains=$2; shift 2 ;;
    --top) top_netlist=$2; shift 2 ;;
    --top-chains) top_chains=$2; shift 2 ;;
    --level)
      case $2 in
        slice|top) levels=$2 ;;
        both) levels="slice top" ;;
        *) usage; exit 2 ;;
      esac
      shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --negative) negative=1; shift ;;
    *) usage; exit 2 ;;
  esac
done

# A chain list stands in the reports folder beside its netlist unless given
if [ -z "$slice_chains" ]; then
  slice_chains=$(dirname "$slice_netlist")/reports/scan_chains.txt
fi
if [ -z "$top_chains" ]; then
  top_chains=$(dirname "$top_netlist")/reports/scan_chains.txt
fi

# Check the tools and inputs
for tool in iverilog vvp awk; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
# Icarus 12 leaves the delayed signals of the kit's latch and clock gate models undriven
for tool in iverilog vvp; do
  version=$($tool -V 2>&1 | sed -n 's/.*version \([0-9]*\)\..*/\1/p' | head -1)
  if [ -z "$version" ] || [ "$version" -lt 13 ]; then
    fail "$tool is version ${version:-unknown}, and the kit models need Icarus 13 or later"
  fi
done
if [ -z "${FLOW_HOME:-}" ]; then
  fail "FLOW_HOME is not set, so the cell models cannot be found"
fi
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models="$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
inputs="$kit_models $slice_netlist $slice_chains tb/pgdir_scan_tb.sv tb/pgdir_scan_flops.v
  macros/fakeram_256x64.v macros/fakeram_256x128.v"
case " $levels " in
  *" top "*)
    inputs="$inputs $top_netlist $top_chains macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v" ;;
esac
for file in $inputs; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$out" || fail "cannot create $out"

# Build one cell library with a copy of every kit model for each threshold flavour. The kit
# models only the R cells, and the scan flops come from the bench's own models.
echo "scan_shift: building the cell models"
cells=$out/cells.v
: > "$cells"
for flavour in R L SL; do
  for model in $kit_models; do
    awk -v flavour=$flavour '
      /^primitive/ { primitive = 1 }
      primitive {
        if (flavour == "R") print
        if (/^endprimitive/) primitive = 0
        next
      }
      /^module/ { skip = ($2 ~ /^SDFH/) }
      !skip {
        gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour)
        print
      }
      /^endmodule/ { skip = 0 }
    ' "$model" >> "$cells" || fail "cannot convert $model"
  done
done

# Write the netlist of a database when one is given instead of a netlist
netlist_of() {
  local source=$1
  local folder=$2
  case $source in
    *.odb)
      command -v openroad > /dev/null || fail "openroad is not installed"
      echo "scan_shift: writing the netlist of $source" >&2
      cat > "$folder/write_netlist.tcl" <<EOF
read_db $source
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $folder/netlist.v
EOF
      openroad -no_init -no_splash -threads 1 -exit "$folder/write_netlist.tcl" > "$folder/write_netlist.log" 2>&1 \
        || fail "openroad could not write the netlist of $source"
      echo "$folder/netlist.v"
      ;;
    *)
      echo "$source"
      ;;
  esac
}

# Count a chain list's flops per chain, checking that chains 0 to 7 are all there
chain_lengths() {
  awk '
    NF == 2 { count[$1]++ }
    NF != 2 && NF != 0 { bad = 1 }
    END {
      for (chain = 0; chain < 8; chain++) {
        if (!(chain in count)) bad = 1
        printf "%d ", count[chain]
      }
      exit bad
    }
  ' "$1"
}

# Turn a chain list's name into the netlist's escaped form
netlist_name() {
  local name=${1//\\/}
  if [[ $name =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]]; then
    echo "$name"
  else
    echo "\\$name"
  fi
}

# Break a copy of a netlist: swap the SI nets of the middle flops of chains 2 and 3, invert the
# SI of the middle flop of chain 5, and bypass the middle flop of chain 7.
break_netlist() {
  local netlist=$1
  local chains=$2
  local copy=$3
  local picks=()
  local chain
  for chain in 2 3 5 7; do
    local count
    count=$(awk -v chain=$chain '$1 == chain' "$chains" | wc -l)
    local middle=$((count / 2))
    picks+=("$(netlist_name "$(awk -v chain=$chain '$1 == chain { print $2 }' "$chains" | sed -n "$((middle + 1))p")")")
    if [ $chain -eq 7 ]; then
      picks+=("$(netlist_name "$(awk -v chain=$chain '$1 == chain { print $2 }' "$chains" | sed -n "$((middle + 2))p")")")
    fi
  done
  echo "scan_shift: breaking ${picks[*]}"

  # Pass the names through the environment, because awk -v would eat their backslashes
  SWAP_A=${picks[0]} SWAP_B=${picks[1]} INVERT=${picks[2]} BYPASS=${picks[3]} FOLLOWER=${picks[4]} awk '
    BEGIN {
      swap_a = ENVIRON["SWAP_A"]
      swap_b = ENVIRON["SWAP_B"]
      invert = ENVIRON["INVERT"]
      bypass = ENVIRON["BYPASS"]
      follower = ENVIRON["FOLLOWER"]
    }

    # Find an instance name and its SI net
    function instance_of(line,  fields) {
      split(line, fields, " ")
      return fields[2]
    }
    function si_of(line) {
      match(line, /\.SI\([^)]*\)/)
      return substr(line, RSTART + 4, RLENGTH - 5)
    }
    function si_set(line, net) {
      match(line, /\.SI\([^)]*\)/)
      return substr(line, 1, RSTART - 1) ".SI(" net ")" substr(line, RSTART + RLENGTH)
    }
    /^ [A-Za-z0-9_]+ .*\($/ || /^ [A-Za-z0-9_]+ .* \(\./ { current = instance_of($0) }

    # First pass: note the SI nets
    FNR == NR {
      if (index($0, ".SI(")) net[current] = si_of($0)
      next
    }

    # Second pass: rewrite them and add the inverter
    !declared && /^ wire / {
      print " wire scan_negative_inverted;"
      declared = 1
    }
    index($0, ".SI(") && current == swap_a { $0 = si_set($0, net[swap_b]) }
    index($0, ".SI(") && current == swap_b { $0 = si_set($0, net[swap_a]) }
    index($0, ".SI(") && current == invert { $0 = si_set($0, "scan_negative_inverted") }
    index($0, ".SI(") && current == follower { $0 = si_set($0, net[bypass]) }
    /^endmodule/ {
      print " INVx1_ASAP7_75t_R scan_negative_inverter (.A(" net[invert] "),"
      print "    .Y(scan_negative_inverted));"
      if (!(swap_a in net) || !(swap_b in net) || !(invert in net) || !(bypass in net) || !(follower in net)) {
        print "break_netlist: a chosen flop has no SI net" > "/dev/stderr"
        exit 1
      }
    }
    { print }
  ' "$netlist" "$netlist" > "$copy"
}

# Build and run the bench for one level, leaving logs in its folder
run_level() {
  local level=$1
  local folder=$2
  local lengths=$3
  shift 3
  local top=0
  [ "$level" = top ] && top=1
  printf '%x\n' $lengths > "$folder/lengths.hex"

  echo "scan_shift: compiling the $level bench"
  if ! iverilog -g2012 -P pgdir_scan_tb.TOP=$top -s pgdir_scan_tb -o "$folder/scan.vvp" \
      tb/pgdir_scan_tb.sv tb/pgdir_scan_flops.v "$cells" "$@" > "$folder/compile.log" 2>&1; then
    grep -iv sorry "$folder/compile.log" | head -20
    fail "the $level bench did not compile"
  fi

  echo "scan_shift: simulating the $level"
  vvp -n "$folder/scan.vvp" +lengths="$folder/lengths.hex" +seed=$seed 2>&1 \
    | tee "$folder/scan.log" | grep --line-buffered '^scan_tb' | sed -u 's/^scan_tb/scan_shift/'
  grep -q '^SCAN PASS' "$folder/scan.log"
}

# Find the slice chain lengths, needed at both levels
slice_lengths=$(chain_lengths "$slice_chains") || fail "$slice_chains does not list chains 0 to 7"
echo "scan_shift: slice chains of ${slice_lengths% } flops in $slice_chains"
mkdir -p "$out/slice"
slice_netlist_used=$(netlist_of "$slice_netlist" "$out/slice") || exit 2
slice_macros="macros/fakeram_256x64.v macros/fakeram_256x128.v"
top_macros="macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v"

status=0
passed=0
summary=
for level in $levels; do
  folder=$out/$level
  mkdir -p "$folder"

  # Lengths and netlists of the level
  if [ "$level" = slice ]; then
    netlist=$slice_netlist_used
    chains=$slice_chains
    lengths=$slice_lengths
    segments=8
  else
    netlist=$(netlist_of "$top_netlist" "$folder") || exit 2
    chains=$top_chains
    top_lengths=$(chain_lengths "$top_chains") || fail "$top_chains does not list chains 0 to 7"
    echo "scan_shift: top chains of ${top_lengths% } flops ahead of the slices in $top_chains"
    lengths=
    read -r -a slice_array <<< "$slice_lengths"
    chain=0
    for length in $top_lengths; do
      lengths="$lengths $length ${slice_array[$chain]} ${slice_array[$chain]} ${slice_array[$chain]} ${slice_array[$chain]}"
      chain=$((chain + 1))
    done
    segments=40
  fi
  [ -r "$netlist" ] || fail "cannot read $netlist"

  if [ $negative -eq 1 ]; then

    # Break a copy of this level's own netlist and expect exactly the broken segments to fail
    broken=$folder/broken.v
    echo "scan_shift: negative run on a broken copy of $netlist"
    break_netlist "$netlist" "$chains" "$broken" || fail "could not break $netlist"
    if [ "$level" = slice ]; then
      sources="$broken $slice_macros"
      first=pgdir_slice
    else
      sources="$broken $slice_netlist_used $slice_macros $top_macros"
      first=top
    fi
    if run_level $level "$folder" "$lengths" $sources; then
      echo "scan_shift: the broken $level netlist passed, so the check cannot see the faults"
      status=1
      continue
    fi
    failing=$(awk '/^scan_tb: chain [0-9]+ segment .* FAILED$/ { printf "%s/%s ", $3, $5 }' "$folder/scan.log")
    expected="2/$first 3/$first 5/$first 7/$first "
    if [ "$failing" = "$expected" ]; then
      echo "scan_shift: negative run on the $level failed in exactly ${failing% } as it must"
    else
      echo "scan_shift: negative run on the $level failed in '$failing', expected '$expected'"
      status=1
    fi
    continue
  fi

  if [ "$level" = slice ]; then
    sources="$netlist $slice_macros"
  else
    sources="$netlist $slice_netlist_used $slice_macros $top_macros"
  fi
  if run_level $level "$folder" "$lengths" $sources; then
    echo "scan_shift: $level netlist $netlist passed"
    passed=$((passed + segments))
    summary="${summary:+$summary, }$level $segments"
  else
    echo "scan_shift: $level netlist $netlist FAILED, see $folder/scan.log"
    status=1
  fi
done

if [ $negative -eq 1 ]; then
  if [ $status -eq 0 ]; then
    echo "scan_shift: negative run passed"
  else
    echo "scan_shift: negative run FAILED"
  fi
elif [ $status -eq 0 ]; then
  echo "scan_shift: $passed segments passed ($summary)"
else
  echo "scan_shift: FAILED"
fi
exit $status
