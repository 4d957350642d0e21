#!/usr/bin/env python3
"""Fails when a level's setup or hold slack at a stage is negative and signoff/pending does not list it."""
import argparse
import os
import re
import sys

STAGE_NAMES = {"6_detail_place": "placed", "10_final_timing": "routed"}
LINES = {"setup": re.compile(r"^worst slack max\s+(-?[0-9.]+)\s*$"),
         "hold": re.compile(r"^worst slack min\s+(-?[0-9.]+)\s*$")}


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and ":" not in fields[0]:
                keys.add(" ".join(fields[:2]))
    return keys


def worst_slacks(report):
    found = {}
    with open(report) as handle:
        for line in handle:
            for kind, pattern in LINES.items():
                match = pattern.match(line.strip())
                # A report of several modes gives a line for each, and the worst counts.
                if match:
                    slack = float(match.group(1))
                    found[kind] = min(slack, found.get(kind, slack))
    if "setup" not in found:
        raise ValueError("no 'worst slack max' line in " + report)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL:STAGE (default stage 6_detail_place)")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failed = False
    for item in args.levels:
        level, _, stage = item.partition(":")
        stage = stage or "6_detail_place"
        if stage not in STAGE_NAMES:
            print("FAIL %s: unknown stage %s" % (level, stage))
            failed = True
            continue
        report = os.path.join(args.build, level, "reports", stage + ".txt")
        try:
            slacks = worst_slacks(report)
        except (OSError, ValueError) as error:
            print("FAIL %s: %s" % (level, error))
            failed = True
            continue
        # Hold is judged only behind the clock tree, where the report gives it.
        if stage != "6_detail_place" and "hold" not in slacks:
            print("FAIL %s: no 'worst slack min' line in %s" % (level, report))
            failed = True
        for kind, slack in sorted(slacks.items()):
            key = "%s %s_%s_slack" % (level, STAGE_NAMES[stage], kind)
            text = "worst %s %s slack %+.1f ps" % (STAGE_NAMES[stage], kind, slack)
            if slack >= 0:
                print("PASS %s: %s" % (level, text))
            elif key in listed:
                print("OPEN %s: %s (listed in %s)" % (level, text, args.pending))
            else:
                print("FAIL %s: %s, not listed as '%s'" % (level, text, key))
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
