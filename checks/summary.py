#!/usr/bin/env python3
# Sign-off summary

import re
import sys
from pathlib import Path

steps_file, logs, pending_file, target = [Path(name) for name in sys.argv[1:5]]
own_line = re.compile(r"^own: (PASS|FAIL) (\S+)\s+(.*)$")

# A listed miss may read up to this much worse on the same path
# A path that the layout did not touch still moves by a few tenths of a ps
# through its coupling to wires that did change. Other units are compared
# as printed.
TOLERANCE = {"ps": 0.5}
FIGURE = r"(?P<figure>[-+]?\d+(?:\.\d+)?) ?(?P<unit>ps|%)"
PATH = r"(?P<start>\S+) to (?P<end>\S+)"
pending_row = re.compile(rf"^(?P<key>[^\s:]+)\s+(?:{FIGURE}|none)\s+(?:{PATH}|no path)\s+(?P<reason>\S.*)$")
run_figure = re.compile(rf"^{FIGURE}")
run_limit = re.compile(r"\(limit (?P<limit>[-+]?\d+(?:\.\d+)?)")
run_path = re.compile(rf", {PATH}$")

# Read the project's own pending rows, whose keys have no colon
# A row gives the key, the figure with its unit or none, the path as START
# to END or no path, and the reason.
pending = {}
if pending_file.is_file():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key = line.split()[0]
            if ":" in key:
                continue
            match = pending_row.match(line)
            if not match:
                sys.exit(f"summary: unparsed own row in {pending_file}: {line[:160]}")
            pending[key] = match
if not steps_file.is_file():
    sys.exit(f"summary: no step ran, {steps_file} is missing")


# Read the figure and path of a miss
# Only an own line carries them. A step that failed without one has
# neither.
def result_of(detail, own):
    figure = run_figure.match(detail) if own else None
    limit = run_limit.search(detail) if own else None
    path = run_path.search(detail) if own else None
    return {
        "figure": float(figure.group("figure")) if figure else None,
        "unit": figure.group("unit") if figure else None,
        "limit": float(limit.group("limit")) if limit else None,
        "path": (path.group("start"), path.group("end")) if path else None,
    }


# Compare a miss with its pending row
# Returns None when the row covers the miss, else the reason it does not.
def uncovered(result, row):
    listed_path = (row.group("start"), row.group("end")) if row.group("start") else None
    if row.group("figure") is None:
        if result["figure"] is not None:
            return f"listed without a figure, reads {result['figure']:+g} {result['unit']}"
    else:
        listed = float(row.group("figure"))
        unit = row.group("unit")
        if result["figure"] is None:
            return f"listed at {listed:+g} {unit}, the run gives no figure"
        if result["unit"] != unit:
            return f"listed in {unit}, the run reads {result['unit']}"
        if result["limit"] is None:
            return "the run gives no limit, so worse cannot be told from better"
        # The run missed, so its figure lies past the limit on the bad side
        lower_is_worse = result["figure"] < result["limit"]
        excess = listed - result["figure"] if lower_is_worse else result["figure"] - listed
        if excess > TOLERANCE.get(unit, 0.0) + 1e-9:
            return f"WORSE THAN LISTED, {result['figure']:+g} {unit} against {listed:+g} {unit}"
    if result["path"] != listed_path:
        listed_text = " to ".join(listed_path) if listed_path else "no path"
        return f"OTHER PATH than the listed {listed_text}"
    return None


# Describe a step that ended without own lines
# Lines from make itself say less than the tool's own, so they come last.
def detail_of(text, status):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    own = [line for line in lines if not re.match(r"make(\[\d+\])?: ", line)]
    for pool in [own, lines]:
        marked = [line for line in pool if re.search(r"FAIL|[Ee]rror|missing", line)]
        if marked:
            return " | ".join(marked[:3])
    return lines[-1] if lines else f"no output, exit {status}"


# Judge each step
rows = []
misses = {}
passed = set()
failed = []
for line in steps_file.read_text().splitlines():
    fields = line.split("\t")
    if len(fields) != 4:
        sys.exit(f"summary: unparsed step line: {line}")
    key, kind, status, seconds = fields
    log = logs / f"{key}.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    if kind == "signoff":
        verdicts = [row for row in text.splitlines() if row.startswith("SIGNOFF ")]
        verdict = verdicts[-1] if verdicts else f"no verdict, exit {status}"
        state = {"SIGNOFF PASS": "passed", "SIGNOFF OPEN": "open"}.get(" ".join(verdict.split()[:2]), "failed")
        detail = verdict
    elif kind == "build":
        state = "passed" if status == "0" else "failed"
        detail = "" if status == "0" else detail_of(text, status)
    else:
        results = [own_line.match(row) for row in text.splitlines()]
        results = [match for match in results if match]
        for match in results:
            if match.group(1) == "PASS":
                passed.add(match.group(2))
            else:
                misses[match.group(2)] = (match.group(3), result_of(match.group(3), True))
        step_misses = [match for match in results if match.group(1) == "FAIL"]
        if status != "0" and not step_misses:
            detail = detail_of(text, status)
            misses[key] = (detail, result_of(detail, False))
        elif status == "0":
            passed.add(key)
        state = "missed" if status != "0" or step_misses else "passed"
        detail = f"{len(results) - len(step_misses)} passed, {len(step_misses)} missed" if results else ""
    if state == "failed":
        failed.append(key)
    rows.append((key, state, seconds, detail))

# Print the steps, the misses and the stale pending rows
lines = ["Steps", ""]
width = max(len(row[0]) for row in rows) if rows else 8
for key, state, seconds, detail in rows:
    lines.append(f"{key.ljust(width)}  {state.ljust(7)}  {seconds.rjust(5)} s  {detail}")
lines.append("")
if misses:
    lines.append("Own checks that missed, as rows of signoff/pending")
    lines.append("")
    for key, (detail, result) in misses.items():
        problem = uncovered(result, pending[key]) if key in pending else "NOT LISTED"
        lines.append(f"{key}  {detail}  [{problem or 'listed'}]")
        if problem:
            failed.append(key)
    lines.append("")
stale = [key for key in pending if key in passed and key not in misses]
if stale:
    lines.append("Pending rows under which nothing failed, to be removed")
    lines.append("")
    for key in stale:
        lines.append(pending[key].group(0))
        failed.append(key)
    lines.append("")

open_steps = [row[0] for row in rows if row[1] == "open"]
if failed:
    lines.append(f"make signoff: FAIL, {len(failed)} failed: {' '.join(failed)}")
elif misses or open_steps:
    lines.append(f"make signoff: OPEN, every miss is pending ({' '.join(open_steps + list(misses))})")
else:
    lines.append("make signoff: PASS")
target.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
