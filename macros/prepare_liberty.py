#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare_liberty.py : macro Liberty copies without placeholder power
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

MACROS = ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32"]

POWER_GROUP = re.compile(r"^\s*(internal_power|leakage_power)\s*\(", re.M)
LEAKAGE_ATTRIBUTE = re.compile(r"^\s*cell_leakage_power\s*:")


def strip_power(text):
    kept = []
    depth = 0
    for line in text.splitlines(keepends=True):
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if POWER_GROUP.match(line):
            depth = line.count("{") - line.count("}")
            if depth <= 0 and "{" not in line:
                raise ValueError(f"power group without a brace on its line: {line.strip()}")
            continue
        if LEAKAGE_ATTRIBUTE.match(line):
            continue
        kept.append(line)
    if depth:
        raise ValueError("unbalanced braces in a power group")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    for name in MACROS:
        source = os.path.join(args.platform, "lib/NLDM", f"{name}.lib")
        with open(source) as handle:
            text = handle.read()
        stripped = strip_power(text)

        # Timing must survive untouched
        for keyword in ("timing_type", "related_pin", "cell_rise", "rise_constraint"):
            if text.count(keyword) != stripped.count(keyword):
                sys.exit(f"{name}: {keyword} count changed while stripping power")
        if POWER_GROUP.search(stripped) or re.search(r"^\s*cell_leakage_power\s*:", stripped, re.M):
            sys.exit(f"{name}: power left in the copy")

        target = os.path.join(args.output, f"{name}.lib")
        with open(target + ".tmp", "w") as handle:
            handle.write(stripped)
        os.replace(target + ".tmp", target)
        print(f"{target}: {len(text.splitlines())} -> {len(stripped.splitlines())} lines")


if __name__ == "__main__":
    main()
