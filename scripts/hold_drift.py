#!/usr/bin/env python3
"""Hold-slack drift by path class, from the global-route estimate to the routed extraction and sign-off."""
import argparse
import statistics
import sys


def read_flow(path, corner):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"hold_drift: unparsed line in {path}: {line!r}")
            if fields[0] == corner:
                slacks[fields[1].replace("\\", "")] = (fields[2].replace("\\", ""), float(fields[3]))
    if not slacks:
        sys.exit(f"hold_drift: no {corner} endpoint in {path}")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                slacks[fields[5]] = (fields[6], float(fields[4]) * 1000)
    if not slacks:
        sys.exit(f"hold_drift: no hold slack in {path}")
    return slacks


def path_class(endpoint, startpoint):
    if "/" not in startpoint:
        return "port to flop"
    if endpoint.endswith("/SI"):
        return "flop to scan input"
    if ".macro/" in endpoint:
        return "flop to macro pin"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grt")
    parser.add_argument("routed")
    parser.add_argument("signoff")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--below", type=float, default=30.0,
                        help="judge endpoints under this slack at global route or at sign-off, ps")
    args = parser.parse_args()

    grt = read_flow(args.grt, args.corner)
    routed = read_flow(args.routed, args.corner)
    signoff = read_signoff(args.signoff)

    classes = {}
    missing = 0
    for endpoint, (startpoint, slack) in grt.items():
        if endpoint not in routed or endpoint not in signoff:
            if slack < args.below:
                missing += 1
            continue
        if min(slack, signoff[endpoint][1]) >= args.below:
            continue
        drift_routed = slack - routed[endpoint][1]
        drift_signoff = slack - signoff[endpoint][1]
        classes.setdefault(path_class(endpoint, startpoint), []).append(
            (drift_routed, drift_signoff, endpoint, slack, signoff[endpoint][1]))

    print(f"endpoints under {args.below} ps at global route or sign-off ({args.corner}): "
          f"{sum(len(v) for v in classes.values())}, {missing} not found in both later tables")
    print(f"{'class':20} {'count':>6} {'routed mean':>12} {'routed p99':>11} {'routed max':>11} "
          f"{'sign-off mean':>14} {'sign-off p99':>13} {'sign-off max':>13}")
    for name in ["port to flop", "flop to scan input", "flop to macro pin", "other"]:
        rows = classes.get(name, [])
        if not rows:
            print(f"{name:20} {0:6}")
            continue
        routed_drift = sorted(row[0] for row in rows)
        signoff_drift = sorted(row[1] for row in rows)
        p99 = lambda values: values[min(len(values) - 1, int(0.99 * len(values)))]
        print(f"{name:20} {len(rows):6} {statistics.mean(routed_drift):12.1f} {p99(routed_drift):11.1f} "
              f"{routed_drift[-1]:11.1f} {statistics.mean(signoff_drift):14.1f} {p99(signoff_drift):13.1f} "
              f"{signoff_drift[-1]:13.1f}")
    print("largest drift to sign-off, by class:")
    for name, rows in classes.items():
        for row in sorted(rows, key=lambda row: -row[1])[:3]:
            print(f"  {name}: {row[2]} {row[3]:.1f} ps at global route, {row[4]:.1f} at sign-off, drift {row[1]:.1f}")


if __name__ == "__main__":
    main()
