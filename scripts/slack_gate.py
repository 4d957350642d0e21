#!/usr/bin/env python3
"""Fails when a level's placed setup slack is negative and signoff/pending does not list it."""
import argparse
import os
import re
import sys

WORST = re.compile(r"^worst slack max\s+(-?[0-9.]+)\s*$")


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and ":" not in fields[0]:
                keys.add(" ".join(fields[:2]))
    return keys


def worst_slack(report):
    with open(report) as handle:
        for line in handle:
            match = WORST.match(line.strip())
            if match:
                return float(match.group(1))
    raise ValueError("no 'worst slack max' line in " + report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="6_detail_place")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failed = False
    for level in args.levels:
        report = os.path.join(args.build, level, "reports", args.stage + ".txt")
        try:
            slack = worst_slack(report)
        except (OSError, ValueError) as error:
            print("FAIL %s: %s" % (level, error))
            failed = True
            continue
        key = "%s placed_setup_slack" % level
        if slack >= 0:
            print("PASS %s: worst placed setup slack %+.1f ps" % (level, slack))
        elif key in listed:
            print("OPEN %s: worst placed setup slack %+.1f ps (listed in %s)" % (level, slack, args.pending))
        else:
            print("FAIL %s: worst placed setup slack %+.1f ps, not listed as '%s'" % (level, slack, key))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
