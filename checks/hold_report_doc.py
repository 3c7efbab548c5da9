#!/usr/bin/env python3
# Hold report document

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
NEAR = 10.0
BOTH_BAND = 10.0
LIMITS = {"rob_channel": 8.0, "rob_top": 10.0}
PATH_CLASSES = [
    ("partition_to_top", "Partition to top"),
    ("top_to_partition", "Top to partition"),
    ("macro_in", "Into the macros"),
    ("macro_out", "Out of the macros"),
    ("hops", "Scan hops"),
    ("scan_hop", "Into scan inputs"),
    ("lockup", "Lockup latches"),
    ("chain_end", "Chain ends"),
    ("ports", "Ports"),
    ("resets", "Reset ports"),
    ("inside_partition", "Inside the partitions"),
    ("inside_top", "Inside the top"),
]
BUFFER_CLASSES = [
    ("scan", "Scan hops"),
    ("partition_to_top", "Partition to top"),
    ("top_to_partition", "Top to partition"),
    ("ports", "Ports"),
    ("macro", "Macro pins"),
    ("inside", "Inside the level"),
    ("other", "Other"),
]
BUFFER_MODES = ["func", "shift", "both", "untimed"]
PARTITION = re.compile(r"^(u_channel\d+)/")

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, type=Path)
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--inputs", required=True)
parser.add_argument("--root", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
options = parser.parse_args()
if not options.run.strip():
    sys.exit("hold_report_doc: no run named")


def fail(message):
    sys.exit(f"hold_report_doc: FAIL, {message}")


def read_rows(name, width):
    path = options.folder / name
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    notes = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#"):
            notes.append(fields)
            continue
        if len(fields) != width:
            fail(f"unparsed line in {path}: {line}")
        rows.append(fields)
    if not rows:
        fail(f"no rows in {path}")
    return rows, notes


# Read the buffer traces of both levels
levels = {}
for level in ["rob_channel", "rob_top"]:
    rows, notes = read_rows(f"buffers_{level}.tsv", 11)
    header = {fields[0]: fields[1:] for fields in notes}
    if "# level" not in header or header["# level"][0] != level or "# hops" not in header:
        fail(f"buffers_{level}.tsv lacks its level or hop lines")
    hops = header["# hops"]
    levels[level] = {
        "cell_area": float(header["# level"][2]),
        "hops": {hops[0]: int(hops[1]), hops[2]: int(hops[3])},
        "buffers": {row[0]: row for row in rows},
    }
print(f"hold_report_doc: {len(levels['rob_top']['buffers'])} top and "
      f"{len(levels['rob_channel']['buffers'])} partition hold buffers traced")

# Read the sessions
classes = {}
clocks = {}
buffer_slacks = defaultdict(dict)
for mode in MODES:
    for corner in CORNERS:
        rows, _ = read_rows(f"hold_classes_{mode}_{corner}.tsv", 7)
        for row_mode, row_corner, name, slack, start, end, count in rows:
            if (row_mode, row_corner) != (mode, corner):
                fail(f"hold_classes_{mode}_{corner}.tsv holds a row of {row_mode} at {row_corner}")
            classes[(mode, corner, name)] = (None if slack == "none" else float(slack), start, end, int(count))
        for name, _ in PATH_CLASSES:
            if (mode, corner, name) not in classes:
                fail(f"class {name} missing in {mode} mode at {corner}")
        rows, _ = read_rows(f"hold_clocks_{mode}_{corner}.tsv", 8)
        for row_mode, row_corner, clock, group, low, mean, high, sinks in rows:
            clocks[(mode, corner, group)] = (clock, float(low), float(mean), float(high), int(sinks))
        for group in ["top", "partition", "macro"]:
            if (mode, corner, group) not in clocks:
                fail(f"no clock arrival at the {group} registers in {mode} mode at {corner}")
        rows, _ = read_rows(f"hold_buffers_{mode}_{corner}.tsv", 4)
        for name, slack, start, kind in rows:
            buffer_slacks[name][(mode, corner)] = None if slack == "none" else (float(slack), start, kind)
        print(f"hold_report_doc: {mode} mode at {corner}, {len(rows)} buffers timed")
if all(classes[key][0] is None for key in classes):
    fail("no class has a hold path in any session")

# Find the partition copies in the flat netlist
copies = sorted({match.group(1) for name in buffer_slacks for match in [PARTITION.match(name)] if match})
if not copies:
    fail("no partition buffer in the flat sessions")
for level, names in [("rob_top", levels["rob_top"]["buffers"]),
                     ("rob_channel", levels["rob_channel"]["buffers"])]:
    for name in names:
        flat_names = [name] if level == "rob_top" else [f"{copy}/{name}" for copy in copies]
        for flat_name in flat_names:
            if len(buffer_slacks.get(flat_name, {})) != len(MODES) * len(CORNERS):
                fail(f"{flat_name} of the {level} database is missing from a flat session")
flat_count = len(levels["rob_top"]["buffers"]) + len(copies) * len(levels["rob_channel"]["buffers"])
if len(buffer_slacks) != flat_count:
    fail(f"the flat sessions time {len(buffer_slacks)} hold buffers, the databases hold {flat_count}")


# Judge a buffer's mode from its worst slack in each mode
# A mode counts when its worst slack over the corners is the lower one, and
# both count when the two lie within BOTH_BAND of each other.
def mode_of(flat_names):
    worst = {}
    binding = None
    for flat_name in flat_names:
        for (mode, corner), value in buffer_slacks[flat_name].items():
            if value is None:
                continue
            if mode not in worst or value[0] < worst[mode]:
                worst[mode] = value[0]
            if binding is None or value[0] < binding[0]:
                binding = (value[0], value[1], value[2], flat_name)
    if not worst:
        return "untimed", None
    if len(worst) == 1:
        return next(iter(worst)), binding
    if abs(worst["func"] - worst["shift"]) <= BOTH_BAND:
        return "both", binding
    return ("func" if worst["func"] < worst["shift"] else "shift"), binding


def port_group(name):
    for prefix, group in [("scan_", "scan"), ("rst_", "reset"), ("host_", "host"), ("wb_", "wb"),
                          ("ring_", "ring"), ("top_", "top")]:
        if name.startswith(prefix):
            return group
    return "mc" if re.match(r"mc\d*_", name) else "other"


# Sort a top buffer by its ends and the start of its worst hold path
def top_class(row, binding):
    _, _, _, traced, start_kind, start_name, end_kinds, _, _, _, _ = row
    ends = end_kinds.split(",")
    start = binding[1] if binding else start_name
    kind = binding[2] if binding else ""
    if traced == "scan" or kind == "latch" or (kind == "port" and port_group(start) == "scan"):
        return "scan", None
    if PARTITION.match(start) or start_kind.startswith("partition_out"):
        return "partition_to_top", None
    if any(end.startswith("partition_in") for end in ends):
        return "top_to_partition", None
    if kind == "macro" or start_kind == "macro" or "macro" in ends:
        return "macro", None
    if kind == "port":
        return "ports", port_group(start)
    for end in ends:
        if end.startswith("port_out:"):
            return "ports", end.split(":")[1]
    if not binding and traced == "ports":
        return "ports", (start_kind.split(":") + ["other"])[1]
    return ("inside" if binding or traced == "inside" else traced), None


# Sort a partition buffer by its ends and the start of its worst hold path
def partition_class(row, binding):
    _, _, _, traced, start_kind, _, end_kinds, _, _, cone, _ = row
    ends = end_kinds.split(",")
    if traced in {"scan", "partition_to_top", "top_to_partition"}:
        return traced, None
    if traced == "ports":
        kinds = [start_kind] + ends + cone.split(",")
        groups = [kind.split(":")[1] for kind in kinds if kind.startswith("port_")]
        return "ports", groups[0] if groups else "other"
    if binding and not binding[1].startswith(binding[3].split("/")[0] + "/"):
        return "top_to_partition", None
    return traced, None


# Classify every buffer
tallies = {}
port_tallies = Counter()
scan_ends = defaultdict(set)
for level in ["rob_top", "rob_channel"]:
    tally = defaultdict(lambda: {"count": 0, "area": 0.0, **{mode: 0 for mode in BUFFER_MODES}})
    for name, row in levels[level]["buffers"].items():
        flat_names = [name] if level == "rob_top" else [f"{copy}/{name}" for copy in copies]
        mode, binding = mode_of(flat_names)
        if level == "rob_top":
            kind, group = top_class(row, binding)
        else:
            kind, group = partition_class(row, binding)
        if kind not in dict(BUFFER_CLASSES):
            fail(f"{name} of {level} falls in no class ({kind})")
        entry = tally[kind]
        entry["count"] += 1
        entry["area"] += float(row[2])
        entry[mode] += 1
        if group:
            port_tallies[(level, group, mode)] += 1
        if kind == "scan":
            scan_ends[level].add(row[7])
    tallies[level] = tally
    if sum(entry["count"] for entry in tally.values()) != len(levels[level]["buffers"]):
        fail(f"the classes of {level} do not add up")


# Write a list table
def table(lines, header, rows, widths=None):
    if not rows:
        fail(f"empty table under {header}")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def literal(name):
    return f"``{name}``" if name else ""


# Header and design
title = "Hold by path class"
lines = [
    title,
    "=" * len(title),
    "",
    f"Generated by ``checks/hold_report_doc.py`` (``make hold-report``) from run {options.run} at commit "
    f"``{options.commit}``. Inputs:",
    "",
]
for name in dict.fromkeys(options.inputs.split()):
    path = Path(os.path.normpath(Path(name).absolute()))
    root = Path(os.path.normpath(options.root.absolute()))
    if not path.is_relative_to(root):
        fail(f"input {name} lies outside the project at {root}")
    lines.append(f"- ``{path.relative_to(root)}``")
lines += [
    "",
    "Hold in this design is set by where each register takes its clock. The top's ``clk_port`` tree feeds "
    "the top's registers, the taps of the five SRAMs and the four partitions' clock pins. In func mode every "
    "partition pin leads the top's registers by the partition's own tree latency, so registers on both sides "
    "of the boundary see the edge at about the same time. In shift mode ``scan_clk`` reaches the same trees "
    "through the clock muxes at each level. The tables below come from flat timing of the top over its "
    f"{len(copies)} partition copies, one session for each mode and corner, with each level's own parasitics. "
    "Slack is in ps, and the hold uncertainty of 8 ps is included.",
    "",
    "Slack by class and corner",
    "-------------------------",
    "",
    f"Each cell gives the worst hold slack of the class and, in parentheses, the number of endpoints whose "
    f"worst path of the class fails or comes within {NEAR:g} ps of failing. A path can belong to more than one class "
    "(a channel port that feeds a partition pin is both a port path and a path into the partition), so the "
    "counts do not add up. The classes are:",
    "",
    "- partition to top and top to partition: paths through a partition's data pins, leaving out its clock "
    "and scan pins;",
    "- into and out of the macros: paths to the data pins of the four ``fakeram7_64x256`` banks and the "
    "``fakeregfile_128x64`` tag table, and paths from their outputs;",
    "- scan hops: every path that ends at a flop's scan input, a lockup latch, a ``scan_out`` port or a macro "
    "input, as the own check of flat timing counts them;",
    "- into scan inputs, lockup latches and chain ends: the scan hops split by kind, that is paths to the scan "
    "inputs of the flops, into and out of the ``DLLx1`` lockup latches, and from ``scan_in`` and to ``scan_out``;",
    "- ports: paths from and to the ``host_*``, ``wb_*``, ``mcK_*`` and ``ring_*`` ports, with the reset "
    "ports on a row of their own;",
    "- inside the partitions and inside the top: paths from a level's registers to the data inputs of the same "
    "level's flops.",
    "",
    "The constraints cut hold from ``scan_in``, to ``scan_out`` and from the reset ports in func mode, so "
    "those rows read none there. In shift mode they drop hold from the registers to the scan flops' D pins, "
    "which the flops do not sample while ``scan_enable`` is 1, so a class whose paths all run from a register "
    "to such a pin reads none in that mode. Paths from the ports keep their hold.",
    "",
]
for mode in MODES:
    lines.append(f"{'Func' if mode == 'func' else 'Shift'} mode:")
    lines.append("")
    rows = []
    for name, label in PATH_CLASSES:
        cells = [label]
        for corner in CORNERS:
            slack, _, _, count = classes[(mode, corner, name)]
            cells.append("none" if slack is None else f"{slack:+.1f} ({count})")
        rows.append(cells)
    table(lines, ["Class"] + CORNERS, rows, [30, 15, 15, 15])

# Clock arrival
lines += [
    "Clock arrival",
    "-------------",
    "",
    "The clock arrives at each group of registers as below, in ps from the clock's port, taken midway "
    "between the early and late arrivals. Func mode shows ``clk_port``, which reaches the top, the macros and "
    "the partitions' ``clk_port`` halves (the ``clk_mc`` halves are not in these figures), and shift mode "
    "shows ``scan_clk``, which reaches every flop.",
    "",
]
rows = []
for mode in MODES:
    for corner in CORNERS:
        cells = [mode, corner, literal(clocks[(mode, corner, "top")][0])]
        for group in ["top", "partition", "macro"]:
            _, low, mean, high, _ = clocks[(mode, corner, group)]
            cells.append(f"{low:.0f} to {high:.0f} (mean {mean:.0f})")
        rows.append(cells)
table(lines, ["Mode", "Corner", "Clock", "Top registers", "Partition registers", "Macro clock pins"], rows)

# Worst paths
lines += ["Worst paths", "-----------", ""]
for mode in MODES:
    lines.append(f"{'Func' if mode == 'func' else 'Shift'} mode:")
    lines.append("")
    rows = []
    for name, label in PATH_CLASSES:
        for corner in CORNERS:
            slack, start, end, _ = classes[(mode, corner, name)]
            if slack is None:
                continue
            rows.append([label, corner, slack_text(slack), literal(start), literal(end)])
    table(lines, ["Class", "Corner", "Slack", "Start", "End"], rows, [16, 6, 8, 35, 35])

# Buffers by class
lines += [
    "Hold buffers by class",
    "---------------------",
    "",
    "Every buffer that hold repair inserted (instances named ``hold`` and a number) is traced in its level's "
    "database forward through buffers and inverters to its endpoints (a flop's D or SI, a latch, a macro pin, "
    "a partition pin or a port) and back to the start of its chain. The flat sessions give the slack and the "
    "start of the worst hold path through each buffer, which decide the start where the chain begins at a "
    "gate. Scan takes a buffer first, then the boundary, the macros and the ports. A partition buffer is "
    "timed in every copy, and its worst copy counts.",
    "",
    f"The mode is that of the lower worst slack through the buffer over the three corners. Where the worst "
    f"slacks of the two modes lie within {BOTH_BAND:g} ps of each other, the buffer counts under both. Untimed "
    "buffers lie on no timed hold path in either mode. The share is of the level's cell area, without "
    "taps, fill and blocks, against the limit of the level.",
    "",
]
rows = []
for level in ["rob_channel", "rob_top"]:
    cell_area = levels[level]["cell_area"]
    total = {"count": 0, "area": 0.0, **{mode: 0 for mode in BUFFER_MODES}}
    for name, label in BUFFER_CLASSES:
        entry = tallies[level].get(name)
        if not entry:
            continue
        for key in total:
            total[key] += entry[key]
        rows.append([literal(level), label, f"{entry['count']:,}", f"{entry['area']:.1f}",
                     f"{100 * entry['area'] / cell_area:.2f}%"] + [f"{entry[mode]:,}" for mode in BUFFER_MODES])
    rows.append([literal(level), f"All (limit {LIMITS[level]:g}%)", f"{total['count']:,}", f"{total['area']:.1f}",
                 f"{100 * total['area'] / cell_area:.2f}%"] + [f"{total[mode]:,}" for mode in BUFFER_MODES])
table(lines, ["Level", "Class", "Buffers", "Area (um2)", "Share", "Func", "Shift", "Both", "Untimed"], rows,
      [14, 22, 10, 10, 8, 8, 8, 8, 8])

lines += ["The port buffers by port group:", ""]
rows = []
for level in ["rob_channel", "rob_top"]:
    groups = sorted({group for (row_level, group, _) in port_tallies if row_level == level})
    for group in groups:
        counts = [port_tallies[(level, group, mode)] for mode in BUFFER_MODES]
        rows.append([literal(level), literal(f"{group}_*") if group not in {"other", "reset"} else group,
                     f"{sum(counts):,}"] + [f"{count:,}" for count in counts])
table(lines, ["Level", "Ports", "Buffers", "Func", "Shift", "Both", "Untimed"], rows)

lines += [
    "A scan hop runs from a flop's output to the next flop's scan input. The chains are ordered by place "
    "within each tree, so a hop often joins flops on different leaves of the tree:",
    "",
]
rows = []
for level in ["rob_channel", "rob_top"]:
    hops = levels[level]["hops"]
    rows.append([literal(level), f"{hops['same_leaf'] + hops['other_leaf']:,}", f"{hops['other_leaf']:,}",
                 f"{len(scan_ends[level]):,}", f"{tallies[level]['scan']['count']:,}"])
table(lines, ["Level", "Hops between flops", "Between leaves", "Hops with hold buffers", "Scan buffers"], rows)

options.out.write_text("\n".join(lines).rstrip("\n") + "\n")
print(f"hold_report_doc: wrote {options.out}")
