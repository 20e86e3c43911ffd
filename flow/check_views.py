#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
# clock pins of each model and the pins that its arcs count from
MODEL_CLOCKS = {
    "func": ({"clk_core", "pclk", "tap_clk"}, {"clk_core", "pclk"}),
    "shift": ({"scan_clk", "tap_clk"}, {"scan_clk"}),
}
SDC_CLOCKS = {
    "func": {"clk_core", "clk_div2", "clk_div4", "tap_clk", "pclk", "clk_core_external", "pclk_external"},
    "shift": {"scan_clk", "tap_clk", "scan_clk_external"},
}
SIDE_ORDER = ("west", "east", "south", "north")
PIN_HEADER = ["Port", "Side", "Layer", "Clock", "Budget (ns)"]


def number(text):
    return f"{float(text):g}"


def read_lef(path, failures):
    text = path.read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        failures.append(f"{path}: no SIZE")
        return {}, 0.0, 0.0
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    if not pins:
        failures.append(f"{path}: no pins")
    if not layers:
        failures.append(f"{path}: no obstructions")
    for layer in layers:
        if layer not in SIGNAL_LAYERS:
            failures.append(f"obstruction on {layer}")
    for supply in ("POWER", "GROUND"):
        if not any(use == supply for use, _ in pins.values()):
            failures.append(f"no {supply.lower()} pin")
    for name, (use, shapes) in pins.items():
        if not shapes:
            failures.append(f"pin {name} has no shapes")
        for layer in sorted({shape[0] for shape in shapes}):
            if use in ("POWER", "GROUND") and layer != SUPPLY_LAYER:
                failures.append(f"supply pin {name} on {layer}")
            elif use not in ("POWER", "GROUND") and layer not in SIGNAL_LAYERS:
                failures.append(f"pin {name} on {layer}")
    return pins, width, height


def side_of(shape, width, height):
    _, left, bottom, right, top = shape
    if left <= 0:
        return "west"
    if right >= width:
        return "east"
    if bottom <= 0:
        return "south"
    if top >= height:
        return "north"
    return None


def read_liberty(path, mode, corner, ports, failures):
    text = path.read_text()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    expected = f"lct_tuner_{corner}" if mode == "func" else f"lct_tuner_{mode}_{corner}"
    if not library or library.group(1) != expected:
        failures.append(f"{path.name}: library is {library.group(1) if library else 'missing'}, not {expected}")
    voltage = re.search(r"nom_voltage : (\S+);", text)
    temperature = re.search(r"nom_temperature : (\S+);", text)
    if not voltage or not temperature or (float(voltage.group(1)), float(temperature.group(1))) != CORNERS[corner]:
        failures.append(f"{path.name}: not at {CORNERS[corner][0]} V, {CORNERS[corner][1]:g} C")
    cell = text.find('cell ("lct_tuner")')
    if cell < 0:
        failures.append(f"{path.name}: no cell lct_tuner")
        return
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{', text[cell:], re.M):
        following = text[cell + match.end():].split("\n    pin(", 1)[0].split("\n    bus(", 1)[0]
        pins[match.group(1)] = "clock : true;" in following
    if set(pins) != ports:
        missing = sorted(ports - set(pins))
        extra = sorted(set(pins) - ports)
        failures.append(f"{path.name}: pins differ from the abstract (missing {missing[:5]}, extra {extra[:5]})")
    clocks, related = MODEL_CLOCKS[mode]
    found = {name for name, is_clock in pins.items() if is_clock}
    if found != clocks:
        failures.append(f"{path.name}: clock pins {sorted(found)}, expected {sorted(clocks)}")
    found = set(re.findall(r'related_pin : "([^"]+)"', text))
    if found != related:
        failures.append(f"{path.name}: arcs count from {sorted(found)}, expected {sorted(related)}")
    if "setup_rising" not in text or "rising_edge" not in text:
        failures.append(f"{path.name}: no setup checks or no clock-to-output arcs")


def statements(path):
    joined = re.sub(r"\\\n\s*", " ", path.read_text())
    return [line for line in joined.splitlines() if line and not line.startswith("#")]


def port_names(text):
    return re.findall(r"get_ports \{([^}]+)\}", text)


def read_sdc(path, mode, failures):
    lines = statements(path)
    clocks, latency = {}, {}
    delays, bounded, static, false_paths = {}, {}, set(), set()
    for line in lines:
        words = line.split()
        if words[0] in ("create_clock", "create_generated_clock"):
            name = words[words.index("-name") + 1]
            if "-period" in words:
                budget = f"period {number(words[words.index('-period') + 1])}"
            else:
                master = re.search(r"-master_clock \[get_clocks \{(\S+)\}\]", line)
                budget = f"forwarded {master.group(1) if master else 'clock'}"
            clocks[name] = (budget, port_names(line))
        elif words[0] == "set_clock_latency":
            latency.setdefault(re.search(r"get_clocks \{(\S+)\}", line).group(1), {})[words[1]] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            for port in port_names(line):
                delays[port] = ("in" if words[0] == "set_input_delay" else "out", clock, words[1])
        elif words[0] == "set_max_delay" and words[-1] != "]" and "-from [get_ports" in line:
            for port in port_names(line):
                bounded[port] = words[-1]
        elif words[0] == "set_case_analysis":
            static.update(port_names(line))
        elif words[0] == "set_false_path" and "-hold" not in words and "-setup" not in words:
            false_paths.update(port_names(line))
        if "-reference_pin" in words:
            failures.append(f"{path.name}: a reference register is left: {line[:80]}")
    if set(clocks) != SDC_CLOCKS[mode]:
        failures.append(f"{path.name}: clocks {sorted(clocks)}, expected {sorted(SDC_CLOCKS[mode])}")
    for name in clocks:
        if name.endswith("_external") and set(latency.get(name, {})) != {"-min", "-max"}:
            failures.append(f"{path.name}: {name} has no early and late latency")
    return {"clocks": clocks, "latency": latency, "delays": delays, "bounded": bounded,
            "static": static, "false_paths": false_paths}


def port_budget(port, constraints):
    """(clock, budget) of one port, from the functional constraints first."""
    for mode in ("func", "shift"):
        sdc = constraints[mode]
        for clock, (budget, ports) in sdc["clocks"].items():
            if port in ports:
                return clock, budget
        if port in sdc["static"] or port in sdc["false_paths"]:
            continue
        if port in sdc["delays"]:
            kind, clock, delay = sdc["delays"][port]
            return clock.removesuffix("_external"), f"{kind} {number(delay)}"
        if port in sdc["bounded"]:
            return "asynchronous", f"max delay {number(sdc['bounded'][port])}"
    return "none", "static"


def pin_table(pins, width, height, constraints, failures):
    groups = {}
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        base, _, index = name.partition("[")
        sides = {side_of(shape, width, height) for shape in shapes}
        if len(sides) != 1 or None in sides:
            failures.append(f"pin {name} is not on one edge of the die")
            continue
        row = (sides.pop(), "/".join(sorted({shape[0] for shape in shapes})), *port_budget(name, constraints))
        group = groups.setdefault(base, {"rows": set(), "indices": []})
        group["rows"].add(row)
        if index:
            group["indices"].append(int(index.rstrip("]")))
    table = []
    for base, group in groups.items():
        if len(group["rows"]) != 1:
            failures.append(f"the bits of {base} differ in side, layer, clock or budget: {sorted(group['rows'])}")
        side, layer, clock, budget = sorted(group["rows"])[0]
        indices = group["indices"]
        name = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        table.append([name, side, layer, clock, budget])
    table.sort(key=lambda row: (SIDE_ORDER.index(row[1]), row[0]))
    return table


def doc_table(path, heading):
    lines = path.read_text().splitlines()
    try:
        start = lines.index(heading)
    except ValueError:
        return None
    rows = []
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and rows:
            break
        item = re.match(r"^   (\*| ) - (.*)$", line)
        if item:
            if item.group(1) == "*":
                rows.append([])
            rows[-1].append(item.group(2).replace("``", "").strip())
    return rows


def rst_table(rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--print-pins", action="store_true")
    parser.add_argument("views", nargs="+", type=Path)
    arguments = parser.parse_args()
    failures = []

    # files
    for view in arguments.views:
        if not view.is_file() or view.stat().st_size == 0:
            failures.append(f"view {view} is missing or empty")
    if not arguments.lef.is_file():
        print(f"FAIL abstract {arguments.lef} is missing")
        sys.exit(1)

    # abstract
    pins, width, height = read_lef(arguments.lef, failures)
    ports = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}

    # timing models and constraints
    constraints = {}
    for view in arguments.views:
        match = re.fullmatch(r"lct_tuner(?:_(func|shift))?_(slow|fast)\.(lib|sdc)", view.name)
        if not match or not view.is_file():
            continue
        mode, corner, kind = match.group(1) or "func", match.group(2), match.group(3)
        if kind == "lib":
            read_liberty(view, mode, corner, ports, failures)
        else:
            constraints.setdefault(mode, {})[corner] = read_sdc(view, mode, failures)
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            if corner not in constraints.get(mode, {}):
                failures.append(f"no {mode} constraints at the {corner} corner")
    for mode, corners in constraints.items():
        if {"slow", "fast"} <= set(corners):
            for clock, slow in corners["slow"]["latency"].items():
                fast = corners["fast"]["latency"].get(clock, {})
                if fast.get("-max", slow["-max"]) >= slow["-max"]:
                    failures.append(f"{mode}: {clock} latency at the fast corner is not below the slow one")

    # pin table of the integration notes
    if all(corner in constraints.get(mode, {}) for mode in ("func", "shift") for corner in ("slow",)):
        table = pin_table(pins, width, height, {mode: constraints[mode]["slow"] for mode in constraints}, failures)
        expected = [PIN_HEADER] + table
        if arguments.print_pins:
            print(rst_table(expected))
        documented = doc_table(arguments.doc, "Pins")
        if documented is None:
            failures.append(f"{arguments.doc} has no section Pins")
        elif documented != expected:
            for row in expected:
                if row not in documented:
                    failures.append(f"pin table: row {' | '.join(row)} is missing or differs")
            for row in documented:
                if row not in expected:
                    failures.append(f"pin table: row {' | '.join(row)} is not in the views")

    for failure in dict.fromkeys(failures):
        print(f"FAIL {failure}")
    print("FAIL" if failures else f"PASS {len(arguments.views)} views, {len(ports)} signal pins")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
