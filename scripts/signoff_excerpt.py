#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_excerpt.py : short text excerpt of a sign-off run
# -----------------------------------------------------------------------------
"""Writes the verdict, each check's status and main figure, and the failing items of a sign-off run.

A finished run is read from its report.json. With --unfinished the run is still
going, so the excerpt takes what exists: the run's console output (--log), if
given, and the folders that the run has written so far. It exits 2 when the run
can't be read, and 0 once the excerpt is written, whatever the verdict.
"""
import argparse
import datetime
import json
import os
import re
import sys
import textwrap

ITEMS_PER_CHECK = 8
TEXT_WIDTH = 150
MAIN_FIGURES = ("setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "power_mw", "router_violations",
                "utilisation_pct", "clock_skew_ns")
PROVENANCE = ("date", "started", "finished", "commit", "git", "revision")
CONSOLE_CHECK = re.compile(r"^(PASS|FAIL|OPEN|ERROR|N/A|SKIP)\s+(\S+)\s+(.*)$")
CONSOLE_ITEM = re.compile(r"^\s+(fail|open|error)\s+([^:]+):\s*(.*)$")
CONSOLE_VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


class Unreadable(Exception):
    pass


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def first_line(text):
    line = str(text).strip().splitlines()[0] if str(text).strip() else ""
    return line if len(line) <= TEXT_WIDTH else line[:TEXT_WIDTH - 3] + "..."


def number(value):
    return "%.6g" % value if isinstance(value, float) else str(value)


# -----------------------------------------------------------------------------
# Finished run
# -----------------------------------------------------------------------------
def main_figure(check):
    figures = check.get("figures") or {}
    if not isinstance(figures, dict):
        raise Unreadable("figures of a check are not a table")
    recorded = [name for name, figure in figures.items() if isinstance(figure, dict) and figure.get("recorded")]
    names = [name for name in MAIN_FIGURES if name in figures][:2] or (recorded or list(figures))[:1]
    shown = []
    for name in names:
        figure = figures[name]
        value = figure.get("value") if isinstance(figure, dict) else figure
        shown.append("%s %s" % (name, number(value)))
    return ", ".join(shown)


def read_report(path, commit=None):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable("can't read %s: %s" % (path, error))
    for key in ("name", "verdict", "checks"):
        if key not in report:
            raise Unreadable("%s has no %s" % (path, key))
    if not isinstance(report["checks"], dict):
        raise Unreadable("%s: checks are not a table" % path)

    checks = []
    for name, check in report["checks"].items():
        if not isinstance(check, dict) or "status" not in check:
            raise Unreadable("%s: check %s has no status" % (path, name))
        items = check.get("items") or []
        passed = sum(1 for item in items if item.get("status") == "pass")
        summary = "%d of %d passed" % (passed, len(items)) if items else first_line(" ".join(check.get("notes") or []))
        failing = [(item.get("name", "?"), item.get("status", "?"), first_line(item.get("text", "")))
                   for item in items if item.get("status") not in ("pass", "n/a")]
        checks.append({"name": name, "status": check["status"].upper(), "figure": main_figure(check),
                       "summary": summary, "failing": failing})

    header = [("Verdict", "SIGNOFF %s %s" % (report["verdict"], report["name"])),
              ("Sign-off", "version %s" % report.get("version", "not given"))]
    for key in PROVENANCE:
        if key in report:
            header.append((key.capitalize(), str(report[key])))
    header.append(("Report", "written %s" % stamp(os.path.getmtime(path))))
    if not any(key in report for key in ("commit", "git", "revision")):
        header.append(("Commit", "%s (of the checkout that was built; the report names none)" % commit
                       if commit else "not recorded in the report"))
    if report.get("not_run"):
        header.append(("Not run", ", ".join(report["not_run"])))
    return header, checks


# -----------------------------------------------------------------------------
# Run still going
# -----------------------------------------------------------------------------
def read_unfinished(run, log):
    if not os.path.isdir(run):
        raise Unreadable("no run folder %s" % run)
    marker = os.path.join(run, ".signoff")
    started = os.path.getmtime(marker if os.path.exists(marker) else run)
    header = [("Verdict", "none: the run had not finished when this excerpt was written"),
              ("Started", stamp(started)),
              ("Excerpt", "written %s" % stamp(datetime.datetime.now().timestamp()))]

    checks = []
    if log:
        try:
            with open(log, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable("can't read %s: %s" % (log, error))
        for line in lines:
            check = CONSOLE_CHECK.match(line)
            item = CONSOLE_ITEM.match(line)
            if check:
                checks.append({"name": check.group(2), "status": check.group(1), "figure": "",
                               "summary": first_line(check.group(3)), "failing": []})
            elif item and checks:
                checks[-1]["failing"].append((item.group(2).strip(), item.group(1), first_line(item.group(3))))
            elif CONSOLE_VERDICT.match(line):
                raise Unreadable("%s ends with a verdict, so the run has finished: read its report" % log)
        header.append(("Console", "%s, %d checks reported" % (log, len(checks))))
    else:
        header.append(("Console", "not given, so no check results are shown"))

    folders = sorted(entry for entry in os.listdir(run) if os.path.isdir(os.path.join(run, entry)))
    header.append(("Folders", ", ".join(folders) if folders else "none yet"))
    return header, checks


# -----------------------------------------------------------------------------
# Excerpt
# -----------------------------------------------------------------------------
def write_excerpt(path, command, source, header, checks):
    lines = ["# " + "-" * 77,
             "# %s : excerpt of a sign-off run" % os.path.basename(path),
             "# " + "-" * 77,
             "# Generated by %s from %s." % (command, source),
             ""]
    width = max(len(label) for label, _ in header)
    for label, value in header:
        wrapped = textwrap.wrap(value, 100 - width) or [""]
        lines.append("%-*s  %s" % (width, label, wrapped[0]))
        lines += ["%-*s  %s" % (width, "", more) for more in wrapped[1:]]

    if checks:
        name_width = max(len("Check"), max(len(check["name"]) for check in checks))
        figure_width = max(len("Main figure"), max(len(check["figure"]) for check in checks))
        lines += ["", "%-*s  %-6s  %-*s  %s" % (name_width, "Check", "Status", figure_width, "Main figure", "Items")]
        for check in checks:
            lines.append("%-*s  %-6s  %-*s  %s" % (name_width, check["name"], check["status"],
                                                   figure_width, check["figure"], check["summary"]))

    failing = [check for check in checks if check["failing"]]
    if failing:
        lines += ["", "Failing and open items"]
        for check in failing:
            for name, status, text in check["failing"][:ITEMS_PER_CHECK]:
                lines.append("  %s/%s (%s): %s" % (check["name"], name, status, text))
            if len(check["failing"]) > ITEMS_PER_CHECK:
                lines.append("  %s: %d more" % (check["name"], len(check["failing"]) - ITEMS_PER_CHECK))

    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the run's output folder, such as build/signoff/chu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--unfinished", action="store_true")
    parser.add_argument("--log", help="console output of a run still going")
    parser.add_argument("--command", default="scripts/signoff_excerpt.py")
    parser.add_argument("--commit", help="the commit that the run's build came from, where the report names none")
    args = parser.parse_args()

    try:
        if args.unfinished:
            header, checks = read_unfinished(args.run, args.log)
            if args.commit:
                header.append(("Commit", "%s (of the checkout that was built)" % args.commit))
            source = args.run + (" and " + args.log if args.log else "")
        else:
            source = os.path.join(args.run, "report.json")
            header, checks = read_report(source, args.commit)
    except Unreadable as error:
        print("signoff_excerpt: %s" % error)
        return 2
    except (OSError, AttributeError, KeyError, TypeError) as error:
        print("signoff_excerpt: can't read the run: %r" % error)
        return 2

    write_excerpt(args.out, args.command, source, header, checks)
    print("signoff_excerpt: %s written (%s)" % (args.out, header[0][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
