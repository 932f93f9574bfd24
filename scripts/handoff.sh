#!/usr/bin/env bash
# Hand-off folders and manifest
set -eu
cd "$(dirname "$0")/.."

from=build
out=build/handoff
committed=handoff
views=0
liberty_limit=${HANDOFF_LIBERTY_LIMIT:-2097152}
keys="base_slice base_top eco_slice eco_top"
declare -A runs=()

usage() {
  cat <<EOF
usage: scripts/handoff.sh [--views] [--from DIR] KEY=RUN ...
  KEY is one of: $keys
  RUN is the run that built that design and level, as named in runs/runs.csv
  --views     also copy the small text views into $committed/DESIGN/LEVEL/
  --from DIR  read the built levels from DIR instead of $from
EOF
}

fail() {
  echo "handoff: FAIL $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --views) views=1; shift ;;
    --from) from=${2%/}; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *=*)
      key=${1%%=*}
      run=${1#*=}
      case " $keys " in *" $key "*) ;; *) usage >&2; fail "unknown key $key" ;; esac
      [[ "$run" =~ ^[A-Za-z0-9_.-]+$ ]] || fail "run name '$run' of $key is empty or has odd characters"
      runs[$key]=$run
      shift ;;
    *) usage >&2; fail "unknown argument $1" ;;
  esac
done
[ ${#runs[@]} -gt 0 ] || { usage >&2; fail "no run given (set HANDOFF_RUNS)"; }

# Print "name source" for every file of one design and level. The changed top is the top's own
# layout with the changed slice: its GDS holds the changed slice, and its timing views are
# written with the changed slice's views.
inputs() {
  local key=$1 level views gds
  case $key in
    base_slice) level=pgdir_slice; gds=$from/pgdir_slice/6_final.gds; views=$from/pgdir_slice/views ;;
    eco_slice) level=pgdir_slice; gds=$from/eco/6_final.gds; views=$from/eco/views ;;
    base_top) level=pgdir_top; gds=$from/pgdir_top/6_final.gds; views=$from/pgdir_top/views ;;
    eco_top) level=pgdir_top; gds=$from/pgdir_top_eco/6_final.gds; views=$from/pgdir_top_eco/views ;;
  esac
  echo "$level.gds $gds"
  echo "$level.lef $views/$level.lef"
  for corner in slow typical fast; do
    echo "${level}_$corner.lib $views/${level}_$corner.lib"
  done
  echo "$level.v $views/$level.v"

  # Every corner's slice SPEF is the same extraction, so one copy is handed off
  if [ $level = pgdir_slice ]; then
    echo "$level.spef $views/${level}_slow.spef"
  else
    echo "$level.spef $views/$level.spef"
  fi
  echo "$level.sdc $views/$level.sdc"
  for corner in slow typical fast; do
    echo "${level}_$corner.latency $views/${level}_$corner.latency"
  done
}

# Print the slice and top SDCs that the budgets of one design are drawn from
budget_sdcs() {
  case $1 in
    base_*) echo "$from/pgdir_slice/views/pgdir_slice.sdc $from/pgdir_top/views/pgdir_top.sdc" ;;
    eco_*) echo "$from/eco/views/pgdir_slice.sdc $from/pgdir_top/views/pgdir_top.sdc" ;;
  esac
}

folder() {
  case $1 in
    base_slice) echo base/pgdir_slice ;;
    eco_slice) echo eco/pgdir_slice ;;
    base_top) echo base/pgdir_top ;;
    eco_top) echo eco/pgdir_top ;;
  esac
}

# Check every input before anything is written
missing=0
for key in $keys; do
  if [ -z "${runs[$key]:-}" ]; then
    echo "handoff: $key: no run given, so $(folder $key) is not handed off"
    continue
  fi
  for source in $({ inputs $key | cut -d' ' -f2; budget_sdcs $key | tr ' ' '\n'; } | awk '!seen[$0]++'); do
    if [ ! -f "$source" ] || [ ! -r "$source" ]; then
      echo "handoff: missing $source (needed for $(folder $key))" >&2
      missing=$((missing + 1))
    fi
  done
done
[ $missing -eq 0 ] || fail "$missing missing inputs, nothing written"

# Copy into a fresh folder, which replaces the old one only when everything is in
staging=$out.tmp
rm -rf "$staging"
manifest_rows=$(mktemp)
trap 'rm -rf "$manifest_rows" "$staging"' EXIT
for key in $keys; do
  [ -n "${runs[$key]:-}" ] || continue
  run=${runs[$key]}
  target=$staging/$(folder $key)
  mkdir -p "$target"
  echo "handoff: $(folder $key) from run $run"
  while read -r name source; do
    echo "handoff:   $name <- $source"
    cp "$source" "$target/$name"
    echo "$(folder $key)/$name $run $source" >> "$manifest_rows"
  done < <(inputs $key)

  # Write the budgets from the SDCs that are handed off
  level=${target##*/}
  read -r slice_sdc top_sdc < <(budget_sdcs $key)
  python3 scripts/budgets.py --level $level --slice-sdc "$slice_sdc" --top-sdc "$top_sdc" \
    --out "$target/$level.budget" | sed 's/^/handoff:   /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "budgets of $(folder $key)"
  echo "$(folder $key)/$level.budget $run scripts/budgets.py" >> "$manifest_rows"
done

# Size and hash each file
echo "handoff: hashing $(wc -l < "$manifest_rows") files"
{
  echo "# Hand-off manifest, written by scripts/handoff.sh (make handoff); do not edit."
  echo "# Files lie in build/handoff/DESIGN/LEVEL; sizes are in bytes."
  echo "# runs:$(for key in $keys; do [ -z "${runs[$key]:-}" ] || printf ' %s=%s' $key ${runs[$key]}; done)"
  echo "# file bytes sha256 run source"
  while read -r name run source; do
    bytes=$(stat -c %s "$staging/$name")
    sum=$(sha256sum "$staging/$name" | cut -d' ' -f1)
    echo "$name $bytes $sum $run $source"
  done < "$manifest_rows"
} > "$staging/MANIFEST"
rm -rf "$out"
mv "$staging" "$out"
mkdir -p "$committed"
cp "$out/MANIFEST" "$committed/MANIFEST"
echo "handoff: wrote $out and $committed/MANIFEST"
[ $views -eq 1 ] || exit 0

# Copy the small text views into the repository
rm -rf "$committed/base" "$committed/eco"
for key in $keys; do
  [ -n "${runs[$key]:-}" ] || continue
  source=$out/$(folder $key)
  target=$committed/$(folder $key)
  level=${target##*/}
  mkdir -p "$target"
  left_out=""
  for name in $level.lef $level.sdc $level.budget ${level}_{slow,typical,fast}.lib ${level}_{slow,typical,fast}.latency; do
    bytes=$(stat -c %s "$source/$name")

    # Keep Liberty files over the limit out of the repository, since every rebuild would add them again
    if [[ $name == *.lib ]] && [ "$bytes" -gt $liberty_limit ]; then
      echo "handoff:   $target/$name left out: $bytes bytes, over $liberty_limit"
      left_out="$left_out $name ($bytes bytes)"
      continue
    fi
    cp "$source/$name" "$target/$name"
    echo "handoff:   $target/$name $bytes bytes"
  done
  {
    echo "Generated by scripts/handoff.sh --views (make handoff-views) from run ${runs[$key]}; do not edit."
    echo "The files are copies of build/handoff/$(folder $key), whose sources and hashes are listed in $committed/MANIFEST."
    if [ -n "$left_out" ]; then
      echo "Left out, being over $liberty_limit bytes:$left_out."
    fi
  } > "$target/README"
done
echo "handoff: wrote the text views in $committed"
