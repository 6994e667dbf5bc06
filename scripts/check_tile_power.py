#!/usr/bin/env python3
# ============================================================================
# check_tile_power.py : array's tile power against the tile's sign-off
# ============================================================================

import argparse
import json
import sys
import tomllib


def stop(message):
    print(f"check_tile_power: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("report")
parser.add_argument("--macro", default="cgra_tile")
parser.add_argument("--tolerance-pct", type=float, default=1.0)
arguments = parser.parse_args()

# Array configuration
try:
    with open(arguments.config, "rb") as file:
        config = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    stop(f"{arguments.config} can't be read: {error}")
key = f"power.macro_mw.{arguments.macro}"
configured = config.get("power", {}).get("macro_mw", {}).get(arguments.macro)
if isinstance(configured, bool) or not isinstance(configured, (int, float)) or configured <= 0:
    stop(f"{arguments.config} gives no {key} in mW")

# Tile sign-off report
try:
    with open(arguments.report) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    stop(f"{arguments.report} can't be read: {error}")
signed = report.get("figures", {}).get("power_mw")
if isinstance(signed, bool) or not isinstance(signed, (int, float)) or signed <= 0:
    stop(f"{arguments.report} has no power_mw figure")

# Comparison
difference_pct = 100.0 * (configured - signed) / signed
summary = (f"{key} = {configured:.3f} mW in {arguments.config}, power_mw = {signed:.3f} mW "
           f"in {arguments.report} ({report.get('name', 'no name')}, {report.get('verdict', 'no verdict')}), "
           f"{difference_pct:+.2f}%")
if abs(difference_pct) > arguments.tolerance_pct:
    stop(f"{summary}, more than {arguments.tolerance_pct:g}% apart; renew {key} from the tile's sign-off")
print(f"check_tile_power: PASS, {summary}, within {arguments.tolerance_pct:g}%")
