#!/usr/bin/env python3
# ============================================================================
# exercise_gate.py : ECO exercise test on a gate-level netlist
# ============================================================================

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan

VERDICT = re.compile(r"^EXERCISE (PASS|FAIL)")


# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
# The netlists are merged and the cell models written from the kit's
# Liberty as the scan check does it. A module kept as RTL stays a cell type
# of the merged netlist, so it is entered as known to keep it out of the
# cell models.
def prepare(top, netlists, rtl_modules, out):
    for netlist in netlists:
        if not os.path.isfile(netlist):
            raise check_scan.ScanError(f"missing netlist {netlist}")
    modules = check_scan.read_netlists(top, netlists, out)
    if top not in modules:
        raise check_scan.ScanError(f"{top} not in the netlists")
    known = dict(modules)
    for name in rtl_modules:
        known[name] = {}
    models = check_scan.write_models(known, out)
    hierarchical = check_scan.mark_blocks(top, modules, out)
    return [os.path.join(out, "design.v"), models], hierarchical


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Every flop starts from a random value, so that the test passes only
# through the tile's reset sequence.
def simulate(bench_top, paths, out, threads, hierarchical, seed):
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-CFLAGS", "-O1",
               "--top-module", bench_top, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "--verilate-jobs", str(threads), "--Mdir", obj, "-o", "bench"]
    if hierarchical:
        command += ["--hierarchical", "--build-jobs", "1"]
    else:
        command += ["--build-jobs", str(threads)]
    check_scan.run(command + paths, os.path.join(out, "build.log"))
    log = os.path.join(out, "test.log")
    try:
        check_scan.run([os.path.join(obj, "bench"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                       log, limit_s=600)
    except check_scan.ScanError as error:
        print(f"exercise-gate: {error}")
    if not os.path.isfile(log):
        return []
    with open(log) as stream:
        return [line.strip() for line in stream if VERDICT.match(line)]


def main():
    parser = argparse.ArgumentParser(description="ECO exercise test on a gate-level netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--rtl-module", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    try:
        paths, hierarchical = prepare(options.top, options.netlists, options.rtl_module, options.out)
        verdicts = simulate(options.bench_top, [options.bench] + options.rtl + paths, options.out,
                            options.threads, hierarchical, options.seed)
    except check_scan.ScanError as error:
        print(f"exercise-gate: FAIL: {error}")
        return 1

    if len(verdicts) != 1:
        print(f"exercise-gate: FAIL: {len(verdicts)} verdict lines in {options.out}/test.log")
        return 1
    print(f"exercise-gate: {verdicts[0]}")
    outcome = "pass" if verdicts[0] == "EXERCISE PASS" else "fail"
    if outcome != options.expect:
        print(f"exercise-gate: FAIL: the test gave {outcome}, {options.expect} was expected")
        return 1
    print(f"exercise-gate: PASS: the test gave {outcome}, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
