#!/usr/bin/env python3
"""Writes the summary of a level's sign-off report for the hand-off: verdict, checks, open items and main figures."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report.json of a whole sign-off run")
parser.add_argument("--level", required=True, help="the level's sign-off name")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    checks = report["checks"]
    figures = report["figures"]
    name = report["name"]
except (OSError, ValueError, KeyError) as error:
    sys.exit("%s: cannot read the sign-off report: %s" % (args.report, error))
if name != args.level:
    sys.exit("%s is the report of %s, not of %s" % (args.report, name, args.level))
if report.get("not_run"):
    sys.exit("%s is not a whole run: %s not run" % (args.report, ", ".join(report["not_run"])))

print("%s: SIGNOFF %s (sign-off %s%s)" % (name, verdict, report.get("version", "?"), ", release bars" if report.get("release") else ""))
print()
print("%-12s %-6s %8s" % ("check", "status", "seconds"))
for check, result in checks.items():
    print("%-12s %-6s %8.0f" % (check, result["status"], result.get("seconds", 0)))

# OPEN AND FAILED ITEMS
unmet = [(check, item) for check, result in checks.items() for item in result.get("items", [])
         if item.get("status") not in ("pass", "n/a")]
print()
if unmet:
    print("Items not passed:")
    for check, item in unmet:
        listed = "open, listed in signoff/pending" if item.get("pending") else "not listed"
        print("  %s:%s  %s  (%s)" % (check, item["name"], item.get("text", ""), listed))
else:
    print("Every item passed.")

# MAIN FIGURES
print()
print("Recorded figures:")
for check, result in checks.items():
    for figure, value in sorted(result.get("figures", {}).items()):
        if isinstance(value, dict) and value.get("recorded"):
            print("  %-40s %s" % (figure, value["value"]))
