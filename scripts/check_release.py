#!/usr/bin/env python3
"""Release 1.2's targets against release 1.1, from the sign-off runs of both."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "shift")
CORNERS = ("SS", "TT", "FF")


def figures(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        sys.exit(f"check_release: {report} is missing")
    return json.loads(report.read_text())["figures"]


def figure(values, name, folder):
    if name not in values:
        sys.exit(f"check_release: {folder} has no figure {name}")
    return values[name]


# Leakage of the standard cells in mW, the macros left out, since their views carry a typical-only placeholder
def cell_leakage(folder):
    table = Path(folder) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"check_release: {table} is missing")
    total = 0.0
    count = 0
    with table.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row.keys() != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
                sys.exit(f"check_release: {table} has unexpected columns {sorted(row.keys())}")
            if re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"]):
                total += float(row["leakage_w"])
                count += 1
    if count == 0:
        sys.exit(f"check_release: {table} lists no standard cell")
    return total * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 1.1's sign-off folder, functional workload")
    parser.add_argument("--before-shift", required=True)
    parser.add_argument("--after", required=True, help="release 1.2's sign-off folder, functional workload")
    parser.add_argument("--after-shift", required=True)
    parser.add_argument("--leakage-before", required=True, help="release 1.1's power run at SS")
    parser.add_argument("--leakage-after", required=True, help="release 1.2's power run at SS")
    args = parser.parse_args()

    rows = []

    before = cell_leakage(args.leakage_before)
    after = cell_leakage(args.leakage_after)
    rows.append(("cell leakage at SS, func (mW)", before, after, "at most half", after <= 0.5 * before))

    for workload, old, new in (("func", args.before, args.after), ("shift", args.before_shift, args.after_shift)):
        old_power = figure(figures(old), "power_mw", old)
        new_power = figure(figures(new), "power_mw", new)
        rows.append((f"power at TT, {workload} (mW)", old_power, new_power, "no higher", new_power <= old_power))

    old_figures = figures(args.before)
    new_figures = figures(args.after)
    for mode in MODES:
        for check, corners in (("setup", ("SS",)), ("hold", CORNERS)):
            for corner in corners:
                name = f"{check}_slack_{mode}_{corner}_ns"
                old_slack = figure(old_figures, name, args.before) * 1e3
                new_slack = figure(new_figures, name, args.after) * 1e3
                rows.append((f"{check} {mode} {corner} (ps)", old_slack, new_slack, "at most 1 ps lower",
                             new_slack >= old_slack - 1.0))

    missed = 0
    print(f"{'target':34} {'release 1.1':>12} {'release 1.2':>12}  bar")
    for name, old, new, bar, met in rows:
        print(f"{name:34} {old:12.3f} {new:12.3f}  {bar}{'' if met else '  MISSED'}")
        missed += not met
    print(f"check_release: {len(rows) - missed} of {len(rows)} targets met")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
