#!/usr/bin/env python3
"""Clock and lane skew reports of the final layouts"""

import argparse
import hashlib
import pathlib
import re
import shutil
import sys

REPORTS = ["lane_skew_slow", "lane_skew_fast", "clocks_slow", "clocks_fast"]


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def key_digests(path):
    """The input digests that a stage key lists"""
    if not path.is_file():
        return None
    return [line.split()[2] for line in path.read_text().splitlines() if line.startswith("file ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the clock and lane skew checks")
    parser.add_argument("--inputs", nargs="+", required=True, metavar="KEY=FILE",
                        help="stage keys of the checks and the final files that they must list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="file that names the folder the reports came from")
    args = parser.parse_args()

    # The reports count only if the checks' stage keys list the final files as they are now
    results = pathlib.Path(args.results)
    stale = []
    for entry in args.inputs:
        key, _, path = entry.partition("=")
        listed = key_digests(results / "keys" / key)
        if listed is None:
            stale.append(f"no key {key}")
        elif not pathlib.Path(path).is_file():
            print(f"handoff reports: FAIL (missing {path})")
            sys.exit(1)
        elif digest(path) not in listed:
            stale.append(f"{key} was made from another {pathlib.Path(path).name}")
    for name in REPORTS:
        if not (results / f"{name}.passed").is_file() or not (results / f"{name}.txt").is_file():
            stale.append(f"no passed {name}")
    if stale:
        print(f"handoff reports: {results} is not of these layouts ({'; '.join(stale)})")
        sys.exit(3)

    # Copy them, with both corners of the lane skew in one file
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    verdicts = []
    for name in REPORTS:
        text = (results / f"{name}.txt").read_text()
        if name.startswith("lane_skew"):
            spreads = re.findall(r"^spread .*?(PASS|FAIL)\s*$", text, re.M)
            if len(spreads) != 4 or "FAIL" in spreads:
                print(f"handoff reports: FAIL ({name} has {len(spreads)} lane verdicts, {spreads})")
                sys.exit(1)
        elif not re.search(r"^core_clk insertion [0-9.]+ ps, skew [0-9.]+ ps", text, re.M):
            print(f"handoff reports: FAIL ({name} gives no core_clk insertion and skew)")
            sys.exit(1)
        verdicts.append(name)
    (out / "lane_skew.txt").write_text(
        (results / "lane_skew_slow.txt").read_text() + "\n" + (results / "lane_skew_fast.txt").read_text())
    for corner in ("slow", "fast"):
        shutil.copyfile(results / f"clocks_{corner}.txt", out / f"clocks_{corner}.txt")
    pathlib.Path(args.record).write_text(f"{results}\n")
    print(f"handoff reports: copied {', '.join(verdicts)} from {results}, made on these layouts")


if __name__ == "__main__":
    main()
