#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan shift simulation through every chain
# ============================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
LOCKUP = re.compile(r"^DLL\w*_ASAP7_75t_(L|R|SL)$")


class ScanError(Exception):
    pass


# Each tool runs in a session of its own with the calling make's settings
# taken out of its environment, and its whole process group is stopped at
# the time limit.
def run(command, log, limit_s=3 * 3600):
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            process.wait(timeout=limit_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ScanError(f"{command[0]} stopped after {limit_s} s, see {log}")
    if process.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        raise ScanError(f"{command[0]} failed, see {log}:\n{''.join(tail)}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Yosys reads the netlists against the kit's cells as black boxes and writes
# them out once as JSON for tracing and once as Verilog for the simulator.
# Later netlists replace modules of the same name, so that the tile netlist
# replaces any empty cgra_tile in the array netlist.
def read_netlists(top, netlists, out):
    script = os.path.join(out, "netlist.tcl")
    with open(script, "w") as stream:
        stream.write("source flow/common/libs.tcl\n")
        stream.write("foreach vt {LVT RVT SLVT} {\n")
        stream.write("  foreach lib [liberty_files TT $vt] {\n")
        stream.write("    yosys read_liberty -lib -ignore_miss_func $lib\n")
        stream.write("  }\n")
        stream.write("}\n")
        for index, netlist in enumerate(netlists):
            overwrite = "-overwrite " if index else ""
            stream.write(f"yosys read_verilog {overwrite}{netlist}\n")
        stream.write(f"yosys hierarchy -top {top}\n")
        stream.write(f"yosys write_verilog -noattr {out}/design.v\n")
        stream.write("yosys opt_clean\n")
        stream.write(f"yosys write_json {out}/design.json\n")
    run(["yosys", "-q", "-c", script], os.path.join(out, "netlist.log"))
    with open(os.path.join(out, "design.json")) as stream:
        modules = json.load(stream)["modules"]
    return {name: data for name, data in modules.items() if "blackbox" not in data.get("attributes", {})}


class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = data["ports"]
        self.cells = data["cells"]
        self.sinks = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    continue
                for index, bit in enumerate(bits):
                    self.sinks.setdefault(bit, []).append((cell_name, port, index))
        self.port_bits = {}
        for port, data_port in self.ports.items():
            for index, bit in enumerate(data_port["bits"]):
                if data_port["direction"] == "output":
                    self.port_bits.setdefault(bit, []).append((port, index))

    def output_bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise ScanError(f"{self.name}: {cell_name}/{port} drives no net")
        return bits[0]


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# From a scan input, each step follows buffers, inverters and lockup
# latches to exactly one scan input of a flop, a scan_in pin of a lower
# module, or a scan_out port. A lockup latch passes its bit in the same
# cycle, so it adds no length.
# A net that reaches none ends the chain open; one that reaches several
# forks it. Functional loads of a flop output are left behind because they
# lead to none of these.
class Tracer:
    def __init__(self, modules):
        self.modules = {name: Module(name, data) for name, data in modules.items()}
        self.chains = {}

    def continuations(self, module, bit):
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, index in module.port_bits.get(net, []):
                if port == "scan_out":
                    found.append(("out", index, parity))
            for cell_name, port, index in module.sinks.get(net, []):
                kind = module.cells[cell_name]["type"]
                if SCAN_FLOP.match(kind) and port == "SI":
                    found.append(("flop", cell_name, parity))
                elif kind in self.modules and port == "scan_in":
                    found.append(("module", (cell_name, index), parity))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and port == "A":
                    step = 1 if INVERTER.match(kind) else 0
                    stack.append((module.output_bit(cell_name, "Y"), parity ^ step))
                elif LOCKUP.match(kind) and port == "D":
                    stack.append((module.output_bit(cell_name, "Q"), parity))
        return found

    # Length, inversions and end of the chain that enters module at scan_in[index]
    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        start = module.ports.get("scan_in", {}).get("bits", [])
        if index >= len(start) or not isinstance(start[index], int):
            raise ScanError(f"{module_name}: no scan_in[{index}]")
        bit = start[index]
        length = 0
        parity = 0
        flops = []
        visited = set()
        while True:
            found = self.continuations(module, bit)
            if not found:
                raise ScanError(f"{module_name} chain {index} ends open after {length} flops")
            if len(found) > 1:
                places = ", ".join(str(item[1]) for item in found[:4])
                raise ScanError(f"{module_name} chain {index} forks after {length} flops, into {places}")
            kind, place, inversions = found[0]
            parity ^= inversions
            if kind == "out":
                result = (length, parity, place, flops)
                self.chains[key] = result
                return result
            if place in visited:
                raise ScanError(f"{module_name} chain {index} loops at {place}")
            visited.add(place)
            if kind == "flop":
                length += 1
                parity ^= 1
                flops.append(place)
                bit = module.output_bit(place, "QN")
            else:
                cell_name, lower_index = place
                lower = module.cells[cell_name]["type"]
                lower_length, lower_parity, lower_end, _ = self.chain(lower, lower_index)
                length += lower_length
                parity ^= lower_parity
                flops.append(f"{cell_name}:{lower_index}")
                bits = module.cells[cell_name]["connections"]["scan_out"]
                if not isinstance(bits[lower_end], int):
                    raise ScanError(f"{module_name}: {cell_name}/scan_out[{lower_end}] drives no net")
                bit = bits[lower_end]

    # Scan flops under a module, lower modules included
    def flop_count(self, module_name):
        count = 0
        for cell in self.modules[module_name].cells.values():
            if SCAN_FLOP.match(cell["type"]):
                count += 1
            elif cell["type"] in self.modules:
                count += self.flop_count(cell["type"])
        return count


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys builds models from the Liberty functions. It leaves out the clock
# gate, whose latch is a state table, so its model is written here: the
# enable is latched while CLK is low, and SE forces it open. Cells without
# pins (taps, fillers, decaps) get empty modules.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


# Cell types are taken from the written netlist, because opt_clean drops
# cells without pins from the JSON.
def write_models(modules, out):
    with open(os.path.join(out, "design.v")) as stream:
        netlist = stream.read()
    used = set()
    for match in re.finditer(r"^  (\S+) \S+\s+\((\s*\);)?", netlist, re.M):
        if match.group(1) not in modules:
            used.add((match.group(1), match.group(2) is None))

    script = os.path.join(out, "models.tcl")
    with open(script, "w") as stream:
        stream.write("source flow/common/libs.tcl\n")
        stream.write("foreach vt {LVT RVT SLVT} {\n")
        stream.write("  foreach lib [liberty_files TT $vt] {\n")
        stream.write("    yosys read_liberty -ignore_miss_func $lib\n")
        stream.write("  }\n")
        stream.write("}\n")
        stream.write(f"yosys write_verilog -noattr {out}/liberty_models.v\n")
    run(["yosys", "-q", "-c", script], os.path.join(out, "models.log"))

    with open(os.path.join(out, "liberty_models.v")) as stream:
        text = stream.read()
    bodies = {}
    for match in re.finditer(r"^module (\S+?)\s*\(.*?^endmodule\n", text, re.M | re.S):
        bodies[match.group(1).lstrip("\\")] = match.group(0)

    models = []
    for kind, connected in sorted(used):
        if CLOCK_GATE.match(kind):
            models.append(CLOCK_GATE_MODEL.format(name=kind))
        elif kind in bodies:
            models.append(bodies[kind])
        elif not connected:
            models.append(f"module {kind} ();\nendmodule\n")
        else:
            raise ScanError(f"no simulation model for cell {kind}")
    path = os.path.join(out, "models.v")
    with open(path, "w") as stream:
        stream.write("// Written by scripts/check_scan.py from the kit's Liberty functions.\n")
        stream.write("\n".join(models))
    return path


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Every chain shifts a pseudo-random stream of its own. Once a chain has
# filled, each scan_out is compared, at the falling edge, with the bit that
# entered its chain length cycles before, inverted once for every inversion
# on the way. A chain is compared over its own length, and over 64 bits at
# least, so that a short chain can't pass by chance.
def compare_count(length):
    return max(length, 64)


def write_bench(top, module, width, chains, out):
    clocks = {"core_clk", "stream_clk"}
    connections = []
    for port, data in module.ports.items():
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif data["direction"] == "input" and port.endswith("rst_n"):
            connections.append(f".{port}({{{len(data['bits'])}{{1'b1}}}})")
        elif data["direction"] == "input":
            connections.append(f".{port}({len(data['bits'])}'d0)")
    count = width
    cycles = max(length - 1 + compare_count(length) for _, length, _ in chains) + 1

    lines = [
        "// Written by scripts/check_scan.py for this netlist.",
        "`timescale 1ns/1ps",
        "module scan_bench;",
        "  reg clock = 1'b0;",
        f"  reg [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  reg [31:0] stream [0:{count - 1}];",
        f"  reg history [0:{count - 1}][0:{cycles - 1}];",
        f"  integer compared [0:{count - 1}];",
        f"  integer mismatched [0:{count - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "",
        f"  {top} dut (" + ",\n    ".join(connections) + ");",
        "",
        "  initial begin",
        f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "      stream[chain] = 32'h1d872b41 ^ (chain * 32'h9e3779b9);",
        "      compared[chain] = 0;",
        "      mismatched[chain] = 0;",
        "    end",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        stream[chain] = {stream[chain][30:0], stream[chain][31] ^ stream[chain][21] ^ stream[chain][1] ^ stream[chain][0]};",
        "        scan_in[chain] = stream[chain][0];",
        "        history[chain][cycle] = stream[chain][0];",
        "      end",
        "      #5 clock = 1'b1;",
        "      #5 clock = 1'b0;",
    ]
    for index, length, parity in chains:
        lines += [
            f"      if (cycle >= {length - 1} && cycle < {length - 1 + compare_count(length)}) begin",
            f"        compared[{index}] = compared[{index}] + 1;",
            f"        if (scan_out[{index}] !== (history[{index}][cycle - {length - 1}] ^ 1'b{parity})) begin",
            f"          if (mismatched[{index}] < 5)",
            f"            $display(\"MISMATCH chain {index} cycle %0d: out %b, expected %b\", cycle, scan_out[{index}], history[{index}][cycle - {length - 1}] ^ 1'b{parity});",
            f"          mismatched[{index}] = mismatched[{index}] + 1;",
            "        end",
            "      end",
        ]
    lines += ["    end"]
    for index, _, _ in chains:
        lines.append(f"    $display(\"CHAIN {index} compared %0d mismatched %0d\", compared[{index}], mismatched[{index}]);")
    lines += ["    $finish;", "  end", "endmodule", ""]
    path = os.path.join(out, "scan_bench.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return path


# Verilator flattening eight tiles into the array did not finish in 40
# minutes, so every module below the top is built once as a hierarchical
# block. That build can compile against a precompiled header that another
# job is still writing (a cc1plus bus error), so it runs one job at a time.
def mark_blocks(top, modules, out):
    path = os.path.join(out, "design.v")
    with open(path) as stream:
        netlist = stream.read()
    blocks = [name for name in modules if name != top]
    for name in blocks:
        netlist = re.sub(rf"^(module {re.escape(name)}\(.*?\);)", r"\1\n  /*verilator hier_block*/",
                         netlist, count=1, flags=re.M | re.S)
    with open(path, "w") as stream:
        stream.write(netlist)
    return bool(blocks)


# The build starts from an empty folder. A hierarchical build over the
# files of an earlier one launched Verilator again from every level, without
# end.
def simulate(paths, out, threads, hierarchical):
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-CFLAGS", "-O1", "--top-module", "scan_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--verilate-jobs", str(threads), "--Mdir", obj, "-o", "scan_bench"]
    if hierarchical:
        command += ["--hierarchical", "--build-jobs", "1"]
    else:
        command += ["--build-jobs", str(threads)]
    run(command + paths, os.path.join(out, "build.log"))
    log = os.path.join(out, "simulation.log")
    run([os.path.join(obj, "scan_bench"), "+verilator+rand+reset+2", "+verilator+seed+7"], log)
    with open(log) as stream:
        return stream.read()


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    try:
        for netlist in options.netlists:
            if not os.path.isfile(netlist):
                raise ScanError(f"missing netlist {netlist}")
        modules = read_netlists(options.top, options.netlists, options.out)
        if options.top not in modules:
            raise ScanError(f"{options.top} not in the netlists")
        tracer = Tracer(modules)
        top = tracer.modules[options.top]
        width = len(top.ports.get("scan_in", {}).get("bits", []))
        if width != options.chains or len(top.ports.get("scan_out", {}).get("bits", [])) != options.chains:
            raise ScanError(f"{options.top} has {width} scan inputs, {options.chains} chains expected")
    except ScanError as error:
        print(f"FAIL design: {error}")
        print("check_scan: 0 passed, 1 failed")
        return 1

    # Trace every chain, so that one broken chain does not hide another
    traced = []
    failures = 0
    for index in range(options.chains):
        try:
            length, parity, end, _ = tracer.chain(options.top, index)
            if end != index:
                raise ScanError(f"chain {index} ends at scan_out[{end}]")
            if length < 1:
                raise ScanError(f"chain {index} holds no flop")
            traced.append((index, length, parity, None))
        except ScanError as error:
            traced.append((index, 0, 0, str(error)))
            failures += 1

    total = tracer.flop_count(options.top)
    chained = sum(length for _, length, _, problem in traced if problem is None)
    sound = [(index, length, parity) for index, length, parity, problem in traced if problem is None]
    results = {}
    if sound:
        try:
            paths = [write_bench(options.top, top, options.chains, sound, options.out),
                     os.path.join(options.out, "design.v"), write_models(modules, options.out)]
            hierarchical = mark_blocks(options.top, modules, options.out)
            output = simulate(paths, options.out, options.threads, hierarchical)
            for line in output.splitlines():
                match = re.match(r"CHAIN (\d+) compared (\d+) mismatched (\d+)", line)
                if match:
                    results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                elif line.startswith("MISMATCH"):
                    print(line)
        except ScanError as error:
            print(f"FAIL simulation: {error}")

    # Table
    print(f"{'chain':>5} {'length':>7} {'inverts':>7} {'compared':>8} {'mismatched':>10}  verdict")
    passed = 0
    for index, length, parity, problem in traced:
        compared, mismatched = results.get(index, (0, 0))
        if problem is None and index in results and compared == compare_count(length) and mismatched == 0:
            verdict = "PASS"
            passed += 1
        else:
            verdict = "FAIL"
            failures += problem is None
        print(f"{index:>5} {length:>7} {parity:>7} {compared:>8} {mismatched:>10}  {verdict}")
    for index, length, parity, problem in traced:
        if problem is not None:
            print(f"FAIL chain {index}: {problem}")
        elif index not in results:
            print(f"FAIL chain {index}: no result from the simulation")
        elif results[index][1] or results[index][0] != compare_count(length):
            print(f"FAIL chain {index}: {results[index][1]} of {results[index][0]} bits wrong after {length} flops")
        else:
            print(f"PASS chain {index}: {length} flops shifted")

    if failures == 0 and chained != total:
        print(f"FAIL coverage: {chained} flops on chains, {total} scan flops in {options.top}")
        failures += 1
    elif failures == 0:
        print(f"PASS coverage: all {total} scan flops on the {options.chains} chains")
    print(f"check_scan: {passed} chains passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
