#!/usr/bin/env python3
"""Patched copy of the design for an ECO"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

# Folders an ECO may patch, and the design keys that name their files
COPIED = ["rtl", "tb"]


def patched_paths(patch):
    paths = []
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            if not name.startswith("b/"):
                sys.exit(f"eco_copy: {patch}: path {name} does not start with b/")
            paths.append(name[2:])
    return paths


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scripts/eco_copy.py ECO_FOLDER... OUT_FOLDER")
    out = Path(sys.argv[-1])

    # The ECOs apply in the order given, each folder's patches in name order
    patches = []
    for eco in map(Path, sys.argv[1:-1]):
        found = sorted(eco.glob("*.patch"))
        if not found:
            sys.exit(f"eco_copy: no patch in {eco}")
        patches += found

    # Refuse patches outside the copied folders
    for patch in patches:
        for path in patched_paths(patch):
            if path.split("/")[0] not in COPIED:
                sys.exit(f"eco_copy: {patch} changes {path}, outside {', '.join(COPIED)}")

    # Copy the sources afresh
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)

    # Apply the patches, with no fuzz and no backup files
    for patch in patches:
        print(f"eco_copy: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco_copy: {patch} does not apply")

    # Point the design at the copy
    design = json.loads(Path("design.json").read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {len(patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
