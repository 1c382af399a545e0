#!/usr/bin/env python3
"""Write a short excerpt of one sign-off run for runs/signoff_excerpts/.

Usage: signoff_excerpt.py [--paths TIMING_DIR] LOG REPORT_JSON HEADER OUT KEY [KEY ...]

LOG is the text that the sign-off command printed (a make log may hold other
lines; only the check lines and the verdict of the level named in REPORT_JSON
are taken, the last such block in the log). REPORT_JSON is that run's
build/signoff/LEVEL/report.json. The excerpt holds the header line, every
check line with its verdict, the verdict line, and the figures named by KEY.

With --paths, TIMING_DIR is that run's build/signoff/LEVEL/timing, and the
excerpt also gives the worst setup path at the slow corner and the worst
hold path at the fast corner of each mode, from the sign-off's own reports
(MODE/SS/setup.rpt, MODE/FF/hold.rpt): start, end, slack and the cells on
the data path.

A missing verdict line, a missing figure, a check line that can't be read, a
missing timing report or one without a path is an error (exit 1), never an
empty excerpt. Notes under a check line and
the printed figures line are left out; the figures named come from the
report, floats rounded to four decimals.
"""
import json
import os
import re
import sys

CHECK = re.compile(r"^(PASS|FAIL|N/A|OPEN|SKIP)\s+(\S+)\s+(.*)$")
VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR) (\S+?)(?: \([^)]*\))?:")


SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")
PIN = re.compile(r"^[\s0-9.\-]*[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def worst_path(path):
    """(slack, start, end, cells) of the path with the least slack in a report."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    best = None
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        end = next((line[len("Endpoint: "):].split(" (")[0].strip()
                    for line in lines if line.startswith("Endpoint: ")), None)
        slack = next((float(m.group(1)) for m in map(SLACK.match, lines) if m), None)
        if end is None or slack is None:
            continue
        # the data path: from the startpoint (or the input delay) to the arrival
        cells = []
        on_path = False
        for line in lines:
            if "data arrival time" in line:
                break
            if "input external delay" in line:
                on_path = True
                continue
            match = PIN.match(line)
            if not match:
                continue
            pin, cell = match.groups()
            if pin == start or pin.startswith(start + "/"):
                on_path = True
            if on_path:
                instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
                entry = f"{instance} ({cell})"
                if not cells or cells[-1] != entry:
                    cells.append(entry)
        if best is None or slack < best[0]:
            best = (slack, start, end, cells)
    return best


def path_lines(timing):
    body = ["# worst paths, from the sign-off's own reports"]
    modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
    if not modes:
        raise ValueError(f"{timing}: no mode")
    for mode in modes:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = os.path.join(timing, mode, corner, f"{check}.rpt")
            if not os.path.isfile(report):
                raise ValueError(f"{report}: missing")
            found = worst_path(report)
            if found is None:
                raise ValueError(f"{report}: no path")
            slack, start, end, cells = found
            body.append(f"{check} {mode} {corner}: {slack * 1000:+.1f} ps, {start} -> {end}")
            body.append("  cells: " + ", ".join(cells))
    return body


def main(argv):
    timing = None
    if len(argv) > 2 and argv[1] == "--paths":
        timing = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) < 6:
        sys.stderr.write(__doc__)
        return 1
    log, report, header, out, keys = argv[1], argv[2], argv[3], argv[4], argv[5:]
    with open(report) as handle:
        data = json.load(handle)
    figures = data.get("figures")
    if not isinstance(figures, dict):
        sys.stderr.write(f"{report}: no figures\n")
        return 1
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    # the last verdict line of this level, and the check lines just above it
    level = data.get("name")
    if not level:
        sys.stderr.write(f"{report}: no name\n")
        return 1
    end = None
    for index in range(len(lines) - 1, -1, -1):
        match = VERDICT.match(lines[index])
        if match and match.group(2) == level:
            end = index
            break
    if end is None:
        sys.stderr.write(f"{log}: no verdict line of {level}\n")
        return 1
    # check lines, with their indented notes and the figures line between
    start = end
    while start > 0 and (CHECK.match(lines[start - 1])
                         or lines[start - 1][:1].isspace()
                         or lines[start - 1].startswith("figures:")):
        start -= 1
    checks = [line for line in lines[start:end] if CHECK.match(line)]
    if not checks:
        sys.stderr.write(f"{log}: no check lines above the verdict of {level}\n")
        return 1

    body = [f"# {header}"] + checks + [lines[end], "# figures"]
    for key in keys:
        if key not in figures:
            sys.stderr.write(f"{report}: no figure {key}\n")
            return 1
        value = figures[key]
        if isinstance(value, float):
            value = round(value, 4)
        body.append(f"{key} = {value}")
    if timing is not None:
        try:
            body += path_lines(timing)
        except (OSError, ValueError) as error:
            sys.stderr.write(f"{error}\n")
            return 1
    with open(out, "w") as handle:
        handle.write("\n".join(body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
