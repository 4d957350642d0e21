#!/usr/bin/env python3
"""Fails when the router's DRC report of a routed level has violations that signoff/pending does not list."""
import argparse
import os
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and ":" not in fields[0]:
                keys.add(" ".join(fields[:2]))
    return keys


def count_violations(report):
    count = 0
    with open(report) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                count += 1
            elif text and not text.startswith(("srcs:", "bbox", "comment:")):
                raise ValueError("unread line in %s: %s" % (report, text[:80]))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--report", default="9_route_drc.rpt")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failed = False
    for level in args.levels:
        report = os.path.join(args.build, level, "reports", args.report)
        try:
            count = count_violations(report)
        except (OSError, ValueError) as error:
            print("FAIL %s: %s" % (level, error))
            failed = True
            continue
        key = "%s router_drc" % level
        if count == 0:
            print("PASS %s: no router DRC violation" % level)
        elif key in listed:
            print("OPEN %s: %d router DRC violations (listed in %s)" % (level, count, args.pending))
        else:
            print("FAIL %s: %d router DRC violations, not listed as '%s'" % (level, count, key))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
