#!/bin/bash
# Input hash of a build stage

set -eo pipefail

# Show the hash following content, not dates, and failing on a missing input
if [[ $1 == --selftest ]]; then
  folder=$(mktemp -d)
  trap 'rm -rf "$folder"' EXIT
  echo one > "$folder/input"
  "$0" "$folder/hash" lanes=4 "$folder/input" > /dev/null
  first=$(stat -c %Y.%N "$folder/hash")
  sleep 1
  touch "$folder/input"
  "$0" "$folder/hash" lanes=4 "$folder/input" > /dev/null
  [[ $(stat -c %Y.%N "$folder/hash") == "$first" ]] || { echo "input_hash: selftest FAIL, a new date rewrote the hash"; exit 1; }
  echo two > "$folder/input"
  "$0" "$folder/hash" lanes=4 "$folder/input" > /dev/null
  [[ $(stat -c %Y.%N "$folder/hash") != "$first" ]] || { echo "input_hash: selftest FAIL, new content kept the hash"; exit 1; }
  if "$0" "$folder/hash" lanes=4 "$folder/missing" 2> /dev/null; then
    echo "input_hash: selftest FAIL, a missing input passed"
    exit 1
  fi
  echo "input_hash: selftest PASS"
  exit 0
fi

if (( $# < 2 )); then
  echo "usage: input_hash.sh HASH_FILE NAME=VALUE|FILE.." >&2
  exit 2
fi
hash_file=$1
shift

# Hash words as written and files by content
digest=$(
  for word in "$@"; do
    if [[ $word == *=* ]]; then
      printf 'word %s\n' "$word"
    elif [[ -f $word ]]; then
      printf 'file %s %s\n' "$word" "$(sha256sum < "$word" | cut -d' ' -f1)"
    else
      echo "input_hash: $word is missing" >&2
      exit 1
    fi
  done | sha256sum | cut -d' ' -f1
)

# Rewrite the hash file only on a change, so that make follows content, not dates
mkdir -p "$(dirname "$hash_file")"
if [[ ! -f $hash_file || $(< "$hash_file") != "$digest" ]]; then
  echo "$digest" > "$hash_file"
  echo "input_hash: $hash_file changed"
fi
