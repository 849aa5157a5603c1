#!/usr/bin/env python3
# Speed grade period

import sys
import tomllib


def fail(message):
    sys.exit(f"grade_period: {message}")


if len(sys.argv) != 2:
    fail("usage: scripts/grade_period.py CONFIGURATION (tessellator or tessellator_1g2)")
name = sys.argv[1]
path = f"signoff/{name}.toml"
try:
    with open(path, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {path}: {error}")

# Take core_clk's func period from the mode tables, which sign-off passes to the SDC
periods = {mode.get("vars", {}).get("CORE_PERIOD_PS") for mode in modes}
if len(modes) != 2 or len(periods) != 1 or None in periods:
    fail(f"{path} must set one CORE_PERIOD_PS in the vars of both its modes, not {sorted(map(str, periods))}")
print(periods.pop())
