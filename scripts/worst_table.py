#!/usr/bin/env python3
"""Worst-path tables from the timing sessions"""

import argparse
import re
import sys

CHECKS = ("setup", "hold")
CLASSES = ("sram", "boundary", "crossing", "datapath")
SESSION = re.compile(r"^session (\S+(?: flat)?) (func|func_1250|shift) (slow|fast)$")
PATH = re.compile(r"^(setup|hold) ([1-9]\d*|class) (sram|boundary|crossing|datapath) (-?\d+\.\d)(\*?) (\S+) (\S+) (\S.*)$")
ABSENT = re.compile(r"^(setup|hold) class (sram|boundary|crossing|datapath) (none\b.*)$")


class TableError(Exception):
    pass


def read_session(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise TableError(f"{path} is empty")
    match = SESSION.match(lines[0])
    if not match:
        raise TableError(f"{path}:1 can't be parsed: {lines[0]!r}")
    session = {"name": " ".join(match.groups()), "ranked": [], "classes": {}}
    for number, line in enumerate(lines[1:], 2):
        path_match = PATH.match(line)
        absent_match = ABSENT.match(line)
        if path_match:
            check, rank, kind, slack, estimate, start, end, notes = path_match.groups()
            row = {"check": check, "class": kind, "slack": float(slack), "estimate": bool(estimate),
                   "start": start, "end": end, "notes": notes}
            if rank == "class":
                session["classes"][(check, kind)] = row
            else:
                row["rank"] = int(rank)
                session["ranked"].append(row)
        elif absent_match:
            check, kind, notes = absent_match.groups()
            session["classes"][(check, kind)] = {"check": check, "class": kind, "notes": notes}
        else:
            raise TableError(f"{path}:{number} can't be parsed: {line!r}")

    # Every check needs its worst paths and a line for each class
    for check in CHECKS:
        ranks = [row["rank"] for row in session["ranked"] if row["check"] == check]
        if not ranks:
            raise TableError(f"{path} has no {check} paths")
        if ranks != list(range(1, len(ranks) + 1)):
            raise TableError(f"{path} ranks its {check} paths {ranks}")
        missing = [kind for kind in CLASSES if (check, kind) not in session["classes"]]
        if missing:
            raise TableError(f"{path} has no {check} line for {', '.join(missing)}")
    return session


def slack_text(row, estimate_mark):
    if "slack" not in row:
        return "none"
    return f"{row['slack']:.1f}{estimate_mark if row['estimate'] else ''}"


def write_text(sessions, path):
    with open(path, "w") as stream:
        stream.write("Worst setup and hold paths by class (ps). A * marks an estimate: the\n")
        stream.write("SRAMs have a typical view only.\n")
        for session in sessions:
            stream.write(f"\n{session['name']}\n")
            for row in session["ranked"]:
                stream.write(f"  {row['check']:<5} {row['rank']:>2} {row['class']:<9} {slack_text(row, '*'):>9}  "
                             f"{row['start']} -> {row['end']}\n")
            stream.write("  worst of each class\n")
            for check in CHECKS:
                for kind in CLASSES:
                    row = session["classes"][(check, kind)]
                    if "slack" in row:
                        stream.write(f"  {check:<5}    {kind:<9} {slack_text(row, '*'):>9}  {row['start']} -> "
                                     f"{row['end']}\n                            {row['notes']}\n")
                    else:
                        stream.write(f"  {check:<5}    {kind:<9} {'':>9}  {row['notes']}\n")


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_rst(sessions, path):
    ranked = []
    classes = []
    for session in sessions:
        for row in session["ranked"]:
            ranked.append([session["name"], row["check"], str(row["rank"]), row["class"],
                           slack_text(row, " (est.)"), f"``{row['start']}``", f"``{row['end']}``"])
        for check in CHECKS:
            for kind in CLASSES:
                row = session["classes"][(check, kind)]
                if "slack" in row:
                    classes.append([session["name"], check, kind, slack_text(row, " (est.)"),
                                    f"``{row['end']}``", row["notes"]])
                else:
                    classes.append([session["name"], check, kind, "none", "", row["notes"]])
    with open(path, "w") as stream:
        stream.write("Worst paths\n-----------\n\n")
        stream.write("Slacks are in ps. SRAM paths are estimates, because the SRAMs have a\n"
                     "typical view only.\n\n")
        stream.write(rst_table(["Session", "Check", "Rank", "Class", "Slack", "Startpoint", "Endpoint"], ranked))
        stream.write("\n")
        stream.write(rst_table(["Session", "Check", "Class", "Slack", "Endpoint", "What limits it"], classes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--text", required=True, help="plain table to write")
    parser.add_argument("--rst", required=True, help="RST tables to write")
    parser.add_argument("sessions", nargs="+", help="one file from each timing session")
    args = parser.parse_args()
    try:
        sessions = [read_session(path) for path in args.sessions]
    except (OSError, TableError) as error:
        print(f"worst paths: FAIL: {error}")
        return 1
    write_text(sessions, args.text)
    write_rst(sessions, args.rst)
    print(f"worst paths: {len(sessions)} sessions, tables in {args.text} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
