#!/usr/bin/env python3
"""Manifest of the hand-off"""

import argparse
import fnmatch
import hashlib
import pathlib
import subprocess
import sys

# How each file was made, by path pattern; {level_dir} is the final layout's
# folder and {checks} the folder of the clock and lane skew checks
ORIGINS = [
    ("gds/*.gds", "copied from {level_dir}/final.gds once KLayout finds its top cell and placed blocks "
                  "(scripts/handoff_views.py gds)"),
    ("lef/*.lef", "copied from {level_dir}/views/{level}.lef, written by write_abstract_lef in the slow "
                  "session of flow/common/views.tcl (make views-*), once its outline and pins match the final DEF "
                  "(scripts/handoff_views.py lef)"),
    ("lib/*.lib", "copied from {level_dir}/views/{level}_{view}.lib, written by write_timing_model in a session "
                  "of flow/common/views.tcl with the {tag} libraries alone, once its corner, pins and the "
                  "session's reads are checked (scripts/handoff_views.py liberty)"),
    ("netlist/*_pg.v", "write_verilog -include_pwr_gnd on {level_dir}/final.odb, every cell with its supply pins "
                       "(scripts/handoff_layout.tcl)"),
    ("netlist/*.v", "write_verilog on {level_dir}/final.odb without fill and tap cells "
                    "(scripts/handoff_layout.tcl)"),
    ("spef/*.spef", "copied from {level_dir}/final.spef, the parasitics that the stage writing "
                    "{level_dir}/final.odb extracted with the kit's rcx_patterns.rules"),
    ("sdc/*_shift_flat.sdc", "additions for flat timing in shift, copied from constraints/{level}_shift_flat.sdc"),
    ("sdc/*_flat.sdc", "additions for flat timing in {mode}, written by scripts/handoff_sdc.py --flat-crossings "
                       "from constraints/{level}_{mode}.sdc"),
    ("sdc/*.sdc", "scripts/handoff_sdc.py from constraints/{level}_{mode}.sdc and the clock arrivals that "
                  "scripts/handoff_arrivals.tcl measured on {level_dir}/final.odb with the {tag} views"),
    ("pins/*", "scripts/handoff_pins.py from the final DEF of each level"),
    ("reports/*", "the clock and lane skew checks of make targets (scripts/clock_report.tcl, "
                  "scripts/lane_skew.tcl), copied from {checks} once their stage keys match the final files "
                  "(scripts/handoff_reports.py)"),
]
DELIVERED = ["gds", "lef", "lib", "netlist", "spef", "sdc", "pins", "reports"]
TAGS = {"ss": ("slow", "SS"), "tt": ("typical", "TT"), "ff": ("fast", "FF")}


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"handoff manifest: FAIL (git {' '.join(words)}: {result.stderr.strip()})")
        sys.exit(1)
    return result.stdout.strip()


def origin(relative, dirs, modes):
    name = pathlib.PurePath(relative).stem
    level = "peq_lane" if name.startswith("peq_lane") else "peq_slice"
    parts = name.split("_")
    corner = next((part for part in parts if part in TAGS), "ss")
    # The longest mode that the name holds, as func is part of func_1250
    named = [mode for mode in modes if f"_{mode}_" in f"_{name}_"]
    mode = max(named, key=len) if named else None
    fields = {"level": level, "level_dir": dirs[level], "view": TAGS[corner][0], "tag": TAGS[corner][1],
              "mode": mode, "checks": dirs["checks"]}
    for pattern, text in ORIGINS:
        if fnmatch.fnmatch(relative, pattern):
            if "{mode}" in text and mode is None:
                return None
            return text.format(**fields)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--slice-dir", required=True)
    parser.add_argument("--lane-dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = pathlib.Path(args.dir)
    dirs = {"peq_slice": args.slice_dir, "peq_lane": args.lane_dir, "checks": args.checks}
    files = sorted(path for folder in DELIVERED for path in (root / folder).rglob("*") if path.is_file())
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")

    lines = [
        "Springhare-PEQ hand-off",
        "",
        f"Commit: {commit}",
        "Tree: " + ("clean" if not changes else f"{len(changes.splitlines())} tracked files changed"),
        f"Layouts: peq_slice from {args.slice_dir}/final.*, peq_lane from {args.lane_dir}/final.*",
        "Made by: make handoff (flow/handoff.mk)",
        "",
        "Corners: SS is the kit's slow corner (0.63 V, 100 C), TT typical (0.70 V, 25 C),",
        "FF fast (0.77 V, 0 C). The SRAMs have a typical view only, which serves all three.",
        "The three SPEF files of a level carry the same wire RC: the kit has one set of",
        "extraction rules (rcx_patterns.rules), with no RC corners, so the corners differ",
        "only in the cells' timing. The constraints differ by corner only in the measured",
        "clock arrivals that the port budgets count from.",
        "",
    ]
    unknown = []
    for path in files:
        relative = str(path.relative_to(root))
        made = origin(relative, dirs, args.modes)
        if made is None:
            unknown.append(relative)
            continue
        lines.append(f"{relative}  {path.stat().st_size} bytes  sha256 {digest(path)[:16]}")
        lines.append(f"    {made}")
    if unknown:
        print(f"handoff manifest: FAIL (no origin for {', '.join(unknown)})")
        sys.exit(1)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(files)} files, commit {commit[:12]}, "
          f"{'clean tree' if not changes else 'tree with changes'}")


if __name__ == "__main__":
    main()
