#!/usr/bin/env python3
"""Hand-off manifest"""

import hashlib
import os
import subprocess
import sys
import time

# Speed grades by configuration, with core_clk's func period
GRADES = {"tessellator": "943 ps (1.06 GHz)", "tessellator_1g2": "833 ps (1.2 GHz)"}
DESCRIPTIONS = {
    "tessellator.gds": "layout with fill, streamed from the final DEF",
    "tessellator.lef": "abstract: pins by side and layer, obstructions over M1 to M7",
    "tessellator.v": "netlist without physical cells",
    "tessellator_pg.v": "netlist with physical cells and supply connections",
    "tessellator_slow.spef": "parasitics, slow corner",
    "tessellator_fast.spef": "parasitics, fast corner",
    "latency.rpt": "first-point latency and port-register clock latency at SS and FF",
    "fanout.rpt": "flop fanout after placement and after routing",
}
for grade, period in GRADES.items():
    DESCRIPTIONS[f"{grade}_slow.lib"] = f"timing model, SS, func, core_clk at {period}"
    DESCRIPTIONS[f"{grade}_fast.lib"] = f"timing model, FF, func, core_clk at {period}"
    DESCRIPTIONS[f"{grade}_func.sdc"] = f"constraints, func mode, core_clk at {period}"
    DESCRIPTIONS[f"{grade}_shift.sdc"] = f"constraints, shift mode, grade of core_clk at {period}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def write(folder, database, commit, views):
    missing = [view for view in views if not os.path.isfile(os.path.join(folder, view))]
    if missing:
        sys.exit(f"FAIL: missing views: {' '.join(missing)}")
    unknown = sorted(set(views) - set(DESCRIPTIONS))
    if unknown or len(set(views)) != len(DESCRIPTIONS):
        sys.exit(f"FAIL: the views given are not the hand-off set (unknown: {' '.join(unknown) or 'none'},"
                 f" missing: {' '.join(sorted(set(DESCRIPTIONS) - set(views))) or 'none'})")
    checkout = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        checkout += " with uncommitted changes"
    built = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(database)))

    lines = [
        "Tessellator hand-off manifest",
        "",
        f"Database          {os.path.abspath(database)}",
        f"Database written  {built}",
        f"Database sha256   {sha256(database)}",
        f"Database commit   {commit}",
        f"Views written at  {checkout}",
        "",
        f"{'File':<26} {'Bytes':>11}  {'sha256':<64}  Content",
    ]
    for view in views:
        path = os.path.join(folder, view)
        print(f"handoff_manifest: hashing {view}")
        lines.append(f"{view:<26} {os.path.getsize(path):>11}  {sha256(path)}  {DESCRIPTIONS[view]}")
    with open(os.path.join(folder, "manifest.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {os.path.join(folder, 'manifest.txt')} with {len(views)} files")


def check(folder):
    lines = open(os.path.join(folder, "manifest.txt")).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("File ")), None)
    if start is None:
        sys.exit("FAIL: the manifest has no file table")
    rows = [line.split() for line in lines[start + 1:] if line.strip()]
    problems = []
    for row in rows:
        path = os.path.join(folder, row[0])
        digest = sha256(path) if os.path.isfile(path) else "missing"
        if digest != row[2]:
            problems.append(f"{row[0]} has sha256 {digest}, the manifest {row[2]}")
    listed = [row[0] for row in rows]
    for view in sorted(set(DESCRIPTIONS) - set(listed)):
        problems.append(f"{view} is not in the manifest")
    for view in sorted(set(listed) - set(DESCRIPTIONS)):
        problems.append(f"{view} is in the manifest but is no hand-off view")
    if len(listed) != len(set(listed)):
        problems.append("the manifest lists a file twice")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: {len(rows)} files match their manifest entries")


if len(sys.argv) >= 5 and sys.argv[1] == "write":
    write(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
elif len(sys.argv) == 3 and sys.argv[1] == "check":
    check(sys.argv[2])
else:
    sys.exit("usage: handoff_manifest.py write HANDOFF DATABASE COMMIT VIEW... | check HANDOFF")
