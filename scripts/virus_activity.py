#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# virus_activity.py : virus-window SAIF files and toggle rates
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

BENCH_TOP = "mcw_tb"
WINDOW_CYCLES = 2000
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
REGISTER_PINS = ("Q", "QN")
CLOCK_PINS = ("CLK", "GCLK", "clk", "rclk", "wclk")
CLOCK_PORTS = ("core_clk", "mgmt_clk")
MISSING_PIN_SHARE = 0.01


class ActivityError(Exception):
    pass


def fail(message):
    raise ActivityError(message)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Cut the virus window's SAIF to the window and report toggle rates.")
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--saif", required=True, help="SAIF written by the run from the window start")
    parser.add_argument("--netlist", action="append", required=True, help="top netlist, then partition netlist")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--partition", default="u_part0", help="partition instance written to mcw_part.saif")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def require_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    if os.path.getsize(path) == 0:
        fail(f"empty {what} {path}")


# ============================================================================
# Run log
# ============================================================================

# The window is the wrapper's exact one; the bench's figures are rounded to
# a nanosecond and must agree with it.
def read_window(path, period_ns):
    require_file(path, "run log")
    window = None
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("BENCH FAIL") or line.startswith("%Error"):
                fail(f"{path}: {line.strip()}")
            fields = line.split()
            if line.startswith("VIRUS window") and len(fields) == 5:
                window = (float(fields[2]), float(fields[3]))
            elif len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = float(fields[2])
    if window is None:
        fail(f"{path}: no VIRUS window line")
    for name, value in (("virus_start_ns", window[0]), ("virus_end_ns", window[1])):
        if name not in figures:
            fail(f"{path}: no FIGURE {name}")
        if abs(figures[name] - value) > 1.0:
            fail(f"{path}: FIGURE {name} {figures[name]:g} but the window is at {value:.3f} ns")
    cycles = (window[1] - window[0]) / period_ns
    if abs(cycles - WINDOW_CYCLES) > 0.01:
        fail(f"window of {cycles:.2f} cycles, expected {WINDOW_CYCLES}")
    for name in ("write_rate_pct", "descriptor_rate_pct"):
        if name not in figures:
            fail(f"{path}: no FIGURE {name}")
    return window, figures


# ============================================================================
# SAIF
# ============================================================================

class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = []
        self.children = []


NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")


# Verilator writes one item per line: headers, INSTANCE and NET openers,
# one net per line and closing parentheses.
def read_saif(path):
    require_file(path, "SAIF")
    root = Scope("")
    stack = [root]
    duration = None
    in_net = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                scope = Scope(text[len("(INSTANCE "):].strip())
                stack[-1].children.append(scope)
                stack.append(scope)
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif len(stack) > 1:
                    stack.pop()
            elif in_net:
                match = NET_LINE.fullmatch(text)
                if not match:
                    fail(f"{path}:{number}: unparsed net: {text}")
                stack[-1].nets.append([match.group(1), int(match.group(2)), int(match.group(3)),
                                       int(match.group(4))])
            elif text.startswith("(TIMESCALE"):
                if text != "(TIMESCALE 1ps)":
                    fail(f"{path}:{number}: timescale {text}, expected 1ps")
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(SAIF") or text.startswith("(DIRECTION") or text.startswith("(PROGRAM_NAME") \
                    or text.startswith("(DIVIDER"):
                continue
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} instances left open")
    if duration is None:
        fail(f"{path}: no DURATION")
    return root, duration


def find_scope(root, names):
    scope = root
    for name in names:
        matches = [child for child in scope.children if child.name == name]
        if len(matches) != 1:
            fail(f"SAIF has no instance {'/'.join(names)}")
        scope = matches[0]
    return scope


# The writer counts from time zero with every bit low, so the time before the
# window lands in T0 and a bit that is high at the window start counts one
# toggle. T1 is exact. A bit high through the window loses its false toggle;
# any other bit high at the start keeps one extra toggle in 2000 cycles.
def correct_window(scope, duration):
    corrected = 0
    for net in scope.nets:
        name, low, high, toggles = net
        if high > duration:
            fail(f"net {name} high for {high} ps in a window of {duration} ps")
        if high == duration and toggles == 1:
            toggles = 0
            corrected += 1
        net[1:] = [duration - high, high, toggles]
    for child in scope.children:
        corrected += correct_window(child, duration)
    return corrected


def saif_escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_record(handle, indent, name, record):
    low, high, toggles = record
    handle.write(f"{indent}({name} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")


# OpenSTA takes a SAIF record as the pin of that name on its scope, so every
# cell gets an instance with its pins, each carrying its net's activity. The
# scope's own nets stay for the ports of a hierarchical instance.
def write_scope(handle, scope, netlists, module, depth, coverage):
    indent = " " * depth
    netlist = netlists[module]
    activity = {saif_name(name): (low, high, toggles) for name, low, high, toggles in scope.nets}
    handle.write(f"{indent}(INSTANCE {scope.name}\n")
    if scope.nets:
        handle.write(f"{indent} (NET\n")
        for name, low, high, toggles in scope.nets:
            write_record(handle, indent + "  ", name, (low, high, toggles))
        handle.write(f"{indent} )\n")
    blocks = {}
    for instance, cell, pins in netlist["cells"]:
        if cell in netlists:
            blocks[instance] = cell
            continue
        records = []
        for pin, net in pins:
            if net is None:
                continue
            if net in activity:
                records.append((saif_escape(pin), activity[net]))
                coverage[0] += 1
            else:
                coverage[1] += 1
        if records:
            handle.write(f"{indent} (INSTANCE {saif_escape(instance)}\n{indent}  (NET\n")
            for pin, record in records:
                write_record(handle, indent + "   ", pin, record)
            handle.write(f"{indent}  )\n{indent} )\n")
    for child in scope.children:
        if child.name in blocks:
            write_scope(handle, child, netlists, blocks[child.name], depth + 1, coverage)
    handle.write(f"{indent})\n")


# The hierarchy above the design is written as the sign-off bench names it,
# mcw_tb/dut, so that either level reads its scope the same way.
def write_saif(path, design, module, netlists, chain, duration, window):
    coverage = [0, 0]
    with open(path + ".tmp", "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        handle.write(f"(DESIGN \"{BENCH_TOP}\")\n")
        handle.write("(PROGRAM_NAME \"Verilator, cut to the virus window by virus_activity.py\")\n")
        handle.write(f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {duration})\n")
        depth = 1
        for name in chain:
            handle.write(f"{' ' * depth}(INSTANCE {name}\n")
            depth += 1
        write_scope(handle, design, netlists, module, depth, coverage)
        for _ in chain:
            depth -= 1
            handle.write(f"{' ' * depth})\n")
        handle.write(")\n")
    os.replace(path + ".tmp", path)
    found, missing = coverage
    print(f"virus_activity: wrote {path} for {window[0]:.3f} to {window[1]:.3f} ns, "
          f"scope {'/'.join(chain + [design.name])}, {found} cell pins, {missing} without a traced net")
    if missing > MISSING_PIN_SHARE * (found + missing):
        fail(f"{path}: {missing} of {found + missing} cell pins have no traced net")


# ============================================================================
# Netlists
# ============================================================================

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[{}(),.]")


# Pins in order, each with its net or None. A concatenation gives one entry
# per bit, its first item on the highest bit.
def instance_pins(text, where):
    tokens = TOKEN.findall(text)
    pins = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
            fail(f"{where}: unparsed pin list near {' '.join(tokens[index:index + 4])}")
        pin = tokens[index + 1]
        index += 3
        items = []
        if tokens[index] == "{":
            index += 1
            while tokens[index] != "}":
                if tokens[index] != ",":
                    items.append(tokens[index])
                index += 1
            index += 1
        elif tokens[index] != ")":
            items.append(tokens[index])
            index += 1
        if tokens[index] != ")":
            fail(f"{where}: unparsed connection of pin {pin}")
        index += 1
        if index < len(tokens) and tokens[index] == ",":
            index += 1
        if len(items) == 1:
            pins.append((pin, items[0]))
        else:
            for position, item in enumerate(items):
                pins.append((f"{pin}[{len(items) - 1 - position}]", item))
    return [(pin, None if "'" in item or ":" in item else net_name(item)) for pin, item in pins]


# Register nets leave a flip-flop's Q or QN. Clock nets reach a clock pin or
# come from the clock tree.
def read_netlist(path):
    require_file(path, "netlist")
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        fail(f"{path}: no module")
    netlist = {"module": module.group(1), "registers": set(), "clocks": set(CLOCK_PORTS),
               "flops": 0, "cells": []}
    for cell, instance, pin_text in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = instance_pins(pin_text, f"{path}: {instance.strip()}")
        sequential = bool(SEQUENTIAL_CELL.match(cell))
        netlist["flops"] += sequential
        for pin, net in pins:
            if net is None:
                continue
            if sequential and pin in REGISTER_PINS:
                netlist["registers"].add(net)
            elif pin in CLOCK_PINS:
                netlist["clocks"].add(net)
        netlist["cells"].append((net_name(instance), cell, pins))
    if netlist["flops"] == 0:
        fail(f"{path}: no flip-flop found")
    return netlist


def saif_name(name):
    return name.replace("\\", "")


def scope_rates(scope, registers, clocks, cycles):
    groups = {"register": [], "data": [], "clock": []}
    for name, _, _, toggles in scope.nets:
        plain = saif_name(name)
        if plain in registers:
            groups["register"].append(toggles)
        elif plain in clocks or plain.startswith("clknet"):
            groups["clock"].append(toggles)
        else:
            groups["data"].append(toggles)
    rates = {}
    for group, counts in groups.items():
        rates[group] = (len(counts), sum(counts) / cycles / len(counts) if counts else 0.0,
                        sum(1 for count in counts if count == 0))
    return rates, len(groups["register"])


# ============================================================================
# Main
# ============================================================================

def main():
    args = parse_arguments()
    if len(args.netlist) != 2:
        fail("give the top netlist and the partition netlist")
    window, figures = read_window(args.log, args.period_ns)
    root, end_ps = read_saif(args.saif)
    if len(root.children) != 1:
        fail(f"{args.saif}: expected one top instance")
    tb_name = root.children[0].name
    dut = find_scope(root, [tb_name, "bench", "dut"])
    if not dut.nets:
        fail(f"{args.saif}: no nets traced in the design")

    # The run stops 0.1 ns after the window, with no clock edge in between.
    duration = end_ps - round(window[0] * 1000)
    if not 0 <= duration - (window[1] - window[0]) * 1000 <= 1000:
        fail(f"{args.saif}: ends at {end_ps} ps, not within 1 ns after the window")
    cycles = (window[1] - window[0]) / args.period_ns
    corrected = correct_window(dut, duration)

    os.makedirs(args.output, exist_ok=True)
    top = read_netlist(args.netlist[0])
    part = read_netlist(args.netlist[1])
    netlists = {top["module"]: top, part["module"]: part}
    partition = find_scope(dut, [args.partition])
    dut.name = "dut"
    write_saif(os.path.join(args.output, "virus.saif"), dut, top["module"], netlists, [BENCH_TOP], duration, window)
    write_saif(os.path.join(args.output, "mcw_part.saif"), partition, part["module"], netlists,
               [BENCH_TOP, "dut"], duration, window)

    # Rates by level
    print(f"virus_activity: window {window[0]:.3f} to {window[1]:.3f} ns, {cycles:.0f} cycles of "
          f"{args.period_ns:g} ns; bench rates {figures['write_rate_pct']:g}% writes, "
          f"{figures['descriptor_rate_pct']:g}% descriptors")
    print(f"virus_activity: {corrected} nets high through the window had their start toggle removed")
    print("Toggles per cycle: mean over nets (count, never toggled)")
    print(f"{'scope':10s} {'module':9s} {'registers':>28s} {'data nets':>30s} {'clock nets':>26s}")

    rows = [("dut", top["module"], dut, top["registers"], top["clocks"])]
    for scope in sorted(dut.children, key=lambda child: child.name):
        if re.fullmatch(r"u_part\d+", scope.name):
            rows.append((scope.name, part["module"], scope, part["registers"], part["clocks"]))
    if len(rows) != 9:
        fail(f"found {len(rows) - 1} partitions in the SAIF, expected 8")

    summary = []
    for name, module, scope, registers, clocks in rows:
        rates, register_nets = scope_rates(scope, registers, clocks, cycles)
        if register_nets < 0.9 * len(registers):
            fail(f"{name}: {register_nets} of {len(registers)} register nets found in the SAIF")
        cells = []
        for group in ("register", "data", "clock"):
            count, mean, idle = rates[group]
            cells.append(f"{mean:7.4f} ({count:6d}, {idle:6d})")
        print(f"{name:10s} {module:9s} {cells[0]:>28s} {cells[1]:>30s} {cells[2]:>26s}")
        summary.append((name, rates))

    with open(os.path.join(args.output, "virus_activity.figures"), "w") as handle:
        handle.write(f"virus_start_ns {window[0]:.3f}\nvirus_end_ns {window[1]:.3f}\ncycles {cycles:.0f}\n")
        for name, rates in summary:
            for group in ("register", "data", "clock"):
                handle.write(f"{name}_{group}_toggles_per_cycle {rates[group][1]:.5f}\n")
    print("VIRUS ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ActivityError as error:
        print(f"VIRUS ACTIVITY FAIL: {error}")
        sys.exit(1)
