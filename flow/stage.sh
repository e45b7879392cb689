#!/usr/bin/env bash
# Runs one flow stage unless its key and its result are already in the work folder.
set -eu
name=$1
key=$2
result=$3
shift 3
work=$(dirname "$result")/..
key_file=$work/keys/$name
if [ -f "$result" ] && [ "$(cat "$key_file" 2>/dev/null)" = "$key" ]; then
  echo "flow: $name is up to date ($key)"
  exit 0
fi
mkdir -p "$work/keys"
rm -f "$key_file"
"$@"
[ -f "$result" ] || { echo "flow: $name wrote no $result"; exit 1; }
echo "$key" > "$key_file"
