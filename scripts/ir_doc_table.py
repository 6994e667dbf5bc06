#!/usr/bin/env python3
# ============================================================================
# ir_doc_table.py : per-instance drop table for the grid datasheet
# ============================================================================

import argparse
import json
import re
import sys
import textwrap

SUPPLY_V = 0.70


def stop(message):
    print(f"ir_doc_table: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        stop(f"{path} has no figure {name}")
    return float(value)


def table(rows):
    widths = [max(len(row[column]) for row in rows if row) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in rows:
        if not row:
            lines.append(rule)
            continue
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--tile-report", required=True)
parser.add_argument("--array-report", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--tile-run", required=True)
parser.add_argument("--array-run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# IR table of check-ir-sum
# ----------------------------------------------------------------------------
try:
    lines = open(arguments.table).read().splitlines()
except OSError as error:
    stop(f"{arguments.table} can't be read: {error}")

verdict = None
tile_mv = {}
own_mv = {}
named = None
named_mw = None
scale = None
instances = []
for number, line in enumerate(lines, 1):
    if match := re.match(r"# Written by scripts/ir_sum.tcl: .* sum times ([0-9.]+) in %", line):
        scale = float(match.group(1))
    elif match := re.match(r"# verdict (PASS|FAIL), (\d+) findings over (\d+) instance rails", line):
        verdict = match.groups()
    elif match := re.match(r"# tile (VDD|VSS) worst ([0-9.]+) mV at ([0-9.]+) mW \((\S+)\)", line):
        tile_mv[match.group(1)] = float(match.group(2))
        named_mw = float(match.group(3))
        named = match.group(4)
    elif match := re.match(r"# array (VDD|VSS) worst away from the tile pins ([0-9.]+) mV", line):
        own_mv[match.group(1)] = float(match.group(2))
    elif line.startswith("#") or line.startswith("instance "):
        continue
    else:
        fields = line.split()
        if len(fields) != 8 or not re.fullmatch(r"g_row\[\d\]\.g_col\[\d\]\.u_tile", fields[0]):
            stop(f"{arguments.table} line {number} is not an instance row: '{line}'")
        try:
            instances.append([fields[0]] + [float(field) for field in fields[1:]])
        except ValueError:
            stop(f"{arguments.table} line {number} has a field that is not a number: '{line}'")

if scale is None or verdict is None or set(tile_mv) != {"VDD", "VSS"} or set(own_mv) != {"VDD", "VSS"}:
    stop(f"{arguments.table} lacks its header lines (scale, verdict, tile and array drops)")
if not instances:
    stop(f"{arguments.table} has no instance rows")

# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
reports = {}
for level, path in (("tile", arguments.tile_report), ("array", arguments.array_report)):
    try:
        reports[level] = json.load(open(path))
    except (OSError, ValueError) as error:
        stop(f"{path} can't be read: {error}")
tile_power = figure(reports["tile"], arguments.tile_report, "power_mw")
tile_drop = figure(reports["tile"], arguments.tile_report, "ir_drop_mv")
array_power = figure(reports["array"], arguments.array_report, "power_mw")
array_drop = figure(reports["array"], arguments.array_report, "ir_drop_mv")
macro_power = figure(reports["array"], arguments.array_report, "macro_power_mw")

# The table must have been summed from these two runs' drop outputs.
if abs(max(tile_mv.values()) - tile_drop) > 0.0005:
    stop(f"the table's tile drop {max(tile_mv.values()):.3f} mV is not {arguments.tile_report}'s {tile_drop:.3f} mV")
if abs(max(own_mv.values()) - array_drop) > 0.0005:
    stop(f"the table's array drop {max(own_mv.values()):.3f} mV is not {arguments.array_report}'s {array_drop:.3f} mV")

# ----------------------------------------------------------------------------
# Fragment
# ----------------------------------------------------------------------------
def tile_name(instance):
    row, column = re.findall(r"\d", instance)[:2]
    return f"``{instance.removesuffix('.u_tile')}``", f"({row},{column})"


rows = [["Instance", "Tile", "Power", "VDD", "VDD", "VDD", "VSS", "VSS", "VSS"],
        ["", "", "(mW)", "array", "tile", "sum", "array", "tile", "sum"],
        ["", "", "", "(mV)", "(mV)", "(%)", "(mV)", "(mV)", "(%)"],
        []]
for name, power, vdd_array, vdd_tile, vdd_pct, vss_array, vss_tile, vss_pct in instances:
    rows.append([*tile_name(name), f"{power:.2f}", f"{vdd_array:.3f}", f"{vdd_tile:.3f}", f"{vdd_pct:.2f}",
                 f"{vss_array:.3f}", f"{vss_tile:.3f}", f"{vss_pct:.2f}"])
rows.append(["array's own cells", "", "", f"{own_mv['VDD']:.3f}", "", "", f"{own_mv['VSS']:.3f}", "", ""])

worst = max([(row[4], "VDD", row[0]) for row in instances] + [(row[7], "VSS", row[0]) for row in instances])
per_tile = macro_power / len(instances)

basis = [["Column", "Power it rests on", "Run"],
         []]
basis.append(["Power", "each instance's workload power over the steady window, flow estimate", f"{arguments.run}"])
basis.append(["", "at TT (``make power-tiles``)", ""])
basis.append(["VDD and VSS array", f"array power check, {array_power:.1f} mW, every tile drawn at", f"{arguments.array_run}"])
basis.append(["", f"{per_tile:.2f} mW (``power.macro_mw``)", ""])
basis.append(["VDD and VSS tile", "worst drop of the tile's own run at its sign-off power,", f"{arguments.tile_run}"])
basis.append(["", f"{tile_power:.2f} mW, times P / {named_mw:.3f} mW", ""])
basis.append(["VDD and VSS sum", f"{scale:g} times array plus tile, in % of {SUPPLY_V:.2f} V", f"{arguments.run}"])

prose = textwrap.TextWrapper(width=74)
out = [".. Generated by scripts/ir_doc_table.py (make doc-ir-table) from the table of",
       f".. check-ir-sum and the sign-off reports of run {arguments.run}. Not edited by hand.",
       "",
       *prose.wrap(f"The drop of every tile instance in run {arguments.run} is given below. Drops are in "
                   f"mV at workload power, and each sum is {scale:g} times the two in % of {SUPPLY_V:.2f} V."),
       "",
       *table(rows),
       "",
       *prose.wrap(f"The worst sum is {worst[0]:.2f}% on tile {tile_name(worst[2])[1]}, {worst[1]}, and "
                   f"check-ir-sum gave {verdict[0]} with {verdict[1]} findings over {verdict[2]} instance rails. "
                   f"The columns rest on the powers and runs given below. P is the instance's power in the "
                   f"Power column, and the tile's own run is loaded with the activity of "
                   f"``{named.removesuffix('.u_tile')}``, whose estimate is {named_mw:.3f} mW."),
       "",
       *table(basis),
       ""]
try:
    with open(arguments.out, "w") as file:
        file.write("\n".join(out))
except OSError as error:
    stop(f"{arguments.out} can't be written: {error}")
print(f"ir_doc_table: wrote {arguments.out} from {len(instances)} instances, worst {worst[0]:.2f}% ({worst[1]})")
