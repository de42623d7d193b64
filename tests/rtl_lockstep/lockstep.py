#!/usr/bin/env python3
# ============================================================================
# lockstep.py: the final netlist against the RTL, side by side under the bench
# ============================================================================
#
# usage: tests/rtl_lockstep/lockstep.py FINAL.odb --out DIR [--mutate] [--jobs N]
#
# signoff's rtl check does not decide the final netlist of this RTL (README,
# open items). This check stands in: the top bench drives the RTL and the
# final netlist together (lockstep_top.sv), each run of design.json's bench
# is made once, and every run must end in BENCH PASS with no output of the
# netlist differing from the RTL's at any 100 ps sample after the resets'
# first release. It is a simulation on the bench's traffic, not a proof.
#
# Cells are the kit's Liberty functions (read by Yosys, as in the scan shift
# check), clock gates tests/scan/icg_cells.sv, memories tb/fakeram_256x64.sv.
# Every register starts at 0 in both copies (Verilator's --x-initial fast).
# --mutate is the check's bad input: the database first goes through
# tests/rtl_standin/unswap_scan.py --mutate, which gives one gate of the
# configuration unit the complement function, and the check must FAIL.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(PROJECT_DIR, "scripts"))

from scan_shift import CheckError, read_netlist, run, write_cell_models, write_netlist  # noqa: E402

HERE      = os.path.join(PROJECT_DIR, "tests", "rtl_lockstep")
TOP       = "repeater_pcs"

RESULT   = re.compile(r"^LOCKSTEP samples (\d+) mismatches (\d+)$", re.M)
MISMATCH = re.compile(r"^LOCKSTEP MISMATCH .*$", re.M)
FAILURE  = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error")


def renamed(source, target, old, new):
    with open(source) as text:
        content = text.read()
    content, count = re.subn(rf"^(\s*module\s+){old}(\s*[(#;])", rf"\g<1>{new}\g<2>", content, flags=re.M)
    if count != 1:
        raise CheckError(f"{source}: {count} declarations of module {old}, expected one")
    with open(target, "w") as output:
        output.write(content)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutate", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    passed  = True
    out_dir = os.path.abspath(arguments.out)
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)

    try:
        database = os.path.abspath(arguments.database)
        if not os.path.isfile(database):
            raise CheckError(f"no file {database}")
        with open(os.path.join(PROJECT_DIR, "design.json")) as text:
            design = json.load(text)

        # Netlist, through the bad input's edit if asked
        if arguments.mutate:
            mutated = os.path.join(out_dir, "mutated.odb")
            run(["openroad", "-python", "-no_splash", "-exit", "-threads", "1",
                 os.path.join(PROJECT_DIR, "tests", "rtl_standin", "unswap_scan.py"), database, mutated, "--mutate"],
                os.path.join(out_dir, "mutate.log"))
            with open(os.path.join(out_dir, "mutate.log")) as log:
                print("".join(line for line in log if line.startswith("unswap: mutated")), end="")
            database = mutated
        netlist_path = write_netlist(database, os.path.join(out_dir, "final.v"))
        netlist = read_netlist(netlist_path)
        print(f"netlist      {len(netlist.instances)} instances")

        # The two copies: each top gets its own name
        models = write_cell_models(netlist, out_dir)
        netlist_copy = os.path.join(out_dir, "final_net.v")
        renamed(netlist_path, netlist_copy, TOP, f"{TOP}_net")
        rtl_files = []
        for path in design["files"]:
            source = os.path.join(PROJECT_DIR, path)
            with open(source) as text:
                declares_top = re.search(rf"^\s*module\s+{TOP}\s*[(#;]", text.read(), re.M)
            if declares_top:
                copy = os.path.join(out_dir, f"{TOP}_rtl.sv")
                renamed(source, copy, TOP, f"{TOP}_rtl")
                rtl_files.append(copy)
            else:
                rtl_files.append(source)
        if not any(path.endswith(f"{TOP}_rtl.sv") for path in rtl_files):
            raise CheckError(f"no RTL file declares module {TOP}")

        bench = design["bench"]
        sources = (models + [os.path.join(PROJECT_DIR, "tests", "scan", "icg_cells.sv"),
                             os.path.join(PROJECT_DIR, "tb", "fakeram_256x64.sv"), netlist_copy]
                   + rtl_files + [os.path.join(HERE, "lockstep_top.sv")]
                   + [os.path.join(PROJECT_DIR, path) for path in bench["files"]])
        includes = [f"-I{os.path.join(PROJECT_DIR, path)}" for path in design.get("inc", []) + bench.get("inc", [])]

        build_dir = os.path.join(out_dir, "verilator")
        run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", bench["top"],
             "-Mdir", build_dir, "-o", "lockstep_sim", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--x-assign", "fast", "--x-initial", "fast",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + includes + sources,
            os.path.join(out_dir, "compile.log"))
        print(f"compiled     {time.time() - started:.0f} s")

        # Each run of the bench, from the project's root, with the first
        # clock's period last, as the bench check gives it; --jobs at a time
        period = design["clocks"][0]["period_ns"]
        runs = []
        for plusargs in bench["plusargs"]:
            name = plusargs.replace("+", "").replace(" ", ",")
            runs.append((name, plusargs.split() + [f"+period_ns={period}"], os.path.join(out_dir, f"{name}.log")))

        def simulate(entry):
            _, args, log_path = entry
            run_started = time.time()
            try:
                run([os.path.join(build_dir, "lockstep_sim")] + args, log_path)
                error = None
            except CheckError as failure:
                error = str(failure)
            return error, time.time() - run_started

        os.chdir(PROJECT_DIR)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            outcomes = list(pool.map(simulate, runs))

        total_samples = 0
        for (name, _, log_path), (error, seconds) in zip(runs, outcomes):
            text = ""
            if os.path.isfile(log_path):
                with open(log_path) as log:
                    text = log.read()
            result = RESULT.search(text)
            bench_pass = "BENCH PASS" in text and not FAILURE.search(text)
            if result is None:
                verdict = "FAIL"
                detail  = "no lockstep summary"
            else:
                samples, mismatches = int(result.group(1)), int(result.group(2))
                total_samples += samples
                verdict = "PASS" if mismatches == 0 and bench_pass and error is None and samples > 0 else "FAIL"
                detail  = f"{samples:9d} samples, {mismatches} mismatches, bench {'PASS' if bench_pass else 'FAIL'}"
            if error:
                detail += f", {error}"
            passed = passed and verdict == "PASS"
            print(f"run {name:24s} {detail}, {seconds:.0f} s  {verdict}")
            for line in MISMATCH.findall(text)[:3]:
                print(f"             {line}")
        print(f"samples      {total_samples} in {len(bench['plusargs'])} runs")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error        {error}")
        passed = False

    print(f"time         {time.time() - started:.0f} s")
    print("RTL LOCKSTEP PASS" if passed else "RTL LOCKSTEP FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
