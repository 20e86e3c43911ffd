#!/usr/bin/env python3
import json
import math
import os
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CAPTURE_HEIGHT = 118.78
CAPTURE_COUNT = 9
COLUMN_CLEARANCE = 50.0


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def capture_column_height(channel, back_gap):
    pairs = CAPTURE_COUNT // 2
    single = CAPTURE_COUNT % 2
    return CAPTURE_COUNT * CAPTURE_HEIGHT + (pairs + single) * channel + pairs * back_gap


def main():
    netlist, out_path = sys.argv[1], sys.argv[2]
    figures = json.load(open(os.path.splitext(netlist)[0] + "_count.json"))["figures"]
    utilization = float(os.environ["CORE_UTILIZATION"]) / 100
    width_to_height = float(os.environ["CORE_WIDTH_TO_HEIGHT"])
    margin = float(os.environ["CORE_MARGIN"])
    channel = float(os.environ["MACRO_CHANNEL"])
    back_gap = float(os.environ["MACRO_BACK_GAP"])

    # Buffers and ties are left out because the floorplan removes them and repair builds its own.
    cell_area = figures["logic_area"] + figures["scan_extra_area"]
    macro_area = figures["macro_area"]
    core_area = (cell_area + macro_area) / utilization
    width = math.sqrt(core_area * width_to_height)
    height = core_area / width

    column = capture_column_height(channel, back_gap)
    least_height = column + 2 * COLUMN_CLEARANCE
    bound = "utilization"
    if height < least_height:
        height = least_height
        bound = "capture column"

    width = ceil_to(width, SITE_WIDTH)
    height = ceil_to(height, ROW_HEIGHT)
    sized = (width, height)
    if os.environ.get("FROZEN_CORE_WIDTH"):
        width = float(os.environ["FROZEN_CORE_WIDTH"])
        height = float(os.environ["FROZEN_CORE_HEIGHT"])
        bound = "frozen outline"
    margin_x = ceil_to(margin, SITE_WIDTH)
    margin_y = ceil_to(margin, ROW_HEIGHT)
    die_width = width + 2 * margin_x
    die_height = height + 2 * margin_y
    start = (cell_area + macro_area) / (width * height)

    with open(out_path, "w") as out:
        out.write(f"set die_area {{0 0 {die_width:.2f} {die_height:.2f}}}\n")
        out.write(f"set core_area {{{margin_x:.2f} {margin_y:.2f} {margin_x + width:.2f} {margin_y + height:.2f}}}\n")
        out.write(f"set capture_column_height {column:.2f}\n")

    print(f"standard cells with scan twins  {cell_area:12.1f} um2")
    print(f"macros                          {macro_area:12.1f} um2")
    print(f"core                            {width:.2f} x {height:.2f} um ({width * height / 1e6:.3f} mm2)")
    print(f"die                             {die_width:.2f} x {die_height:.2f} um")
    print(f"width to height                 {width / height:.3f}")
    print(f"starting utilization            {100 * start:.1f} %")
    print(f"capture column                  {column:.2f} um")
    print(f"size set by                     {bound}")
    print(f"core at {100 * utilization:.0f}% of this netlist     {sized[0]:.2f} x {sized[1]:.2f} um")


if __name__ == "__main__":
    main()
