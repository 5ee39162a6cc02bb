#!/bin/sh
# Input hash of a stage

# Rewrite the hash file only when the inputs' content or the settings change,
# so that a stage reruns on content and never on file dates.
set -eu
out=$1
shift
new=$out.new
mkdir -p "$(dirname "$out")"
printf 'settings %s\n' "${STAMP_SETTINGS:-}" > "$new"
sha256sum "$@" >> "$new"
if cmp -s "$new" "$out"; then
  rm -f "$new"
else
  mv "$new" "$out"
  echo "stamp: inputs of $(basename "$out" .inputs.sha) changed"
fi
