#!/usr/bin/env python3
import os
import re
import sys


def straps(def_path, layer):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    found = {}
    for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", special, re.S | re.M):
        for x1, y1, x2, y2 in re.findall(
                rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", body):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 == x2:
                low, high = sorted((int(y1), int(y2)))
                found.setdefault(net, []).append((int(x1) / units, low / units, high / units))
    return found


def main():
    def_path, out_path = sys.argv[1:3]
    layer = os.environ["PDN_STRAP_LAYER"]
    pitch = float(os.environ["CHIP_GRID_PITCH"])
    offset = float(os.environ["CHIP_GRID_OFFSET"])
    upright = straps(def_path, layer)
    if set(upright) != {"VDD", "VSS"}:
        sys.exit(f"expected VDD and VSS straps on {layer}, found {sorted(upright)}")

    # The chip's flat straps alternate, ground first, half a pitch apart.
    first = {"VSS": offset, "VDD": offset + pitch / 2}
    with open(out_path, "w") as out:
        out.write("# written by flow/power_sources.py from the power grid DEF (make sources)\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = set()
            for x, low, high in sorted(set(upright[net])):
                y = first[net]
                while y <= high:
                    if y >= low:
                        points.add((x, y))
                    y += pitch
            if not points:
                sys.exit(f"no crossing of {net}")
            rows = ",\n".join(f'  ["{layer}", {x:.2f}, {y:.2f}]' for x, y in sorted(points))
            out.write(f"sources.{net} = [\n{rows},\n]\n")
            print(f"{net}: {len(points)} feed points")


if __name__ == "__main__":
    main()
