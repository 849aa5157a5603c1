#!/usr/bin/env python3
"""Integration tables from the hand-off views and the sign-off report"""

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

INTERFACES = [
    ("Patch", r"patch_"),
    ("Point", r"point_"),
    ("Triangle", r"tri_"),
    ("APB", r"apb_"),
    ("Core clock and reset", r"core_(clk|rst_n)$"),
    ("Scan and test", r"(scan_|test_mode$)"),
]
TOLERANCE = 0.001


def fail(message):
    sys.exit(f"FAIL: {message}")


def interface(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    fail(f"port {name} belongs to no interface")


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        fail(f"{path} has no SIZE")
    width, height = map(float, size.groups())
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body).group(1)
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, *map(float, line.split()[1:5])))
        pins[name] = (use, direction, shapes)
    if not pins:
        fail(f"{path} has no pins")
    return width, height, pins


def side(rect, width, height):
    _, left, bottom, right, top = rect
    if left <= TOLERANCE:
        return "west"
    if right >= width - TOLERANCE:
        return "east"
    if bottom <= TOLERANCE:
        return "south"
    if top >= height - TOLERANCE:
        return "north"
    return "inside"


def table(header, rows):
    """A simple RST table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


def pin_rows(width, height, pins):
    groups = {}
    for name, (use, direction, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes")
        rect = shapes[0]
        edge = side(rect, width, height)
        centre = (rect[1] + rect[3]) / 2 if edge in ("south", "north") else (rect[2] + rect[4]) / 2
        key = (interface(name), edge, rect[0])
        groups.setdefault(key, []).append((centre, direction))
    rows = []
    order = [label for label, _ in INTERFACES]
    for (label, edge, layer), entries in sorted(groups.items(), key=lambda item: order.index(item[0][0])):
        axis = "x" if edge in ("south", "north") else "y"
        centres = [centre for centre, _ in entries]
        inputs = sum(1 for _, direction in entries if direction == "INPUT")
        rows.append([label, edge, layer, inputs, len(entries) - inputs,
                     f"{axis} {min(centres):.3f} to {max(centres):.3f}"])
    return rows


def supply_rows(pins):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            fail(f"supply pin {net} is missing")
        shapes = pins[net][2]
        layers = {shape[0] for shape in shapes}
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        widths = {round(shape[3] - shape[1], 4) for shape in shapes}
        pitches = {round(b - a, 4) for a, b in zip(centres, centres[1:])}
        bottoms = {shape[2] for shape in shapes}
        tops = {shape[4] for shape in shapes}
        if len(layers) != 1 or len(widths) != 1 or len(pitches) > 1 or len(bottoms) != 1 or len(tops) != 1:
            fail(f"the {net} straps are not one regular set")
        rows.append([net, layers.pop(), len(shapes), f"{widths.pop():.3f}",
                     f"{pitches.pop():.1f}" if pitches else "-", f"x = {centres[0]:.3f} to {centres[-1]:.3f}",
                     f"y = {bottoms.pop():.3f} to {tops.pop():.3f}"])
    return rows


def feed_rows(configuration):
    # The sources may stand in a file that the configuration includes.
    sources = {}
    files = [Path(configuration)]
    while files:
        path = files.pop(0)
        with open(path, "rb") as stream:
            settings = tomllib.load(stream)
        sources.update(settings.get("power", {}).get("sources", {}))
        files += [Path(name) for name in settings.get("include", [])]
    rows = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            fail(f"{configuration} gives no power sources for {net}")
        layers = sorted({point[0] for point in points})
        heights = sorted({point[2] for point in points})
        rows.append([net, len(points), ", ".join(layers), ", ".join(f"{value:.1f}" for value in heights)])
    return rows


def latency_tables(path):
    lines = open(path).read().splitlines()
    header = {}
    for line in lines[:8]:
        match = re.match(r"(Database|Parasitics)\s+(.*)", line)
        if match:
            header[match.group(1)] = re.sub(r"\S*/", "", match.group(2))
    latency, outputs = {}, {}
    section = None
    for line in lines:
        if line in ("Clock latency", "SRAM clock pins") or line.startswith("Clock to output"):
            section = line.split(",")[0]
            continue
        fields = line.split()
        if section == "Clock latency" and len(fields) >= 6 and fields[0] != "Clock":
            latency[(fields[0], " ".join(fields[1:-4]))] = fields[-4:]
        elif section == "Clock to output" and len(fields) == 5 and fields[0] != "Port" and fields[2] != "none":
            outputs[fields[0]] = (float(fields[3]), float(fields[4]))
    if not latency or not outputs:
        fail(f"{path} lacks its latency or clock-to-output table")
    return header, latency, outputs


def clock_rows(slow, fast):
    rows = []
    for key, values in slow.items():
        if key not in fast:
            fail(f"{key} is missing at the fast corner")
        count, *slow_times = values
        rows.append([f"``{key[0]}``", key[1], count, " / ".join(slow_times), " / ".join(fast[key][1:])])
    return rows


def output_rows(slow, fast):
    groups = {}
    for port, times in slow.items():
        if port not in fast:
            fail(f"{port} has no fast-corner clock-to-output")
        family = re.sub(r"\[\d+\]$", "", port)
        label = {"patch_ready": "``patch_ready``"}.get(family)
        if label is None:
            label = f"``{family.split('_')[0]}_*`` outputs"
        entry = groups.setdefault(label, [0, [], []])
        entry[0] += 1
        entry[1].append(times)
        entry[2].append(fast[port])
    rows = []
    for label, (count, slow_times, fast_times) in groups.items():
        rows.append([label, count,
                     f"{min(t[1] for t in slow_times):.1f} to {max(t[0] for t in slow_times):.1f}",
                     f"{min(t[1] for t in fast_times):.1f} to {max(t[0] for t in fast_times):.1f}"])
    return rows


def chain_rows(netlist):
    ports, cells, drivers = scan_shift.parse(netlist)
    owner = {}
    rows = []
    for chain in range(scan_shift.CHAINS):
        flops, inversions, error = scan_shift.trace_chain(chain, ports, cells, drivers, owner)
        if error:
            fail(f"chain {chain} {error}")
        rows.append([chain, f"``{scan_shift.DOMAINS[chain]}``", f"{len(flops):,}",
                     "inverted" if inversions % 2 else "true"])
    return rows


def signoff_rows(grade, report):
    data = json.load(open(report))
    checks = data["checks"]
    rows = []
    total = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), None)
    figures = checks["power"]["figures"]
    if total is None:
        fail(f"{report} has no total power")
    name = f"``{grade}``"
    rows.append([name, "Power", f"{figures['power_mw']['value']:.1f} mW",
                 re.sub(r"^[\d.]+ mW ", "", total)])
    for key, label in (("macro_power_mw", "SRAMs"), ("clock_power_mw", "clock network"),
                       ("leakage_power_mw", "leakage")):
        rows.append([name, f"Power, {label}", f"{figures[key]['value']:.1f} mW", "part of the total"])
    limit = None
    for item in checks["ir"]["items"]:
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)", item["text"])
        if not match:
            fail(f"unparsed drop item: {item['text']}")
        drop, limit, millivolts, where = match.groups()
        net = item["name"].split("/")[1]
        left = float(limit) - float(drop)
        rows.append([name, f"Drop on {net}", f"{float(drop):.2f}% ({float(millivolts):.1f} mV)",
                     f"{left:.2f}% ({left * float(millivolts) / float(drop):.1f} mV) of the {limit}% left"
                     f" above the M8 crossings, worst at {where.split(' (')[0]}"])
    return rows, data.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--configuration", required=True)
    parser.add_argument("--signoff", required=True, action="append", metavar="CONFIGURATION=REPORT",
                        help="sign-off report of each speed grade's configuration")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef)
    slow_header, slow_latency, slow_outputs = latency_tables(arguments.slow)
    _, fast_latency, fast_outputs = latency_tables(arguments.fast)
    print("integration_tables: tracing the scan chains")
    chains = chain_rows(arguments.netlist)
    results, verdicts = [], []
    for entry in arguments.signoff:
        grade, _, report = entry.partition("=")
        if not report:
            fail(f"--signoff takes CONFIGURATION=REPORT, not {entry}")
        rows, verdict = signoff_rows(grade, report)
        results += rows
        verdicts.append(f"``{grade}`` {verdict}")

    run = arguments.run
    tables = {
        "pins": table(["Interface", "Edge", "Layer", "Inputs", "Outputs", "Pin centres (um)"],
                      pin_rows(width, height, pins)),
        "supplies": table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres", "Span"],
                          supply_rows(pins)),
        "feeds": table(["Net", "Feed points", "Layer", "Heights of the M8 straps (um)"],
                       feed_rows(arguments.configuration)),
        "latency": table(["Clock", "Sinks", "Count", "SS min / mean / max (ps)", "FF min / mean / max (ps)"],
                         clock_rows(slow_latency, fast_latency)),
        "outputs": table(["Outputs", "Count", "SS, early to late (ps)", "FF, early to late (ps)"],
                         output_rows(slow_outputs, fast_outputs)),
        "chains": table(["Chain", "Clock", "Flops", "Polarity at scan_out"], chains),
        "results": table(["Configuration", "Figure", "Value", "Conditions"], results),
    }
    sources = {
        "pins": f"Run ``{run}``, from its abstract ({width:.2f} x {height:.2f} um).",
        "supplies": f"Run ``{run}``, from its abstract.",
        "feeds": f"Run ``{run}``, from the power sources of the sign-off configuration.",
        "latency": f"Run ``{run}``, from the clock latency reports of its final database"
                   f" ({slow_header.get('Database', '?')}, parasitics {slow_header.get('Parasitics', '?')}"
                   " and the fast twin).",
        "outputs": f"Run ``{run}``, from the same clock latency reports.",
        "chains": f"Run ``{run}``, traced through its final netlist.",
        "results": f"Run ``{run}``, from the sign-off report of each configuration (verdicts {', '.join(verdicts)}).",
    }
    os.makedirs(arguments.out, exist_ok=True)
    for name, lines in tables.items():
        path = os.path.join(arguments.out, f"{name}.rst")
        with open(path, "w") as stream:
            stream.write(".. Generated by scripts/integration_tables.py (make integration-tables); do not edit.\n\n")
            stream.write(f"{sources[name]}\n\n")
            stream.write("\n".join(lines) + "\n")
        print(f"integration_tables: wrote {path}")


main()
