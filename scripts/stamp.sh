#!/bin/sh
# Content stamp for a flow stage

out=$1
shift

# Hash the inputs' names and contents; words that are not files count as settings
hash=$(for input in "$@"; do
  printf '%s\n' "$input"
  if [ -f "$input" ]; then
    cat "$input"
  fi
done | sha256sum | cut -c1-64)

# Rewrite the stamp only when the hash changes, so make reruns the stage on new content alone
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$hash" ]; then
  echo "$hash" > "$out"
  echo "stamp: $out changed"
fi
