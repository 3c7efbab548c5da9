#!/usr/bin/env python3
# Sign-off summary

import re
import sys
from pathlib import Path

steps_file, logs, pending_file, target = [Path(name) for name in sys.argv[1:5]]
own_line = re.compile(r"^own: (PASS|FAIL) (\S+)\s+(.*)$")

# Read the project's own pending rows, whose keys have no colon
pending = {}
if pending_file.is_file():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key = line.split()[0]
            if ":" not in key:
                pending[key] = line
if not steps_file.is_file():
    sys.exit(f"summary: no step ran, {steps_file} is missing")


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
                misses[match.group(2)] = match.group(3)
        step_misses = [match for match in results if match.group(1) == "FAIL"]
        if status != "0" and not step_misses:
            misses[key] = detail_of(text, status)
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
    for key, detail in misses.items():
        listed = "listed" if key in pending else "NOT LISTED"
        lines.append(f"{key}  {detail}  [{listed}]")
        if key not in pending:
            failed.append(key)
    lines.append("")
stale = [key for key in pending if key in passed and key not in misses]
if stale:
    lines.append("Pending rows under which nothing failed, to be removed")
    lines.append("")
    for key in stale:
        lines.append(pending[key])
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
