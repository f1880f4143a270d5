#!/usr/bin/env python3
"""Endpoint slacks of our own timing against a sign-off run's, mode by mode."""

import argparse
import sys
from pathlib import Path


def ours(table):
    slacks = {}
    for number, line in enumerate(Path(table).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"timing_separation: {table}:{number}: unreadable line")
        check, corner, endpoint, slack = fields
        slacks[(check, corner, endpoint)] = float(slack)
    if not slacks:
        sys.exit(f"timing_separation: {table} holds no endpoint")
    return slacks


# sta.tsv rows 'slack CHECK TYPE INDEX SLACK_NS ENDPOINT STARTPOINT'
def signoff(folder, corner):
    table = Path(folder) / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"timing_separation: {table} is missing")
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"timing_separation: {table}: unreadable slack row {line!r}")
        slacks[(fields[1], corner, fields[5])] = float(fields[4]) * 1e3
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ours", help="endpoint slacks in ps from eco/vt-swap/guard.tcl (guard_base_MODE.tsv)")
    parser.add_argument("signoff", help="the sign-off run's timing folder of the same mode, e.g. timing/func")
    parser.add_argument("--window", type=float, default=50.0, help="near-critical endpoints, in ps of slack")
    args = parser.parse_args()

    mine = ours(args.ours)
    print(f"{'check':6} {'corner':6} {'endpoints':>9} {'least':>8} {'most':>8} {'near-critical':>13} {'least':>8}")
    failed = False
    for check, corner in (("max", "SS"), ("min", "SS"), ("min", "TT"), ("min", "FF")):
        theirs = signoff(args.signoff, corner)
        keys = [key for key in mine if key[0] == check and key[1] == corner and key in theirs]
        if not keys:
            print(f"timing_separation: no endpoint of {check} at {corner} in both")
            failed = True
            continue
        differences = [theirs[key] - mine[key] for key in keys]
        near = [theirs[key] - mine[key] for key in keys if mine[key] < args.window]
        print(f"{check:6} {corner:6} {len(keys):9d} {min(differences):8.2f} {max(differences):8.2f} {len(near):13d} "
              f"{min(near) if near else 0.0:8.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
