#!/usr/bin/env python3
# Slack table by corner and path class

import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
CLASSES = [
    ("func", "cross", "Cross-boundary"),
    ("func", "inside", "Inside a partition"),
    ("func", "top", "Top only"),
    ("func", "macro", "Macro pins"),
    ("shift", "hop", "Scan hops"),
    ("shift", "scan", "Other shift paths"),
]

folder = Path(sys.argv[1])
target = Path(sys.argv[2])

# Read each session's rows
slacks = {}
paths = {}
missing = []
for mode in ["func", "shift"]:
    for corner in CORNERS:
        table = folder / f"flat_{mode}_{corner}.tsv"
        if not table.is_file():
            missing.append(str(table))
            continue
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"hold_report: unparsed line in {table}: {line}")
            row_mode, row_corner, kind, check, slack, start, end = fields
            slacks[(row_mode, row_corner, kind, check)] = float(slack)
            paths[(row_mode, row_corner, kind, check)] = f"{start} to {end}"

# Write the hold table, then setup
lines = [
    "Worst slack in ps by corner and path class, from flat timing of rob_top with its four",
    "rob_channel copies, each level with its own extracted parasitics. Macro paths also count",
    "in their other class. The two shift classes are timed in shift mode, the rest in func mode.",
    "Scan hops end at a flop's SI, a lockup latch, a chain's scan_out or a macro input, and",
    "the other shift paths are the rest, such as those from the ports to the scan flops' D pins.",
    "Hold from the registers to those D pins is dropped in shift mode.",
    "",
]
for check in ["hold", "setup"]:
    lines.append(f"{check.capitalize()} slack (ps)")
    lines.append("")
    header = ["Corner"] + [title for _, _, title in CLASSES]
    widths = [max(8, len(title)) for title in header]
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)))
    lines.append("  ".join("-" * width for width in widths))
    for corner in CORNERS:
        cells = [corner]
        for mode, kind, _ in CLASSES:
            key = (mode, corner, kind, check)
            if key in slacks:
                cells.append(f"{slacks[key]:+.1f}")
            else:
                cells.append("none")
                missing.append(f"{check} {kind} at {corner}")
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
    lines.append("")

# List the worst hold path of each cell
lines.append("Worst hold paths")
lines.append("")
for corner in CORNERS:
    for mode, kind, title in CLASSES:
        key = (mode, corner, kind, "hold")
        if key in paths:
            lines.append(f"{corner} {title.lower()}: {paths[key]}")
target.write_text("\n".join(lines) + "\n")
print("\n".join(lines))

if missing:
    print(f"hold_report: FAIL, missing {', '.join(missing)}")
    sys.exit(1)
print(f"hold_report: wrote {target}")
