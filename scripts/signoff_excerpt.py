#!/usr/bin/env python3
"""Write a short excerpt of one sign-off run for runs/signoff_excerpts/.

Usage: signoff_excerpt.py LOG REPORT_JSON HEADER OUT KEY [KEY ...]

LOG is the text that the sign-off command printed (a make log may hold other
lines; only the check lines and the verdict of the level named in REPORT_JSON
are taken, the last such block in the log). REPORT_JSON is that run's
build/signoff/LEVEL/report.json. The excerpt holds the header line, every
check line with its verdict, the verdict line, and the figures named by KEY.

A missing verdict line, a missing figure or a check line that can't be read
is an error (exit 1), never an empty excerpt. Notes under a check line and
the printed figures line are left out; the figures named come from the
report, floats rounded to four decimals.
"""
import json
import re
import sys

CHECK = re.compile(r"^(PASS|FAIL|N/A|OPEN|SKIP)\s+(\S+)\s+(.*)$")
VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR) (\S+?):")


def main(argv):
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
    with open(out, "w") as handle:
        handle.write("\n".join(body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
