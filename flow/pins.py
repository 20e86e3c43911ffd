#!/usr/bin/env python3
import os
import re
import sys

EDGES = {
    "west": ["adc_valid", "adc_data", "adc_capture", "adc_atten"],
    "east": ["tap_load", "tap_word", "tap_clk"],
    "south_apb": ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"],
    "south_clock": ["scan_clk", "pclk", "clk_core", "rst_n", "presetn"],
    "south_scan": ["scan_mode", "scan_en", "scan_in", "scan_out"],
}

SIGNAL_PITCH = 4.8
CLOCK_PITCH = 20.0
HISTORY_COLUMN_HEIGHT = 3 * 191.34


def top_ports(netlist, top):
    text = open(netlist).read()
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule", text, re.S).group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[name] = [name]
    return ports


def die_size(outline):
    match = re.search(r"set die_area \{0 0 ([\d.]+) ([\d.]+)\}", open(outline).read())
    return float(match.group(1)), float(match.group(2))


def spread(bits, start, pitch):
    return [(bit, start + index * pitch) for index, bit in enumerate(bits)]


def main():
    netlist, outline, out_path = sys.argv[1:4]
    ports = top_ports(netlist, os.environ["DESIGN_NAME"])
    width, height = die_size(outline)
    channel = float(os.environ["MACRO_CHANNEL"])

    groups = {}
    for group, names in EDGES.items():
        groups[group] = [bit for name in names for bit in ports.pop(name)]
    if ports:
        sys.exit(f"ports without an edge: {', '.join(sorted(ports))}")

    places = []

    # west: ADC link centred on the capture column
    west = groups["west"]
    start = height / 2 - (len(west) - 1) * SIGNAL_PITCH / 2
    places += [(bit, "west", y) for bit, y in spread(west, start, SIGNAL_PITCH)]

    # east: tap bus below the history column
    east = groups["east"]
    history_bottom = height - HISTORY_COLUMN_HEIGHT - 3 * channel
    pitch = min(SIGNAL_PITCH, (history_bottom - 100) / len(east))
    start = (history_bottom - (len(east) - 1) * pitch) / 2
    places += [(bit, "east", y) for bit, y in spread(east, start, pitch)]

    # south: clocks and resets at the middle, APB to the west of them, scan to the east
    clocks = groups["south_clock"]
    start = width / 2 - (len(clocks) - 1) * CLOCK_PITCH / 2
    places += [(bit, "south", x) for bit, x in spread(clocks, start, CLOCK_PITCH)]
    apb = groups["south_apb"]
    apb_end = start - CLOCK_PITCH
    places += [(bit, "south", x) for bit, x in spread(apb, apb_end - (len(apb) - 1) * SIGNAL_PITCH, SIGNAL_PITCH)]
    scan_start = start + len(clocks) * CLOCK_PITCH
    places += [(bit, "south", x) for bit, x in spread(groups["south_scan"], scan_start, SIGNAL_PITCH)]

    layers = {"west": os.environ["IO_PLACER_H"], "east": os.environ["IO_PLACER_H"],
              "south": os.environ["IO_PLACER_V"]}
    with open(out_path, "w") as out:
        for bit, edge, offset in places:
            if edge == "west":
                location = (0.0, offset)
            elif edge == "east":
                location = (width, offset)
            else:
                location = (offset, 0.0)
            out.write(f"place_pin -pin_name {{{bit}}} -layer {layers[edge]} "
                      f"-location {{{location[0]:.3f} {location[1]:.3f}}}\n")


if __name__ == "__main__":
    main()
