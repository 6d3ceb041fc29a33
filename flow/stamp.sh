#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift

# INPUTS
# Each input is a file or a NAME=VALUE setting.
listing=$(
  for input in "$@"; do
    if [[ -f $input ]]; then
      printf '%s  %s\n' "$(sha256sum <"$input" | cut -d' ' -f1)" "$input"
    elif [[ $input == *=* ]]; then
      printf 'setting  %s\n' "$input"
    else
      echo "stamp.sh: input $input does not exist" >&2
      exit 1
    fi
  done
)

# The stamp keeps its date while the inputs keep their content, so make
# reruns a stage when an input changes and never for a newer date alone.
if [[ -f $stamp ]] && [[ $(cat "$stamp") == "$listing" ]]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$listing" >"$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp.sh: $stamp changed"
