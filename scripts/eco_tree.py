#!/usr/bin/env python3
"""Build the patched source tree of a change made by patches: a copy of the
sources with the patches of eco/ applied, and a design file that names the
copy.

    python3 scripts/eco_tree.py OUT eco/rtl.patch eco/tb.patch ...

OUT receives design.json, rtl/, tb/ and every other folder that a patch
touches, copied from the repository and then patched with patch -p1. The
design file's paths that have a patched copy are rewritten to name it; the
others stay as they are. The repository's own files are never written.
"""
import json
import os
import shutil
import subprocess
import sys

out, patches = sys.argv[1], sys.argv[2:]
if not patches:
    sys.exit("eco_tree: no patches given")

# folders to copy: rtl/ and tb/ always, and each top folder a patch names
folders = {"rtl", "tb"}
files = {"design.json"}
for patch in patches:
    with open(patch) as handle:
        for text in handle:
            if text.startswith("+++ b/") or text.startswith("--- a/"):
                path = text[6:].split("\t")[0].strip()
                top = path.split("/")[0]
                (folders if "/" in path else files).add(top)

if os.path.exists(out):
    shutil.rmtree(out)
os.makedirs(out)
for folder in sorted(folders):
    shutil.copytree(folder, os.path.join(out, folder))
for name in sorted(files):
    shutil.copy(name, os.path.join(out, name))

for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", out,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_tree: {patch} does not apply:\n{result.stdout}{result.stderr}")
    for name in os.listdir(out):
        if name.endswith((".rej", ".orig")):
            sys.exit(f"eco_tree: {patch} left {name}")

# the design file names the patched copy
design_path = os.path.join(out, "design.json")
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    return os.path.join(out, path) if os.path.exists(os.path.join(out, path)) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_tree: {out} from {len(patches)} patches, {len(design['files'])} design files")
