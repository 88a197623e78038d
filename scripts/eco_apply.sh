#!/usr/bin/env bash
# Source of a revision: copies the frozen RTL, model, testbench and design.json to OUT and
# applies each named ECO's patches (eco/NAME/*.patch, in name order, patch -p1) to the copy.
# design.json's paths are rewritten to the copy, so that tools read the patched files.
# usage: scripts/eco_apply.sh OUT NAME...
set -euo pipefail
out=$1
shift
rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb design.json "$out"/
for name in "$@"; do
  patches=(eco/"$name"/*.patch)
  if [ ! -e "${patches[0]}" ]; then
    echo "eco_apply: no patches in eco/$name" >&2
    exit 1
  fi
  for patch_file in "${patches[@]}"; do
    patch -p1 --forward --no-backup-if-mismatch -s -d "$out" < "$patch_file" || {
      echo "eco_apply: $patch_file does not apply" >&2
      exit 1
    }
  done
done
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
def moved(name):
    return f"{out}/{name}" if name.split("/")[0] in ("rtl", "model", "tb") else name
design["files"] = [moved(f) for f in design["files"]]
design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
PY
echo "eco_apply: $out from ${*:-no ECO}"
