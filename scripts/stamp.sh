#!/usr/bin/env bash
# Write the content hash of the given files to STAMP, touching it only when the hash changes.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for f in "$@"; do
  if [ ! -f "$f" ]; then
    echo "stamp: missing input $f" >&2
    echo "missing-input/$f"
    exit 0
  fi
done
hash=$(for f in "$@"; do printf '%s ' "$f"; sha256sum < "$f"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
echo "$stamp"
