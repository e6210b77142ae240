#!/usr/bin/env bash
# Applies an ECO patch to a copy of the sources, whose design.json then names the copy's files.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:?usage: eco_apply.sh PATCH DESTINATION}
destination=${2:?usage: eco_apply.sh PATCH DESTINATION}

fail() {
  echo "eco_apply: $*" >&2
  exit 1
}

cd "$root" || fail "cannot enter $root"
[ -f "$patch_file" ] || fail "no patch $patch_file"
command -v patch > /dev/null || fail "patch not found"
case "$destination" in
  /* | ../* | */../*) fail "the destination must lie inside the project, as a relative path" ;;
esac

# COPY
rm -rf "$destination"
mkdir -p "$destination" || fail "cannot create $destination"
cp -r rtl tb model tests design.json "$destination/" || fail "cannot copy the sources"
mkdir -p "$destination/scripts"
cp scripts/model_selftest.py "$destination/scripts/" || fail "cannot copy the model's self test"

# PATCH
# Every hunk must apply exactly: no fuzz, no offset left unreported, no rejected file.
if ! (cd "$destination" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$root/$patch_file"); then
  fail "$patch_file does not apply to the sources"
fi
if find "$destination" -name '*.rej' -o -name '*.orig' | grep -q .; then
  fail "$patch_file left rejected hunks"
fi

# FILE LIST
# The bench runs from the project's root, so the copy's design.json names its files from there, and
# each bench run reads the copy's cases.
python3 - "$destination" << 'PYTHON' || fail "cannot rewrite $destination/design.json"
import json
import sys

destination = sys.argv[1].rstrip("/")
path = f"{destination}/design.json"
design = json.load(open(path))
design["files"] = [f"{destination}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{destination}/{name}" for name in bench["files"]]
bench["data"] = [f"{destination}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={destination}/tests/cases" for args in bench["plusargs"]]
design["model"] = f"{destination}/{design['model']}"
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
PYTHON

echo "eco_apply: $patch_file applied to $destination"
