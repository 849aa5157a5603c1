#!/usr/bin/env python3
"""Held offers of +test=core_reset by lead and reset length, from a sweep's logs"""

import argparse
import pathlib
import re
import sys

WHERE = [
    (re.compile(r"core reset acting 2 edge\(s\) after the offer of patch (\d+)"), 0),
    (re.compile(r"core reset acting 1 edge\(s\) after the offer of patch (\d+)"), 1),
    (re.compile(r"core reset acting at the offer edge of patch (\d+)"), 2),
    (re.compile(r"core reset acting 1 edge\(s\) before the offer of patch (\d+)"), 3),
]
DONE = re.compile(r": pin low at edges (\d+) to (\d+), patch taken at edge (\d+), PATCHES (\d+)$")
NAME = re.compile(r"core_reset-([0-9.]+)-(\d+)\.log$")


def read_log(path):
    """Return the period, seed, verdict and held offers of one run's log"""
    match = NAME.search(path.name)
    if not match:
        sys.exit(f"held_offer_table: {path} is not named core_reset-PERIOD-SEED.log")
    period, seed = match.group(1), int(match.group(2))
    text = path.read_text()
    verdict = "PASS" if re.search(r"^BENCH PASS$", text, re.M) else None
    if re.search(r"^BENCH FAIL", text, re.M):
        verdict = "FAIL"
    if verdict is None:
        sys.exit(f"held_offer_table: {path} has no verdict")
    offers = []
    for line in text.splitlines():
        done = DONE.search(line)
        if not done:
            continue
        lead = None
        for pattern, value in WHERE:
            found = pattern.search(line)
            if found:
                lead = value
                patch = int(found.group(1))
        if lead is None:
            sys.exit(f"held_offer_table: unparsed held offer in {path}: {line}")
        first_low, last_low, accept, patches = (int(group) for group in done.groups())
        offers.append({"period": period, "seed": seed, "patch": patch, "lead": lead,
                       "length": last_low - first_low + 1, "offer": first_low + lead,
                       "acting": (first_low + 2, last_low + 2), "accept": accept,
                       "patches": patches})
    return period, seed, verdict, offers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", help="the patched sweep's log folder (BUILD/logs)")
    parser.add_argument("--locked", help="the locked sweep's log folder, whose failures are classed")
    args = parser.parse_args()

    # Read every core_reset run
    paths = sorted(pathlib.Path(args.logs).glob("core_reset-*.log"))
    if not paths:
        sys.exit(f"held_offer_table: no core_reset logs in {args.logs}")
    runs = [read_log(path) for path in paths]
    offers = [offer for run in runs for offer in run[3]]
    failed = [(run[0], run[1]) for run in runs if run[2] != "PASS"]
    periods = sorted({run[0] for run in runs}, reverse=True)
    print(f"held_offer_table: {len(runs)} runs of +test=core_reset at {', '.join(periods)} ns, "
          f"{len(failed)} failed, {len(offers)} held offers judged")

    # One row for each pair of lead and reset length
    print()
    print("lead length offers locked  accept-offer  example: period seed patch  offer  "
          "acting        accept  PATCHES")
    missing = []
    for lead in range(4):
        for length in range(1, 5):
            pair = [offer for offer in offers if offer["lead"] == lead and offer["length"] == length]
            locked = "offered" if length >= lead else "never"
            if not pair:
                missing.append((lead, length))
                print(f"{lead:>4} {length:>6} {0:>6}  {locked:<7} (none)")
                continue
            gaps = sorted({offer["accept"] - offer["offer"] for offer in pair})
            example = pair[0]
            acting = f"{example['acting'][0]} to {example['acting'][1]}"
            print(f"{lead:>4} {length:>6} {len(pair):>6}  {locked:<7} "
                  f"{gaps[0]:>+4} to {gaps[-1]:>+4}  "
                  f"{example['period']:>14} {example['seed']:>4} {example['patch']:>5} "
                  f"{example['offer']:>6}  {acting:<13} {example['accept']:>6}  "
                  f"{example['patches']:>7}")

    # Class the locked bench's failures, then judge the table
    if args.locked:
        class_locked(pathlib.Path(args.locked), offers)
    print()
    if missing:
        print("held_offer_table: pairs never taken: "
              + ", ".join(f"lead {lead} length {length}" for lead, length in missing))
    if failed:
        print("held_offer_table: failed runs: "
              + ", ".join(f"{period} ns seed {seed}" for period, seed in failed))
    if missing or failed:
        sys.exit(1)
    print("held_offer_table: all 16 pairs of lead and reset length taken, every run passed")


def class_locked(folder, offers):
    """Class the locked sweep's failures by the pair that the patched run of the seed drew"""
    drawn = {(offer["period"], offer["seed"], offer["patch"]): offer for offer in offers}
    classes = {}
    print()
    for path in sorted(folder.glob("core_reset-*.log")):
        period, seed, verdict, _ = read_log(path)
        if verdict == "PASS":
            continue
        reason = re.search(r"^BENCH FAIL (.*)$", path.read_text(), re.M).group(1)
        patch = None
        for pattern, _lead in WHERE:
            found = pattern.search(reason)
            if found:
                patch = int(found.group(1))
        offer = drawn.get((period, seed, patch))
        if offer is None or "not taken" not in reason:
            print(f"held_offer_table: locked {period} ns seed {seed} fails otherwise: {reason}")
            key = ("other", reason)
        else:
            key = (period, offer["lead"], offer["length"])
        classes[key] = classes.get(key, 0) + 1
    print("locked bench's failures: period lead length runs (the patch never offered)")
    for key in sorted(classes, key=str):
        print(f"  {key[0]:>6} {key[1]!s:>4} {key[2]!s:>6} {classes[key]:>4}")


if __name__ == "__main__":
    main()
