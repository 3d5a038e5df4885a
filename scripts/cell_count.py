# ----------------------------------------------------------------------------
# cell_count.py : cells of the synthesized top by unit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Units of the top
# ----------------------------------------------------------------------------

# Folded instance path of a cell, with indices as [*], and its unit. A path
# that is not listed fails the count, so a new or renamed instance is seen.
UNITS = {
    "u_crossbar":                     "crossbar",
    "u_crossbar.g_skid[*].u_skid":    "crossbar",
    "u_crossbar.g_port[*].u_arbiter": "crossbar",
    "u_watermark":                    "watermark",
    "u_watermark.g_level1[*].u_max":  "watermark",
    "u_watermark.u_level2_0":         "watermark",
    "u_watermark.u_level2_1":         "watermark",
    "u_watermark.u_level2_2":         "watermark",
    "u_watermark.u_level3":           "watermark",
    "u_epoch":                        "epoch counter",
    "u_reg_core":                     "register port",
    "u_reg_core.u_request_sync":      "register port",
    "u_reg_mgmt":                     "register port",
    "u_reg_mgmt.u_acknowledge_sync":  "register port",
    "u_reset":                        "reset",
    "u_reset.u_core_sync":            "reset",
    "u_reset.u_mgmt_sync":            "reset",
}

BLACK_BOXES = {"mcw_part"}
FLOP_TYPE   = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
TIE_TYPE    = re.compile(r"^TIE(HI|LO)")
BUFFER_TYPE = re.compile(r"^BUFx")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^  ([A-Za-z_][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_]*) \($")
PIN      = re.compile(r"^    \.([A-Za-z0-9_]+)\((.*)\),?$")
CLOSE    = re.compile(r"^  \);$")
DECLARE  = re.compile(r"^  (input|output|inout|wire|reg|assign) ")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def split_name(name):
    name = name.strip().lstrip("\\")
    depth = 0
    cut = -1
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = position
    if cut < 0:
        return "", name
    return name[:cut], name[cut + 1:]


def fold(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def read_cells(netlist, top):
    cells = []
    inside = False
    header = False
    current = None
    with open(netlist) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not inside:
                if re.match(rf"^module {re.escape(top)}\s*\(", line):
                    inside = True
                    header = not line.endswith(");")
                continue
            if header:
                header = not line.endswith(");")
                continue
            if line.startswith("endmodule"):
                return cells
            if current is None:
                match = INSTANCE.match(line)
                if match:
                    current = {"type": match.group(1), "name": match.group(2).strip(), "pins": {}}
                elif not (DECLARE.match(line) or line.strip() == "" or line.startswith("    ")):
                    fail(f"{netlist}:{number}: line not understood: {line[:80]}")
                continue
            if CLOSE.match(line):
                cells.append(current)
                current = None
                continue
            match = PIN.match(line)
            if not match:
                fail(f"{netlist}:{number}: pin line not understood: {line[:80]}")
            current["pins"][match.group(1)] = match.group(2)
    fail(f"{netlist}: module {top} not found or not closed")


def stat_cells(report, top):
    with open(report) as handle:
        text = handle.read()
    section = text.split(f"=== {top} ===", 1)
    if len(section) < 2:
        fail(f"{report}: no statistics for {top}")
    match = re.search(r"^\s+(\d+)\s+\S+\s+cells$", section[1], re.M)
    if not match:
        fail(f"{report}: no cell count for {top}")
    return int(match.group(1))

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="count the cells of the top by unit")
parser.add_argument("netlist")
parser.add_argument("--top", default="mcw_top")
parser.add_argument("--stat", help="yosys stat report whose cell count must agree")
arguments = parser.parse_args()

cells = read_cells(arguments.netlist, arguments.top)
if not cells:
    fail(f"{arguments.netlist}: no cells in {arguments.top}")

tie_nets = {net.strip() for cell in cells if TIE_TYPE.match(cell["type"]) for net in cell["pins"].values()}

rows = defaultdict(lambda: {"instances": set(), "cells": 0, "flops": 0})
black_boxes = 0
unknown = []

for cell in cells:
    if cell["type"] in BLACK_BOXES:
        black_boxes += 1
        continue
    path, _ = split_name(cell["name"])
    row_path = fold(path)

    # Synthesis adds its port buffers at the top level. They count with the
    # unit that drives them, and the buffers of constant outputs with the ties.
    if path == "":
        input_net = cell["pins"].get("A", "").strip()
        if TIE_TYPE.match(cell["type"]) or (BUFFER_TYPE.match(cell["type"]) and input_net in tie_nets):
            key = ("ties", "top level")
        elif BUFFER_TYPE.match(cell["type"]) and split_name(input_net)[0]:
            driver = fold(split_name(input_net)[0])
            if driver not in UNITS:
                unknown.append(cell["name"])
                continue
            key = (UNITS[driver], "output port buffers")
        else:
            unknown.append(cell["name"])
            continue
    elif row_path in UNITS:
        key = (UNITS[row_path], row_path)
    else:
        unknown.append(cell["name"])
        continue

    row = rows[key]
    row["instances"].add(path)
    row["cells"] += 1
    if FLOP_TYPE.match(cell["type"]):
        row["flops"] += 1

if unknown:
    for name in unknown[:20]:
        print(f"FAIL cell outside every unit: {name}")
    fail(f"{len(unknown)} cells outside every unit")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

total = sum(row["cells"] for row in rows.values())
flops = sum(row["flops"] for row in rows.values())

print(f"{'Unit':<16}{'Path':<34}{'Copies':>7}{'Cells':>9}{'Flops':>8}")
unit_totals = defaultdict(int)
for (unit, path), row in sorted(rows.items()):
    copies = len(row["instances"]) if path not in ("top level", "output port buffers") else 1
    print(f"{unit:<16}{path:<34}{copies:>7}{row['cells']:>9}{row['flops']:>8}")
    unit_totals[unit] += row["cells"]

print()
for unit, count in sorted(unit_totals.items()):
    print(f"unit {unit:<14}{count:>9}")
print(f"total {total} cells, {flops} flops, {black_boxes} black boxes")

if arguments.stat:
    reported = stat_cells(arguments.stat, arguments.top) - black_boxes
    if reported != total:
        fail(f"count {total} differs from the stat report's {reported}")
    print(f"stat report agrees: {reported} cells")
