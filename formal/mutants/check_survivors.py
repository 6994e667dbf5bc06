#!/usr/bin/env python3
# ============================================================================
# check_survivors.py : proofs and catching tests of tile mutants
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from mutate_tile import read_rows  # noqa: E402

TESTS = ("short_packet", "reset_reload", "stale_token", "reload_series")


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
# Each tool runs in its own process group, which is stopped at the limit,
# so that a time-out never leaves a solver behind.
def run(command, log, cwd=None, limit_s=1800):
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=limit_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    return process.returncode


def netlist(folder, source, target):
    code = run(["yosys", "-q", "-p", f"read_json {source}; pmuxtree; bwmuxmap; write_verilog -noattr {target}"],
               f"{folder}/netlist.log", cwd=folder)
    return code == 0


def build_bench(folder, files, threads):
    code = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-UNOPTFLAT", "--Mdir", f"{folder}/obj", "--top-module", "cgra_tile_tb", "-o", "bench",
                "-j", str(threads), "-Irtl", *files, "tb/cgra_tile_tb.sv"], f"{folder}/bench_build.log")
    return code == 0 and os.path.exists(f"{folder}/obj/bench")


def bench_verdict(folder, test):
    log = f"{folder}/{test}.log"
    code = run([f"{folder}/obj/bench", f"+test={test}"], log, limit_s=300)
    text = open(log).read()
    if code is None:
        return "time-out", text
    if re.search(r"^BENCH FAIL", text, re.M) or re.search(r"^BENCH ERROR", text, re.M):
        return "fail", text
    if code == 0 and re.search(r"^BENCH PASS$", text, re.M):
        return "pass", text
    return "no verdict", text


# ----------------------------------------------------------------------------
# Claims
# ----------------------------------------------------------------------------
def prove(folder, limit_s):
    """Unbounded equivalence: signal correspondence, then SEC with PDR."""
    if run(["yosys", "-q", "-l", "miter.log", "-s", f"{HERE}/miter.ys"], f"{folder}/miter_run.log", cwd=folder) != 0:
        return "miter not built", ""
    script = f"read_aiger miter.aig; strash; print_stats; scorr; print_stats; dprove -T {limit_s}"
    code = run(["yosys-abc", "-c", script], f"{folder}/proof.log", cwd=folder, limit_s=limit_s + 1800)
    text = open(f"{folder}/proof.log").read()
    if code is None:
        return "time-out", text
    found = re.search(r"was asserted in frame (\d+)", text)
    if found or re.search(r"^Networks are not equivalent", text, re.M | re.I):
        return f"counterexample{' in frame ' + found[1] if found else ''}", text

    # A miter that the correspondence reduces to a constant has no latches
    # left, and dprove then settles it by a combinational check.
    if re.search(r"^(Networks are equivalent|UNSATISFIABLE)", text, re.M) and "UNDECIDED" not in text.upper():
        return "proved", text
    return "undecided", text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="elaborated tile (Yosys JSON)")
    parser.add_argument("survivors", help="survivor table")
    parser.add_argument("folder", help="work folder")
    parser.add_argument("--limit", type=int, default=1200, help="seconds for each proof after the correspondence")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    rows = read_rows(args.survivors)
    os.makedirs(args.folder, exist_ok=True)
    results = []

    # Reference tile bench on the elaborated netlist, as the mutants run
    reference = f"{args.folder}/reference"
    os.makedirs(reference, exist_ok=True)
    reference_ok = netlist(reference, os.path.abspath(args.design), "tile.v") and \
        build_bench(reference, ["rtl/cgra_pkg.sv", f"{reference}/tile.v"], args.threads)
    reference_verdicts = {}
    for test in TESTS:
        reference_verdicts[test] = bench_verdict(reference, test)[0] if reference_ok else "not built"
        print(f"check_survivors: reference tile, test {test}: {reference_verdicts[test]}", flush=True)

    for index, row in enumerate(rows):
        folder = f"{args.folder}/{index}_mutant{row['number']}"
        os.makedirs(folder, exist_ok=True)
        start = time.time()
        claim, _, test = row["claim"].partition(":")
        code = run([sys.executable, f"{HERE}/mutate_tile.py", args.design, args.survivors, str(index), folder],
                   f"{folder}/mutate.log")
        if code != 0:
            outcome, held = "mutant not generated", False
        elif claim == "equivalent":
            outcome, _ = prove(folder, args.limit)
            held = outcome == "proved"
        elif claim in ("caught", "differs"):
            # caught: the test fails on the mutant and passes on the reference.
            # differs: the test passes on both, and its FIGURE lines differ.
            built = netlist(folder, "mutant_sim.json", "mutant.v") and \
                build_bench(folder, ["rtl/cgra_pkg.sv", f"{folder}/mutant.v"], args.threads)
            verdict, text = bench_verdict(folder, test) if built else ("not built", "")
            outcome = f"test {test}: {verdict} on the mutant, {reference_verdicts.get(test, 'not run')} on the reference"
            if claim == "caught":
                held = verdict == "fail" and reference_verdicts.get(test) == "pass"
            else:
                figures = re.findall(r"^FIGURE .*$", text, re.M)
                reference_text = open(f"{reference}/{test}.log").read() if reference_ok else ""
                reference_figures = re.findall(r"^FIGURE .*$", reference_text, re.M)
                outcome += f"; figures {' '.join(figures) or 'none'} against {' '.join(reference_figures) or 'none'}"
                held = verdict == "pass" and reference_verdicts.get(test) == "pass" and bool(figures) \
                    and figures != reference_figures
        else:
            outcome, held = f"unknown claim {row['claim']}", False
        seconds = time.time() - start
        state = "holds" if held else "FAILS"
        line = (f"mutant {row['number']:>3} ({row['draw']}), context {row['context']}: claim {row['claim']} {state}: "
                f"{outcome} ({seconds:.0f} s)")
        print(f"check_survivors: {line}", flush=True)
        results.append((held, line))

    failed = [line for held, line in results if not held]
    print(f"check_survivors: {len(results) - len(failed)} of {len(results)} claims hold")
    sys.exit(1 if failed or not reference_ok else 0)


if __name__ == "__main__":
    main()
