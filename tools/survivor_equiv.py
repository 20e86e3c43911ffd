#!/usr/bin/env python3
"""Job file of the equivalence run of a mutated copy of the RTL against the RTL itself."""

import argparse
import json
import re
import sys
from pathlib import Path


def ports(text, top):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", text, re.M):
        directions[match.group(2)] = match.group(1)
    return names, directions


# The top takes its clocks and resets from design.json. A unit's clocks end in _clk and its
# resets are the synchronized rst_*_n.
def controls(design, top, inputs):
    if top == design["top"]:
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    else:
        clocks = [name for name in inputs if name.endswith("_clk")]
        resets = [name for name in inputs if re.fullmatch(r"rst_\w+_n", name)]
    missing = [name for name in clocks + resets if name not in inputs]
    if missing or not clocks or not resets:
        sys.exit(f"{top}: clocks {clocks} and resets {resets} do not match the inputs")
    return clocks, resets


def job(args):
    design = json.loads(Path(args.design).read_text())
    golden = Path(args.golden).read_text()
    candidate = Path(args.candidate).read_text()
    golden_ports, directions = ports(golden, args.top)
    candidate_ports, _ = ports(candidate, args.top)
    if sorted(golden_ports) != sorted(candidate_ports):
        sys.exit(f"{args.top}: ports differ: {sorted(set(golden_ports) ^ set(candidate_ports))}")

    inputs = [name for name in golden_ports if directions.get(name) == "input"]
    clocks, resets = controls(design, args.top, inputs)
    constants = [name for name in ("scan_en", "scan_mode") if name in inputs]

    fields = {
        "@GOLDEN@": f"in/{Path(args.golden).name}",
        "@CANDIDATE@": f"in/{Path(args.candidate).name}",
        "@TOP@": args.top,
        "@LIBERTY@": ", ".join(f"'{name}'" for name in args.liberty),
        "@CLOCKS@": ", ".join(clocks),
        "@RESETS@": ", ".join(f"{name}: 0" for name in resets),
        "@CONSTANTS@": ", ".join(f"{name}: 0" for name in constants),
        "@CONTROL_RULE@": "off" if len(clocks) > 1 else "on",
        "@RACE@": "free" if args.top == design["top"] else "hold",
        "@THREADS@": str(args.threads),
        "@BUDGET@": str(args.budget),
    }
    text = Path(args.template).read_text()
    for key, value in fields.items():
        text = text.replace(key, value)
    if "@" in text:
        sys.exit(f"unfilled field in {args.template}")
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=600)
    job(parser.parse_args())


if __name__ == "__main__":
    main()
