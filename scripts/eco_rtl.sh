#!/usr/bin/env bash
# Writes the ECO's RTL and bench: copies of rtl/ and tb/ in BUILD/rtl and
# BUILD/tb with each patch applied (patch -p1), and BUILD/design.json, the
# design file with the copies' paths and the run unmapped_runts added to the
# bench's list. A patch that does not
# apply cleanly stops it. The copy is written afresh each time, and files are
# replaced only where their content changes.
set -euo pipefail
build=$1
shift
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
mkdir -p "$stage/rtl" "$stage/tb" "$build/rtl" "$build/tb"
cp -r rtl/. "$stage/rtl/"
cp -r tb/. "$stage/tb/"
for patch_file in "$@"; do
  patch -p1 -d "$stage" --quiet --forward --no-backup-if-mismatch -F0 < "$patch_file" || {
    echo "FAIL eco-rtl: $patch_file does not apply to rtl/ and tb/"; exit 1; }
  echo "eco-rtl: applied $patch_file"
done
python3 - "$stage" "$build" <<'PY'
import json, sys
stage, build = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
def moved(names):
    return [build + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]
design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
runs = design["bench"]["plusargs"]
if "+test=unmapped_runts" in runs:
    raise SystemExit("design.json already runs unmapped_runts")
runs.append("+test=unmapped_runts")
with open(stage + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
rsync -a --checksum --delete "$stage/rtl/" "$build/rtl/"
rsync -a --checksum --delete "$stage/tb/" "$build/tb/"
rsync -a --checksum "$stage/design.json" "$build/design.json"
echo "eco-rtl: $build/rtl, $build/tb and $build/design.json"
