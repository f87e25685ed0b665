#!/usr/bin/env python3
# ------------------------------------------------------------------
# flow_gate.py        Router violations and final slack of each level
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ("SS", "FF")
PATH_GROUPS = ("asynchronous", "gated clock", "path delay")
ROW = re.compile(r"^(?P<group>\S.*?)\s+(?P<slack>-?\d+\.\d+)$")


class Missing(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def violations(path):
    lines = [line for line in read_lines(path) if line.strip()]
    count = sum(line.startswith("violation type") for line in lines)
    if lines and not count:
        raise Missing(f"{path}: no 'violation type' line in {len(lines)} lines")
    return count


# A corner's table lists the hold rows and then the setup rows, each
# side with its path groups (recovery and removal under asynchronous)
# ahead of its clocks, so a path group after a clock opens the setup side.
def setup_hold(path, corner, rows):
    sides = [[]]
    for group, slack in rows:
        names = [name for name, _ in sides[-1]]
        if group in names or (group in PATH_GROUPS and set(names) - set(PATH_GROUPS)):
            sides.append([])
        sides[-1].append((group, slack))

    clocks = [[name for name, _ in side if name not in PATH_GROUPS] for side in sides]
    if len(sides) != 2 or not clocks[0] or clocks[0] != clocks[1]:
        raise Missing(f"{path}: the {corner} table is not one hold and one setup row a clock "
                      f"({', '.join(group for group, _ in rows)})")
    return min(slack for _, slack in sides[1]), min(slack for _, slack in sides[0])


def slacks(path):
    """Worst setup and hold slack of each corner, from the final stage's tables."""
    lines = read_lines(path)
    starts = [number for number, line in enumerate(lines) if line == "final:"]
    if not starts:
        raise Missing(f"{path}: no final report")

    tables = []
    for number in range(starts[-1], len(lines)):
        if lines[number].split() != ["Group", "Slack"]:
            continue
        if not re.fullmatch(r"-+", lines[number + 1] if number + 1 < len(lines) else ""):
            raise Missing(f"{path}: table {len(tables) + 1} has no ruling")
        rows = []
        for row in lines[number + 2:]:
            if not row.strip():
                break
            found = ROW.match(row)
            if not found or found["group"] == "unconstrained":
                raise Missing(f"{path}: unread row in table {len(tables) + 1}: {row.strip()}")
            # A slack printed as -0.00 is kept just below zero, so that it fails.
            slack = float(found["slack"]) or (-1e-6 if found["slack"].startswith("-") else 0.0)
            rows.append((found["group"], slack))
        else:
            raise Missing(f"{path}: table {len(tables) + 1} is cut off")
        tables.append(rows)

    if len(tables) != len(CORNERS):
        raise Missing(f"{path}: {len(tables)} slack tables for the corners {' '.join(CORNERS)}")
    return {corner: setup_hold(path, corner, rows) for corner, rows in zip(CORNERS, tables)}


def waiver(keys, level, item):
    return next((key for key in keys
                 if key in (f"{level}:{item}", f"{level}:*") or key.startswith(f"{level}:{item}:")), None)


def main():
    parser = argparse.ArgumentParser(description="Fails a level on router violations or negative slack "
                                                 "that signoff/pending does not list.")
    parser.add_argument("levels", nargs="+", help="levels to check")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--pending", default="signoff/pending", help="open sign-off items")
    args = parser.parse_args()

    try:
        keys = [words[0] for words in map(str.split, read_lines(args.pending)) if words and words[0][0] != "#"]
    except Missing as error:
        print(f"flow-gate: FAIL, {error}")
        return 2

    status = 0
    for level in args.levels:
        layout = os.path.join(args.build, level, "layout")
        try:
            count = violations(os.path.join(layout, "repair_drc.rpt"))
            corners = slacks(os.path.join(layout, "final.log"))
        except Missing as error:
            print(f"{level:<9} FAIL, missing figure: {error}")
            status = 2
            continue

        # Figures
        figures = f"{level:<9} violations {count:>4}"
        for corner, (setup, hold) in corners.items():
            figures += f"  {corner} setup {setup:8.2f} hold {hold:8.2f}"

        # Verdict
        worst = min(min(pair) for pair in corners.values())
        misses = [item for item, missed in (("routing", count > 0), ("slack", worst < 0)) if missed]
        waivers = {item: waiver(keys, level, item) for item in misses}
        failed = [item for item in misses if not waivers[item]]
        verdict = f"FAIL on {' and '.join(failed)}" if failed else "PASS"
        if held := sorted({key for key in waivers.values() if key}):
            verdict += f" (pending {', '.join(held)})"
        print(f"{figures}  {verdict}")
        if failed:
            status = max(status, 1)

    return status


if __name__ == "__main__":
    sys.exit(main())
