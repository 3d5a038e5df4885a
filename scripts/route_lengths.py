# ----------------------------------------------------------------------------
# route_lengths.py : routed length, half-perimeter and layers of net groups
# ----------------------------------------------------------------------------
# python3 scripts/route_lengths.py build/mcw_top/6_final.def [REGEX ...]
#
# Sums the routed segments of each net whose name matches a pattern, by
# layer, and its half-perimeter over the origins of the cells on it (pins
# of the design are left out), and prints each group's totals and its nets
# of the largest ratio. It stops on a DEF without COMPONENTS or NETS, or a
# pattern that matches no net.

import collections
import re
import sys

DEFAULT_GROUPS = [r"clknet_leaf_.*core_clk", r"clknet_\d.*core_clk", r"net1\d+$"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, patterns):
    cells, nets, dbu = {}, {}, None
    section, current = None, None
    seen = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            words = text.split()
            if words[:1] == ["COMPONENTS"]:
                section = "cells"; seen.add("cells"); continue
            if words[:1] == ["NETS"]:
                section = "nets"; seen.add("nets"); continue
            if text.startswith("END "):
                section = None; continue
            if section == "cells":
                match = re.match(r"-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    cells[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                if text.startswith("- "):
                    name = words[1]
                    current = name if any(p.match(name) for p in patterns) else None
                    if current:
                        nets[current] = {"cells": [], "length": collections.Counter()}
                if current is None:
                    continue
                routed = re.search(r"(?:ROUTED|NEW)\s+(M\d)\b(.*)", text)
                head = text[:routed.start()] if routed else text
                for first, _ in TERM.findall(head):
                    if first != "PIN" and not first.lstrip("-").isdigit() and first != "*":
                        nets[current]["cells"].append(first)
                if routed:
                    layer, previous = routed.group(1), None
                    for x, y in POINT.findall(routed.group(2)):
                        if previous is None:
                            previous = (int(x), int(y)); continue
                        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        nets[current]["length"][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        previous = point
                if text.endswith(";"):
                    current = None
    if dbu is None or seen != {"cells", "nets"}:
        sys.exit(f"route_lengths: {path} lacks UNITS, COMPONENTS or NETS")
    return cells, nets, dbu


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__ or "usage: route_lengths.py DEF [REGEX ...]")
    groups = sys.argv[2:] or DEFAULT_GROUPS
    patterns = [re.compile(g) for g in groups]
    cells, nets, dbu = read_def(sys.argv[1], patterns)
    status = 0
    for group, pattern in zip(groups, patterns):
        count, routed, hpwl, layers, ratios = 0, 0.0, 0.0, collections.Counter(), []
        for name, net in nets.items():
            if not pattern.match(name):
                continue
            places = [cells[c] for c in net["cells"] if c in cells]
            if len(places) < 2:
                continue
            xs, ys = [p[0] for p in places], [p[1] for p in places]
            half = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
            length = sum(net["length"].values()) / dbu
            count += 1; routed += length; hpwl += half
            layers.update({k: v / dbu for k, v in net["length"].items()})
            ratios.append((length / max(half, 1e-3), name, length, half))
        if count == 0:
            print(f"{group}: no routed net matches"); status = 1; continue
        shares = ", ".join(f"{k} {v:.0f}" for k, v in sorted(layers.items()))
        print(f"{group}: {count} nets, routed {routed:.0f} um, half-perimeter {hpwl:.0f} um, "
              f"ratio {routed / max(hpwl, 1e-3):.2f}; by layer (um): {shares}")
        for ratio, name, length, half in sorted(ratios, reverse=True)[:4]:
            print(f"    {ratio:6.2f}  {name}  routed {length:.1f} um, half-perimeter {half:.1f} um")
    sys.exit(status)


if __name__ == "__main__":
    main()
