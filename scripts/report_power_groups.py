#!/usr/bin/env python3
# Power by group from the sign-off power table

import collections
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def group_of(instance, cell):
    if re.fullmatch(r"hold\d+", instance):
        return "hold buffers"
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG") or instance.startswith("clkbuf") or instance.startswith("clkload") \
            or "clock_delay" in instance:
        return "clock network"
    if cell.startswith("SDF") or cell.startswith("DFF"):
        return "flops"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "physical"
    return "logic"


def unit_of(instance):
    first = instance.split(".")[0]
    return first if first.startswith("u_") else "no unit name"


def main():
    if len(sys.argv) != 2:
        fail("usage: scripts/report_power_groups.py SIGNOFF_OUT/power/instances.tsv")
    path = Path(sys.argv[1])
    print(f"reading {path}")
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(lines) < 2:
        fail(f"{path} holds no instance")
    header = lines[0].split("\t")
    for column in ("instance", "cell", "total_w"):
        if column not in header:
            fail(f"{path} has no column '{column}' (header: {' '.join(header)})")
    columns = {name: header.index(name) for name in header}

    # Sum each group, and the flops and logic by unit
    groups = collections.Counter()
    counts = collections.Counter()
    units = collections.Counter()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            instance = fields[columns["instance"]]
            cell = fields[columns["cell"]]
            power = float(fields[columns["total_w"]]) * 1e3
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unreadable line: {line}")
        group = group_of(instance, cell)
        groups[group] += power
        counts[group] += 1
        if group in ("flops", "logic"):
            units[(group, unit_of(instance))] += power

    total = sum(groups.values())
    print(f"{'group':<28} {'cells':>7} {'mW':>8} {'share':>7}")
    for group, power in groups.most_common():
        print(f"{group:<28} {counts[group]:>7} {power:8.3f} {100 * power / total:6.1f}%")
    print(f"{'total':<28} {sum(counts.values()):>7} {total:8.3f}")
    print()
    print(f"{'flops and logic by unit':<40} {'mW':>8}")
    for (group, unit), power in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{group + ' ' + unit:<40} {power:8.3f}")


main()
