#!/usr/bin/env python3
"""Render a sign-off run's report.json as the command's per-check summary lines.

Writes one line per check (status, name, items passed, seconds since the run's start) with its notes, then the
verdict, in the layout that the sign-off command prints on its console. It serves the run records in runs/ when the
console output of a run was not kept. It judges nothing: every status, count and note is copied from report.json.

Usage: signoff_excerpt.py REPORT_JSON [HEADER_FILE]
HEADER_FILE, if given, is printed first (the record's own words: which run, which commit, when).
Stops with an error on a report without checks or verdict, or on a check without status or items.
"""
import json
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: signoff_excerpt.py REPORT_JSON [HEADER_FILE]")
    with open(sys.argv[1]) as f:
        report = json.load(f)
    for key in ("version", "name", "verdict", "checks"):
        if key not in report:
            sys.exit(f"signoff_excerpt.py: {sys.argv[1]} has no '{key}'")
    if not report["checks"]:
        sys.exit(f"signoff_excerpt.py: {sys.argv[1]} lists no check")
    if len(sys.argv) == 3:
        with open(sys.argv[2]) as f:
            sys.stdout.write(f.read())
    print(f"signoff {report['version']}: {report['name']}")
    # The console lists the checks in the order they finish
    ordered = sorted(report["checks"].items(), key=lambda kv: kv[1].get("seconds") or 0)
    for name, check in ordered:
        if "status" not in check or "items" not in check:
            sys.exit(f"signoff_excerpt.py: check {name} has no status or items")
        status = check["status"].upper()
        items = check["items"]
        passed = sum(1 for item in items if item.get("status") == "pass")
        seconds = check.get("seconds")
        notes = list(check.get("notes", []))
        if items:
            line = f"{status:5} {name:12} {passed} of {len(items)} items passed"
            if seconds is not None:
                line += f", {round(seconds)} s"
        else:
            # A check with nothing to judge gives its reason on its own line
            line = f"{status:5} {name:12} {notes.pop(0) if notes else ''}".rstrip()
        print(line)
        for item in items:
            if item.get("status") != "pass":
                print(f"        {item.get('status', '?').upper()} {item.get('name', '?')}: {item.get('text', '')}")
        for note in notes:
            print(f"        note: {note}")
    if report.get("not_run"):
        print("not run: " + ", ".join(report["not_run"]))
    print(f"SIGNOFF {report['verdict'].upper()}")


if __name__ == "__main__":
    main()
