#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import Counter

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            area = re.search(r"\barea\s*:\s*([\d.]+)", text[match.end():match.end() + 4000])
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def netlist_cells(path):
    cells = Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for master, _ in pattern.findall(open(path).read()):
        if master not in ("module", "input", "output", "wire", "assign"):
            cells[master] += 1
    return cells


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def summary(netlist, libs, macros):
    areas = liberty_areas(libs)
    cells = netlist_cells(netlist)
    missing = sorted(m for m in cells if m not in areas)
    if missing:
        sys.exit(f"no Liberty area for {', '.join(missing)}")
    figures = Counter()
    for master, count in cells.items():
        area = areas[master] * count
        if master in macros:
            figures["macros"] += count
            figures["macro_area"] += area
            continue
        figures["cells"] += count
        figures["cell_area"] += area
        if is_buffer(master):
            figures["buffers"] += count
            figures["buffer_area"] += area
        elif is_tie(master):
            figures["ties"] += count
            figures["tie_area"] += area
        if master in SCAN_TWIN:
            figures["flops"] += count
            figures["scan_extra_area"] += (areas[SCAN_TWIN[master]] - areas[master]) * count
    figures["logic_cells"] = figures["cells"] - figures["buffers"] - figures["ties"]
    figures["logic_area"] = figures["cell_area"] - figures["buffer_area"] - figures["tie_area"]
    return dict(figures), cells


def main():
    netlist = sys.argv[1]
    libs = os.environ["SLOW_LIB_FILES"].split()
    macros = {os.environ["CAPTURE_SRAM"], os.environ["HISTORY_SRAM"]}
    figures, cells = summary(netlist, libs, macros)
    rows = [
        ("standard cells", figures["cells"], figures["cell_area"]),
        ("  buffers", figures["buffers"], figures["buffer_area"]),
        ("  tie cells", figures["ties"], figures["tie_area"]),
        ("  without buffers and ties", figures["logic_cells"], figures["logic_area"]),
        ("  flip-flops", figures["flops"], None),
        ("scan twins, added area", None, figures["scan_extra_area"]),
        ("macros", figures["macros"], figures["macro_area"]),
    ]
    print(f"netlist {netlist}")
    print(f"{'group':32} {'cells':>9} {'area um2':>12}")
    for name, count, area in rows:
        count_text = "" if count is None else f"{count:d}"
        area_text = "" if area is None else f"{area:.1f}"
        print(f"{name:32} {count_text:>9} {area_text:>12}")
    with open(os.path.splitext(netlist)[0] + "_count.json", "w") as out:
        json.dump({"figures": figures, "cells": cells}, out, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
