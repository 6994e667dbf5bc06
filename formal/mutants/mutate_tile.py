#!/usr/bin/env python3
# ============================================================================
# mutate_tile.py : mutated and reference tile netlists for the mutant proofs
# ============================================================================

import argparse
import json
import re
import sys

MODES = ("stuck_at_0", "stuck_at_1", "inverted")


def fail(message):
    sys.exit(f"mutate_tile: {message}")


# ----------------------------------------------------------------------------
# Survivor table
# ----------------------------------------------------------------------------
def read_rows(path):
    rows = []
    for line in open(path):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 10:
            fail(f"{path}: a row needs 10 fields: {line.strip()}")
        keys = ("number", "draw", "type", "source", "pins", "change", "bit", "mode", "context", "claim")
        row = dict(zip(keys, fields))
        row["bit"] = int(row["bit"])
        if row["mode"] not in MODES:
            fail(f"unknown mode {row['mode']}")
        rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Nets by name
# ----------------------------------------------------------------------------
def net_bits(module, text):
    """Bits of NAME, NAME[k] or NAME[high:low] in the flat module."""
    found = re.fullmatch(r"(.*?)(?:\[(\d+)(?::(\d+))?\])?", text)
    name, high, low = found[1], found[2], found[3]
    net = module["netnames"].get(name)
    if net is None and high is not None:
        net, name, high, low = module["netnames"].get(text), text, None, None
    if net is None:
        fail(f"no net {text}")
    bits, offset = net["bits"], net.get("offset", 0)
    if high is None:
        return list(bits)
    high = int(high)
    low = high if low is None else int(low)
    return [bits[index - offset] for index in range(low, high + 1)]


def readers_of(module):
    readers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    readers.setdefault(bit, set()).add(name)
    return readers


def named_bits(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name)
    return names


def feeds(module, cell_name, target, readers, names):
    """True when the first named nets reached forward from the cell include target."""
    level, seen = [cell_name], {cell_name}
    while level:
        outputs = [bit for other in level for port, bits in module["cells"][other]["connections"].items()
                   if module["cells"][other]["port_directions"][port] == "output" for bit in bits]
        reached = set().union(*(names.get(bit, set()) for bit in outputs))
        if reached:
            return target in reached
        level = list({reader for bit in outputs for reader in readers.get(bit, ())} - seen)
        seen.update(level)
    return False


# ----------------------------------------------------------------------------
# Locate and mutate
# ----------------------------------------------------------------------------
def locate(module, row):
    readers, names = readers_of(module), named_bits(module)
    wanted = dict(item.split("=", 1) for item in row["pins"].split(","))
    matches = []
    for name, cell in module["cells"].items():
        if cell["type"] != row["type"]:
            continue
        source = cell["attributes"].get("src", "")
        if not any(span.startswith(row["source"] + ":") or span.startswith(row["source"] + ".")
                   for span in source.split("|")):
            continue
        ok = True
        for pin, net in wanted.items():
            if pin == "feeds":
                ok = ok and feeds(module, name, net, readers, names)
            else:
                ok = ok and cell["connections"].get(pin) == net_bits(module, net)
        if ok:
            matches.append(name)
    if len(matches) != 1:
        fail(f"mutant {row['number']}: {len(matches)} cells match, need exactly one: {matches}")
    return matches[0]


def mutate(module, row):
    cells = module["cells"]
    name = locate(module, row)
    cell = cells[name]
    port, index, mode = row["change"], row["bit"], row["mode"]
    old = cell["connections"][port][index]
    fresh = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    if mode == "inverted":
        new = fresh
        source = old
        if cell["port_directions"][port] == "output":
            source = fresh + 1
        cells[f"$mutant{row['number']}"] = {
            "hide_name": 1, "type": "$not", "attributes": {},
            "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [source], "Y": [new]},
        }
    else:
        new = "0" if mode == "stuck_at_0" else "1"
    if cell["port_directions"][port] == "input":
        cell["connections"][port][index] = new
    else:
        # An output bit changes for every reader and for the top ports
        if mode == "inverted":
            cell["connections"][port][index] = source
        for other_name, other in cells.items():
            if other_name == f"$mutant{row['number']}":
                continue
            for pin, bits in other["connections"].items():
                if other["port_directions"][pin] == "input":
                    bits[:] = [new if bit == old else bit for bit in bits]
        for top_port in module["ports"].values():
            if top_port["direction"] == "output":
                top_port["bits"][:] = [new if bit == old else bit for bit in top_port["bits"]]
        if mode != "inverted":
            for net in module["netnames"].values():
                net["bits"][:] = [new if bit == old else bit for bit in net["bits"]]
    return name


# ----------------------------------------------------------------------------
# Context and clock gates
# ----------------------------------------------------------------------------
def tie(module, context):
    """Drive tied inputs with their constant, as the array does, and drop them as ports."""
    if context == "none":
        return
    for item in context.split(","):
        port_name, value = item.split("=")
        port = module["ports"].pop(port_name, None)
        if port is None:
            fail(f"no input {port_name}")
        constant = [str((int(value) >> k) & 1) for k in range(len(port["bits"]))]
        mapping = dict(zip(port["bits"], constant))
        for cell in module["cells"].values():
            for bits in cell["connections"].values():
                bits[:] = [mapping.get(bit, bit) for bit in bits]
        for net in module["netnames"].values():
            net["bits"][:] = [mapping.get(bit, bit) for bit in net["bits"]]


def ungate(module):
    """Flops behind a clock gate become enable flops on the core clock.

    The gate's latch is open while the clock is low, so the flops take an
    edge exactly when the latch input is 1 before the rising edge. The proof
    then has one clock, which the AIGER model needs.
    """
    cells = module["cells"]
    clock = module["ports"]["core_clk"]["bits"][0]
    latches = {name: cell for name, cell in cells.items() if cell["type"] == "$dlatch"}
    gated = {}
    for name, latch in latches.items():
        if latch["connections"]["EN"] != [clock] or int(str(latch["parameters"]["EN_POLARITY"]), 2) != 0:
            fail(f"latch {name} is not a clock gate on core_clk")
        enable, held = latch["connections"]["D"][0], latch["connections"]["Q"][0]
        for other_name, other in cells.items():
            if other["type"] == "$and" and sorted(map(str, other["connections"]["A"] + other["connections"]["B"])) == sorted(map(str, [clock, held])):
                gated[other["connections"]["Y"][0]] = (enable, other_name, name)
    converted = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in ("$dff",) or cell["connections"]["CLK"][0] not in gated:
            continue
        enable = gated[cell["connections"]["CLK"][0]][0]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        converted += 1
    for bit, (_, gate_name, latch_name) in gated.items():
        cells.pop(gate_name, None)
        cells.pop(latch_name, None)
    for name, cell in cells.items():
        if cell["type"] in ("$dff", "$dffe") and cell["connections"]["CLK"] != [clock]:
            fail(f"flop {name} has a clock other than core_clk")
        if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr"):
            fail(f"latch {name} is left")
    return converted


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="elaborated tile (Yosys JSON)")
    parser.add_argument("survivors", help="survivor table")
    parser.add_argument("row", type=int, help="row of the table, from 0")
    parser.add_argument("folder", help="output folder")
    args = parser.parse_args()

    row = read_rows(args.survivors)[args.row]
    design = json.load(open(args.design))
    top = "cgra_tile"

    # Simulation netlist: the mutant alone, as sign-off simulates it
    simulated = json.loads(json.dumps(design))
    cell = mutate(simulated["modules"][top], row)
    json.dump(simulated, open(f"{args.folder}/mutant_sim.json", "w"))

    # Proof netlists: both with the context and with enable flops
    for kind in ("gold", "gate"):
        copy = json.loads(json.dumps(design))
        module = copy["modules"][top]
        if kind == "gate":
            mutate(module, row)
        tie(module, row["context"])
        count = ungate(module)
        copy["modules"] = {kind: module}
        json.dump(copy, open(f"{args.folder}/{kind}.json", "w"))

    print(f"mutate_tile: mutant {row['number']}: cell {cell}, pin {row['change']} bit {row['bit']} {row['mode']}; "
          f"context {row['context']}; {count} gated flops on core_clk; claim {row['claim']}")


if __name__ == "__main__":
    main()
