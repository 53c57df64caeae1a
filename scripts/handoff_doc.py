#!/usr/bin/env python3
"""Generated tables of the integration notes"""

import argparse
import pathlib
import re
import sys
import textwrap

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
BEGIN = ".. generated: {name} (scripts/handoff_doc.py, make handoff-doc)"
END = ".. end of generated: {name}"


def fail(message):
    print(f"handoff doc: FAIL ({message})")
    sys.exit(1)


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def arrival(work, level, mode, corner, clock):
    text = read(pathlib.Path(work) / f"arrivals_{level}_{mode}_{corner}.txt")
    match = re.search(rf"^arrival {clock} mean (\S+) ", text, re.M)
    if not match:
        fail(f"no arrival of {clock} for {level} {mode} {corner}")
    return f"{float(match.group(1)):.1f}"


def functional_arrival(work, modes, level, corner, clock):
    """The mean arrival that every functional mode shares, since one row stands for them all"""
    figures = {mode: arrival(work, level, mode, corner, clock) for mode in modes}
    if len(set(figures.values())) > 1:
        listed = ", ".join(f"{figure} ps in {mode}" for mode, figure in figures.items())
        fail(f"{clock} arrives at {level} {corner} at {listed}, so the functional modes differ")
    return figures[modes[0]]


def clock_figures(reports, corner):
    text = read(pathlib.Path(reports) / f"clocks_{corner}.txt")
    core = re.search(r"^core_clk insertion ([0-9.]+) ps, skew ([0-9.]+) ps", text, re.M)
    fwd = [float(value) for value in re.findall(r"^fwd_clk\d\s+\d+\s+[0-9.]+\s+([0-9.]+)\s*$", text, re.M)]
    pins = re.findall(r"^u_lane\d\s+\d+\s+([0-9.]+)\s+([0-9.]+)", text, re.M)
    if not core or len(fwd) != 4 or len(pins) != 4:
        fail(f"can't read the clock report of the {corner} corner")
    return {"insertion": core.group(1), "skew": core.group(2), "fwd": f"{max(fwd):.1f}"}


def lane_spreads(reports):
    """The worst spread over the 13 bits of any lane, by corner"""
    text = read(pathlib.Path(reports) / "lane_skew.txt")
    spreads = {}
    for corner, body in re.findall(r"^Lane data-to-clock mismatch, (\w+) corner\n(.*?)(?=^Lane data-to-clock|\Z)",
                                   text, re.M | re.S):
        rows = re.findall(r"^spread\s+([0-9.\s]+?)\s+(?:PASS|FAIL)\s*$", body, re.M)
        if len(rows) != 4:
            fail(f"the lane skew report of the {corner} corner has {len(rows)} lanes")
        spreads[corner] = f"{max(float(value) for row in rows for value in row.split()):.1f}"
    if set(spreads) != {"slow", "fast"}:
        fail("the lane skew report lacks a corner")
    return spreads


def clocks_table(work, modes, reports, layouts):
    reported = {corner: clock_figures(reports, corner) for corner in ("slow", "fast")}
    for corner, spread in lane_spreads(reports).items():
        reported[corner]["spread"] = spread

    def by_report(key):
        return [reported[corner][key] if corner in reported else "not run" for corner, _ in CORNERS]

    rows = [
        ("core_clk", "mean arrival at the top's registers, which the port budgets count from",
         [functional_arrival(work, modes, "peq_slice", corner, "core_clk") for corner, _ in CORNERS]),
        ("core_clk", "insertion to the latest register of any level", by_report("insertion")),
        ("core_clk", "skew over the registers of all levels", by_report("skew")),
        ("axi_clk", "mean arrival at its registers",
         [functional_arrival(work, modes, "peq_slice", corner, "axi_clk") for corner, _ in CORNERS]),
        ("fwd_clk0..3", "insertion to the capture flops, worst lane", by_report("fwd")),
        ("fwd_clk0..3", "lane data-to-clock spread over the 13 bits, worst lane", by_report("spread")),
        ("scan_clk", "mean arrival at the top's registers in shift",
         [arrival(work, "peq_slice", "shift", corner, "scan_clk") for corner, _ in CORNERS]),
        ("core_clk", "mean arrival at a partition's registers from its own pin",
         [functional_arrival(work, modes, "peq_lane", corner, "core_clk") for corner, _ in CORNERS]),
    ]
    widths = [11, 72, 8, 8, 8]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in
                            zip(["Clock", "Figure (ps, from the block's pin)", "SS", "TT", "FF"], widths)).rstrip(), rule]
    for clock, figure, values in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip([clock, figure, *values], widths)).rstrip())
    lines.append(rule)
    note = (f"Measured on {layouts} by ``make handoff``: the mean arrivals by ``scripts/handoff_arrivals.tcl``, "
            "the rest by the clock and lane skew reports of ``make targets`` (``scripts/clock_report.tcl`` and "
            "``scripts/lane_skew.tcl``), which are not run at TT.")
    return lines + [""] + textwrap.wrap(note, 78, break_on_hyphens=False)


def blocks(args):
    pins = read(args.pins).rstrip("\n").splitlines()
    pins += [""] + textwrap.wrap(f"Written by ``scripts/handoff_pins.py`` from {args.layouts}.", 78,
                                 break_on_hyphens=False)
    return {"pins": pins, "clocks": clocks_table(args.work, args.functional_modes, args.reports, args.layouts)}


def replace(text, name, lines):
    begin, end = BEGIN.format(name=name), END.format(name=name)
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(text):
        fail(f"the document has no block '{name}' between '{begin}' and '{end}'")
    return pattern.sub(lambda _: "\n".join([begin, "", *lines, "", end]), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--pins", required=True, help="the top's pin summary")
    parser.add_argument("--work", required=True, help="folder of the measured clock arrivals")
    parser.add_argument("--reports", required=True, help="folder of the clock reports")
    parser.add_argument("--functional-modes", nargs="+", required=True, metavar="MODE",
                        help="modes whose clock arrivals the table gives, which must agree")
    parser.add_argument("--layouts", required=True, help="the layouts that the figures come from")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    text = read(args.doc)
    updated = text
    for name, lines in blocks(args).items():
        updated = replace(updated, name, lines)
    if args.check:
        if updated != text:
            fail(f"the generated tables in {args.doc} are not those of this hand-off: run make handoff-doc")
        print(f"handoff doc: PASS (the generated tables in {args.doc} match this hand-off)")
        return
    pathlib.Path(args.doc).write_text(updated)
    print(f"handoff doc: {'updated' if updated != text else 'unchanged'} {args.doc}")


if __name__ == "__main__":
    main()
