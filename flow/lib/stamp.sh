#!/bin/sh
# Input hash of a stage

set -eu
out=$1
shift
new=$out.new
mkdir -p "$(dirname "$out")"

# hash the settings and inputs
printf 'settings %s\n' "${STAMP_SETTINGS:-}" > "$new"
sha256sum "$@" >> "$new"

# Replace the hash file only when the content or the settings change, so
# that a stage reruns on content and never on file dates.
if cmp -s "$new" "$out"; then
  rm -f "$new"
else
  mv "$new" "$out"
  echo "stamp: inputs of $(basename "$out" .inputs.sha) changed"
fi
