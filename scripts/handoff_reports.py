#!/usr/bin/env python3
"""Hand-off latency and fanout reports"""

import csv
import re
import sys
import textwrap

# Speed grades by sign-off configuration
GRADES = ("tessellator", "tessellator_1g2")


def fail(message):
    sys.exit(f"FAIL: {message}")


def section(lines, title):
    """Lines of an RST section, from its underline to the next heading of any level."""
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"([=~\-^])\1+", lines[index + 1].strip()):
            body = []
            for position in range(index + 2, len(lines)):
                if position + 1 < len(lines) and lines[position].strip() and \
                        re.fullmatch(r"([=~\-^])\1{2,}", lines[position + 1].strip()) and \
                        len(lines[position + 1].strip()) == len(lines[position].strip()):
                    break
                body.append(lines[position])
            return body
    fail(f"the specification has no section '{title}'")


def simple_table(lines):
    """Rows of the first simple RST table, as lists of cells, header first."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(borders) < 3:
        fail("no table found in the section")
    first, header, last = borders[0], borders[1], borders[2]
    spans = [match.span() for match in re.finditer(r"=+", lines[first])]

    def cells(line):
        row = []
        for number, (start, end) in enumerate(spans):
            stop = len(line) if number == len(spans) - 1 else spans[number + 1][0]
            row.append(line[start:stop].strip())
        return row

    rows = [cells(line) for line in lines[first + 1:header] if line.strip()]
    for line in lines[header + 1:last]:
        if not line.strip():
            continue
        row = cells(line)
        if row[0] == "" and rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
        else:
            rows.append(row)
    return rows


def plain(text):
    return re.sub(r"``([^`]+)``", r"\1", text)


def paragraphs(lines):
    found, current = [], []
    for line in lines:
        if re.match(r"\d+\. ", line) and current:
            found.append(" ".join(current))
            current = []
        if line.strip():
            current.append(line.strip())
        elif current:
            found.append(" ".join(current))
            current = []
    if current:
        found.append(" ".join(current))
    return [plain(paragraph) for paragraph in found]


def latency_table(path):
    """Header lines and rows of the clock latency table of scripts/report_handoff.tcl."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = {}
    for line in lines[:8]:
        match = re.match(r"(Database|Parasitics|Mode)\s+(.*)", line)
        if match:
            header[match.group(1)] = match.group(2)
    try:
        start = lines.index("Clock latency") + 2
    except ValueError:
        fail(f"{path} has no clock latency table")
    rows = {}
    for line in lines[start:]:
        if not line.strip():
            break
        match = re.fullmatch(r"(\S+)\s+(.+?)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line}")
        rows[(match.group(1), match.group(2))] = match.groups()[2:]
    if not rows:
        fail(f"{path} has an empty clock latency table")
    return header, rows


def latency(output, specification, record, slow, fast):
    with open(specification) as stream:
        spec = stream.read().splitlines()
    stages = simple_table(section(spec, "Latency of the first point"))
    acceptance = paragraphs(section(spec, "Acceptance"))
    holds = [paragraph for paragraph in acceptance if "exactly L" in paragraph]
    rule = [paragraph for paragraph in acceptance if paragraph.startswith(("1.", "2.", "3.")) or "every one of" in paragraph]
    if not holds or len(rule) < 4:
        fail("the acceptance rule or the latency condition is missing from the specification")
    cycles = re.search(r"L = (\d+) cycles", holds[0])
    if not cycles:
        fail("the specification gives no value of L")
    last_stage = stages[-1][0]
    if last_stage != cycles.group(1):
        fail(f"the stage table ends at cycle {last_stage}, but L is {cycles.group(1)}")

    # Both speed grades run the same bench, so their recorded figures must agree
    recorded = {}
    with open(record) as stream:
        for row in csv.DictReader(stream):
            if row["name"] in GRADES:
                recorded.setdefault(row["figure"], {})[row["name"]] = row["value"]
    figures = {}
    for figure in ("bench_first_point_latency", "first_point_latency_spread"):
        if figure not in recorded:
            fail(f"{record} has no figure {figure} for {' or '.join(GRADES)}")
        values = recorded[figure]
        if len(set(values.values())) != 1:
            fail(f"the grades' records differ in {figure}: {values}")
        figures[figure] = next(iter(values.values()))
    configurations = " and ".join(sorted(recorded["bench_first_point_latency"]))
    bench = int(figures["bench_first_point_latency"])
    if bench != int(cycles.group(1)) + 1:
        fail(f"the bench counts {bench} edges, not L + 1 = {int(cycles.group(1)) + 1}")

    slow_header, slow_rows = latency_table(slow)
    fast_header, fast_rows = latency_table(fast)
    groups = [key for key in slow_rows if key in fast_rows]
    if not any("port registers" in group for _, group in groups):
        fail("the latency reports list no port registers")

    width = 96
    lines = [
        "Tessellator first-point latency and clock insertion",
        "",
        "First point",
        f"  L = {cycles.group(1)} cycles from the edge that accepts a patch to the edge at which the port",
        f"  register raises point_valid with its first beat. The bench counts L + 1 = {bench} edges from",
        "  the accepting edge to the edge that takes the beat.",
        f"  Bench figure: first_point_latency {bench}, spread {figures['first_point_latency_spread']}"
        f" ({record}, the sign-off record of {configurations}).",
        "",
        "Conditions (specification, Acceptance)",
    ]
    for paragraph in rule + holds:
        lines += textwrap.wrap(paragraph, width, initial_indent="  ", subsequent_indent="     "
                               if paragraph[:2] in ("1.", "2.", "3.") else "  ")
    lines += ["", "Stages (specification, Latency of the first point)",
              f"  {stages[0][0]}, {plain(stages[0][1])}"]
    label = max(len(row[0]) for row in stages)
    for row in stages[1:]:
        lines += textwrap.wrap(plain(row[1]), width - label - 4, initial_indent=f"  {row[0]:<{label}}  ",
                               subsequent_indent=" " * (label + 4))
    lines += [
        "",
        "Clock insertion delay, ps",
        "  Propagated arrival from the clock pin, driven as the constraints drive it, midway between early\n  and late under the 5% derates.",
        f"  SS: {slow_header.get('Database', '?')}, parasitics {slow_header.get('Parasitics', '?')}",
        f"  FF: {fast_header.get('Database', '?')}, parasitics {fast_header.get('Parasitics', '?')}",
        "",
        f"  {'Clock':<9} {'Sinks':<20} {'Count':>6}  {'SS min / mean / max':>24}  {'FF min / mean / max':>24}",
    ]
    for key in groups:
        count, *slow_times = slow_rows[key]
        _, *fast_times = fast_rows[key]
        lines.append(f"  {key[0]:<9} {key[1]:<20} {count:>6}  {' / '.join(slow_times):>24}  {' / '.join(fast_times):>24}")
    write(output, lines)


def fanout_stage(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    found = {"drivers": []}
    for line in lines:
        key, _, value = line.partition(" ")
        if key == "driver":
            found["drivers"].append(value.split(" "))
        elif key in ("stage", "database", "flops", "largest"):
            found[key] = value
        else:
            fail(f"unparsed line in {path}: {line}")
    if not {"stage", "database", "flops", "largest"} <= found.keys() or not found["drivers"]:
        fail(f"{path} is incomplete")
    return found


def fanout(output, reports):
    stages = [fanout_stage(path) for path in reports]
    lines = ["Tessellator flop fanout", "",
             "A load is a cell pin or a port on the net of a flop output.", ""]
    lines.append(f"{'Stage':<10} {'Flops':>7} {'Largest':>8}  Database")
    for stage in stages:
        lines.append(f"{stage['stage']:<10} {stage['flops']:>7} {stage['largest']:>8}  {stage['database']}")
    for stage in stages:
        lines += ["", f"Ten largest flop drivers after {stage['stage']}",
                  f"  {'Loads':>5}  {'Driver pin':<56} {'Cell':<24} Net"]
        for loads, pin, cell, net in stage["drivers"]:
            lines.append(f"  {loads:>5}  {pin:<56} {cell:<24} {net}")
    write(output, lines)


def write(output, lines):
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_reports: wrote {output}")


if len(sys.argv) >= 3 and sys.argv[1] == "latency" and len(sys.argv) == 7:
    latency(*sys.argv[2:])
elif len(sys.argv) >= 3 and sys.argv[1] == "fanout":
    fanout(sys.argv[2], sys.argv[3:])
else:
    sys.exit("usage: handoff_reports.py latency OUT SPEC RECORD SLOW FAST | fanout OUT REPORT...")
