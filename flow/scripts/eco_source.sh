#!/usr/bin/env bash
# Patched copy of the frozen sources
#
# Usage: eco_source.sh ECO
# Copies the frozen RTL, bench, model and cases to build/eco/ECO/src, applies every patch in eco/ECO
# there, regenerates the bench's cases from the patched model, and writes build/eco/ECO/design.json
# with its paths pointing into the copy. The frozen sources are never touched.

set -euo pipefail
eco=$1
dir=build/eco/$eco
src=$dir/src

# Copy the frozen sources
echo "eco_source: copying the frozen sources to $src"
rm -rf "$src"
mkdir -p "$src"
cp -r design.json rtl tb model tests "$src"/

# Apply the patches, exactly or not at all
for patch in eco/"$eco"/*.patch; do
    echo "eco_source: applying $patch"
    patch -d "$src" -p1 --forward --fuzz=0 --no-backup-if-mismatch < "$patch"
done

# Regenerate the cases from the patched model
echo "eco_source: regenerating the bench's cases"
(cd "$src" && python3 model/gen_cases.py > /dev/null)

# Point the copy's design description at the copy
python3 - "$src" "$dir/design.json" <<'PY'
import json, sys
src, out = sys.argv[1], sys.argv[2]
design = json.load(open(f"{src}/design.json"))
design["files"] = [f"{src}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{src}/{name}" for name in bench["files"]]
bench["data"] = [f"{src}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={src}/tests/cases" for args in bench["plusargs"]]
design["model"] = f"{src}/{design['model']}"
json.dump(design, open(out, "w"), indent=2)
print(f"eco_source: wrote {out}")
PY
