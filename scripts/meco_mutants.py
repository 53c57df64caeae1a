#!/usr/bin/env python3
"""Hand-written mutants of the ECO's sources"""

import argparse
import csv
import glob
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

# The simulator's options as sign-off builds the bench. The C++ is compiled at
# -O0 instead of -O1, which cuts the build to a fifth and changes no result.
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]
PROBES_DEFINE = "-DPEQ_TB_PROBES"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design JSON whose files name the patched copy")
    parser.add_argument("--sources", required=True, help="patched copy of the sources")
    parser.add_argument("--cases", required=True, help="TOML list of mutants")
    parser.add_argument("--cells", required=True, help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--tests", default="trigger_missed", help="bench tests to run, comma-separated")
    parser.add_argument("--only", default="", help="mutants to run, comma-separated")
    parser.add_argument("--no-probes", action="store_true", help="run every mutant in the build without probes")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run of the bench")
    return parser.parse_args()


def fail(text):
    print(f"meco mutants: {text}")
    sys.exit(1)


# Apply a mutant's search and replace to a text; None unless the search occurs exactly once
def mutate(text, mutant):
    if text.count(mutant["search"]) != 1:
        return None
    return text.replace(mutant["search"], mutant["replace"])


def read_mutants(path, sources, only):
    with open(path, "rb") as handle:
        mutants = tomllib.load(handle).get("mutant", [])
    if only:
        names = only.split(",")
        unknown = [name for name in names if name not in [mutant["name"] for mutant in mutants]]
        if unknown:
            fail(f"no mutant named {', '.join(unknown)} in {path}")
        mutants = [mutant for mutant in mutants if mutant["name"] in names]
    if not mutants:
        fail(f"{path} holds no mutant")

    # Check that every mutant applies before any build
    refused = []
    for mutant in mutants:
        target = os.path.join(sources, mutant["file"])
        if not os.path.isfile(target) or mutate(open(target).read(), mutant) is None:
            refused.append(mutant["name"])
    if refused:
        fail(f"{len(refused)} mutants do not apply to {sources}: {', '.join(refused)}")
    return mutants


# Source files of the design and its bench, moved from the patched copy to another copy
def source_files(design, sources, copy):
    prefix = os.path.normpath(sources) + os.sep
    files = []
    for pattern in design["files"] + design["bench"]["files"]:
        pattern = os.path.normpath(pattern)
        if not pattern.startswith(prefix):
            fail(f"{pattern} is not in {sources}")
        matches = sorted(glob.glob(os.path.join(copy, pattern[len(prefix):])))
        if not matches:
            fail(f"{pattern} matches no file in {copy}")
        files += [match for match in matches if match not in files]
    return files


def run_logged(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# Copy the patched sources, mutate one file and build the bench
def build(name, mutant, probes, arguments, design):
    folder = os.path.join(arguments.out, name)
    copy = os.path.join(folder, "src")
    shutil.copytree(arguments.sources, copy)
    if mutant:
        target = os.path.join(copy, mutant["file"])
        text = mutate(open(target).read(), mutant)
        with open(target, "w") as handle:
            handle.write(text)

    models = sorted(glob.glob(os.path.join(copy, "tb", "models", "*.sv")))
    objects = os.path.abspath(os.path.join(folder, "obj"))
    command = ["verilator"] + VERILATOR_OPTIONS + ["--Mdir", objects, "--top-module", design["bench"]["top"]]
    if probes:
        command.append(PROBES_DEFINE)
    command += [os.path.abspath(path) for path in [arguments.cells] + models + source_files(design, arguments.sources, copy)]
    start = time.time()
    if run_logged(command, os.path.join(folder, "build.log")) != 0:
        fail(f"{name}: the simulator could not build the bench, see {folder}/build.log")
    compile_command = ["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{arguments.jobs}",
                       "OPT_FAST=-O0", "OPT_GLOBAL=-O0", "OBJCACHE="]
    if run_logged(compile_command, os.path.join(folder, "compile.log")) != 0:
        fail(f"{name}: the bench did not compile, see {folder}/compile.log")
    return folder, objects, time.time() - start


# A run passes when it prints BENCH PASS and no failure, and ends by itself
def run_test(folder, objects, plusargs, period, timeout):
    name = "run." + ",".join(word.lstrip("+") for word in plusargs) + ".log"
    log = os.path.join(folder, name)
    command = [os.path.join(objects, "bench"), "+verilator+seed+1"] + plusargs + [f"+period_ns={period}"]
    code = run_logged(command, log, timeout=timeout)
    if code is None:
        return False, f"no end within {timeout} s"
    lines = open(log, errors="replace").read().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
    if failures:
        return False, failures[0]
    if code != 0:
        return False, f"exit status {code}"
    if "BENCH PASS" not in lines:
        return False, "no BENCH PASS"
    return True, "BENCH PASS"


def test_plusargs(design, tests):
    runs = []
    for name in tests.split(","):
        matching = [entry.split() for entry in design["bench"]["plusargs"] if entry.split()[0] == f"+test={name}"]
        if not matching:
            fail(f"the design runs no +test={name}")
        runs += matching
    return runs


def main():
    arguments = parse_arguments()
    if not os.path.isfile(os.path.join(arguments.sources, "applied")):
        fail(f"{arguments.sources} holds no applied patches")
    with open(arguments.design) as handle:
        design = json.load(handle)
    mutants = read_mutants(arguments.cases, arguments.sources, arguments.only)
    runs = test_plusargs(design, arguments.tests)
    period = design["clocks"][0]["period_ns"]

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    print(f"meco mutants: {len(mutants)} mutants, runs {' '.join(' '.join(run) for run in runs)}")

    # Unmutated copies first, in each build that a mutant needs
    builds = sorted({bool(mutant.get("probes")) and not arguments.no_probes for mutant in mutants})
    for probes in builds:
        name = "unmutated_probes" if probes else "unmutated"
        folder, objects, seconds = build(name, None, probes, arguments, design)
        for plusargs in runs:
            passed, text = run_test(folder, objects, plusargs, period, arguments.timeout)
            print(f"meco mutants: {name} built in {seconds:.0f} s, {' '.join(plusargs)}: {text}")
            if not passed:
                fail(f"the unmutated copy fails, see {folder}")
        shutil.rmtree(objects)

    # Each mutant, until a run fails
    results = []
    for mutant in mutants:
        probes = bool(mutant.get("probes")) and not arguments.no_probes
        folder, objects, seconds = build(mutant["name"], mutant, probes, arguments, design)
        verdict = "survived"
        detail = "every run passed"
        for plusargs in runs:
            passed, text = run_test(folder, objects, plusargs, period, arguments.timeout)
            if not passed:
                verdict = "killed"
                detail = f"{' '.join(plusargs)}: {text}"
                break
        shutil.rmtree(objects)
        build_name = "probes" if probes else "ports"
        results.append((mutant["name"], build_name, verdict, detail, mutant.get("fault", "")))
        print(f"meco mutants: {mutant['name']} ({build_name}) {verdict}: {detail}")

    with open(os.path.join(arguments.out, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "build", "verdict", "detail", "fault"])
        writer.writerows(results)

    survivors = [row[0] for row in results if row[2] != "killed"]
    print(f"meco mutants: {len(results) - len(survivors)} of {len(results)} killed"
          + (f", survivors: {', '.join(survivors)}" if survivors else ""))
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
