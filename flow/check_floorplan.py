#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CLOCK_THROUGH, Design  # noqa: E402
from scan_chains import first_stages, share_chains  # noqa: E402

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
EDGE_OF_PORT = [
    ("west", ("adc_",)),
    ("east", ("tap_",)),
    ("south", ("p", "irq", "scan_", "clk_core", "rst_n")),
]
CLOCK_PORTS = ("clk_core", "scan_clk", "pclk", "rst_n", "presetn")
ORIENTATIONS = {"N": "R0", "FS": "MX"}
MANUFACTURING_GRID = 0.005
UTILIZATION_RANGE = (-2.0, 8.0)
TOLERANCE = 0.01
CHAIN_SLACK = 2
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_([a-z]+)_(\d+)$")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
MAX_FANOUT = 8


def settings():
    values = {}
    for line in open(os.path.join(FLOW_DIR, "config.mk")):
        match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for master, width, height in re.findall(
                r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[master] = (float(width), float(height))
    return sizes


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def macro_box(comp, sizes):
    width, height = sizes[comp["master"]]
    return comp["x"], comp["y"], comp["x"] + width, comp["y"] + height


def pin_edge(comp):
    return "south" if comp["orient"] == "N" else "north"


def main():
    def_path = sys.argv[1]
    config = settings()
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    lefs = [f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [f"{kit}/sg13g2_sram/lef/{config[name]}.lef" for name in ("CAPTURE_SRAM", "HISTORY_SRAM")]
    design = Design(def_path, lefs)
    sizes = lef_sizes(lefs)
    report = Report()

    # flow settings
    expected = {"CORE_UTILIZATION": "62", "SCAN_CHAINS": "16", "MACRO_CHANNEL": "90", "MACRO_PIN_HALO": "10",
                "MIN_ROUTING_LAYER": "Metal1", "MAX_ROUTING_LAYER": "Metal5",
                "IO_PLACER_H": "Metal3", "IO_PLACER_V": "Metal2", "PDN_STRAP_LAYER": "TopMetal1"}
    wrong = {key: config.get(key) for key, value in expected.items() if config.get(key) != value}
    report.check("flow settings", not wrong, f"differ: {wrong}" if wrong else "as planned")
    script = open(os.path.join(FLOW_DIR, "floorplan.tcl")).read()
    layers_set = "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" in script
    report.check("routing layers in the flow", layers_set, "set_routing_layers from the settings")

    # utilization
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", open(def_path).read(), re.M)
    row_height = 3.78
    core = (min(int(r[0]) for r in rows) / design.units, min(int(r[1]) for r in rows) / design.units,
            max((int(r[0]) + int(r[2]) * int(r[3])) for r in rows) / design.units,
            max(int(r[1]) for r in rows) / design.units + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design.components.values()
                    if c["master"] in sizes and not c["master"].startswith("sg13g2_fill"))
    utilization = 100 * cell_area / core_area
    target = float(config["CORE_UTILIZATION"])
    low, high = target + UTILIZATION_RANGE[0], target + UTILIZATION_RANGE[1]
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
                 f"(allowed {low:.0f} to {high:.0f}%)")

    # macros
    macros = {n: c for n, c in design.components.items() if c["master"] in (config["CAPTURE_SRAM"], config["HISTORY_SRAM"])}
    capture = {n: c for n, c in macros.items() if c["master"] == config["CAPTURE_SRAM"]}
    history = {n: c for n, c in macros.items() if c["master"] == config["HISTORY_SRAM"]}
    report.check("macro count", len(capture) == 9 and len(history) == 3,
                 f"{len(capture)} capture, {len(history)} history")
    bad = [n for n, c in macros.items() if c["status"] != "FIXED" or c["orient"] not in ORIENTATIONS]
    report.check("macro orientation", not bad, "all R0 or MX and fixed" if not bad else f"{bad}")
    off_grid = [n for n, c in macros.items()
                if abs(c["x"] / MANUFACTURING_GRID - round(c["x"] / MANUFACTURING_GRID)) > 1e-6
                or abs(c["y"] / MANUFACTURING_GRID - round(c["y"] / MANUFACTURING_GRID)) > 1e-6]
    report.check("macro grid", not off_grid, "on the manufacturing grid" if not off_grid else f"{off_grid}")

    channel = float(config["MACRO_CHANNEL"])
    boxes = {n: macro_box(c, sizes) for n, c in macros.items()}

    def facing(name):
        """The gap in front of the macro's pin edge and the macro across it, if any."""
        llx, lly, urx, ury = boxes[name]
        best, across = None, None
        for other, (ollx, olly, ourx, oury) in boxes.items():
            if other == name or ourx <= llx or ollx >= urx:
                continue
            gap = lly - oury if pin_edge(macros[name]) == "south" else olly - ury
            if gap >= -TOLERANCE and (best is None or gap < best):
                best, across = gap, other
        if best is None:
            best = lly - core[1] if pin_edge(macros[name]) == "south" else core[3] - ury
        return best, across

    pairs = set()
    faults = []
    for name in capture:
        gap, across = facing(name)
        if gap < channel - TOLERANCE:
            faults.append(f"{name} has {gap:.1f} um before its pins")
        elif across in capture and abs(gap - channel) < TOLERANCE:
            if facing(across)[1] == name and pin_edge(capture[across]) != pin_edge(capture[name]):
                pairs.add(frozenset((name, across)))
            else:
                faults.append(f"{name} faces the back of {across}")
    report.check("capture pin channels", not faults and len(pairs) == 4,
                 f"{len(pairs)} facing pairs, R0 over MX" if not faults else "; ".join(faults))
    upper_r0 = all(capture[min(p, key=lambda n: boxes[n][1])]["orient"] == "FS" for p in pairs)
    report.check("capture pair order", upper_r0, "R0 above, MX below" if upper_r0 else "a pair is mirrored the wrong way")
    west = all(boxes[n][0] < core[0] + (core[2] - core[0]) / 4 for n in capture)
    report.check("capture column side", west, "west quarter of the core")

    faults = []
    top = max(boxes[n][3] for n in history) if history else 0
    if abs(top - core[3]) > TOLERANCE:
        faults.append(f"column top at {top:.2f}, core top at {core[3]:.2f}")
    for name, comp in history.items():
        if comp["orient"] != "N":
            faults.append(f"{name} is {ORIENTATIONS.get(comp['orient'], comp['orient'])}")
        if facing(name)[0] < channel - TOLERANCE:
            faults.append(f"{name} has {facing(name)[0]:.1f} um below its pins")
        if (boxes[name][0] + boxes[name][2]) / 2 < (core[0] + core[2]) / 2:
            faults.append(f"{name} is in the west half")
    report.check("history column", not faults, "R0 against the north edge, channels below" if not faults else "; ".join(faults))

    # keep-outs
    pin_halo = float(config["MACRO_PIN_HALO"])
    side_halo = float(config["MACRO_SIDE_HALO"])
    owned = defaultdict(list)
    for blockage in design.blockages:
        if not blockage["soft"] and blockage["component"]:
            owned[blockage["component"]].append(blockage["box"])
    faults = []
    for name in macros:
        llx, lly, urx, ury = boxes[name]
        need = {"south": side_halo, "north": side_halo}
        need[pin_edge(macros[name])] = pin_halo
        want = (max(llx - side_halo, core[0]), max(lly - need["south"], core[1]),
                min(urx + side_halo, core[2]), min(ury + need["north"], core[3]))
        covered = any(b[0] <= want[0] + TOLERANCE and b[1] <= want[1] + TOLERANCE and
                      b[2] >= want[2] - TOLERANCE and b[3] >= want[3] - TOLERANCE for b in owned[name])
        if not covered:
            faults.append(name)
    report.check("macro keep-outs", not faults, f"{len(macros)} hard keep-outs, {pin_halo:g} um on the pin side"
                 if not faults else f"missing or short: {faults}")
    inside = 0
    for name, comp in design.components.items():
        if name in macros or comp["master"] not in sizes or comp["x"] is None:
            continue
        width, height = sizes[comp["master"]]
        for box in (b for boxes_of in owned.values() for b in boxes_of):
            if comp["x"] < box[2] - TOLERANCE and comp["x"] + width > box[0] + TOLERANCE and \
                    comp["y"] < box[3] - TOLERANCE and comp["y"] + height > box[1] + TOLERANCE:
                inside += 1
                break
    report.check("cells in keep-outs", inside == 0, f"{inside} cells")

    # pins
    allowed_layers = {config["IO_PLACER_H"], config["IO_PLACER_V"]}
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    faults = []
    for port, pin in design.pins.items():
        if pin["special"]:
            continue
        for edge, prefixes in EDGE_OF_PORT:
            if port.startswith(prefixes):
                break
        else:
            faults.append(f"{port} has no planned edge")
            continue
        at = {"west": abs(pin["x"] - design.die[0]) < 1.0, "east": abs(pin["x"] - design.die[2]) < 1.0,
              "south": abs(pin["y"] - design.die[1]) < 1.0}
        if not at[edge]:
            faults.append(f"{port} not on the {edge} edge")
        if pin["layer"] not in allowed_layers:
            faults.append(f"{port} on {pin['layer']}")
        if port in CLOCK_PORTS and abs(pin["x"] - width / 2) > 0.05 * width:
            faults.append(f"{port} away from the middle of the south edge")
    report.check("pins", not faults, f"{sum(not p['special'] for p in design.pins.values())} pins on their edges"
                 if not faults else "; ".join(faults[:10]))

    # routing layers
    text = open(def_path).read()
    signal_nets = design.section(text, "NETS")
    used = Counter(re.findall(r"(?:ROUTED|NEW) (\w+)", signal_nets))
    high_layers = {layer for layer in used if layer not in {f"Metal{i}" for i in range(1, 6)}}
    top_metal2 = "TopMetal2" in design.section(text, "SPECIALNETS") or any(
        p["layer"] == "TopMetal2" for p in design.pins.values())
    report.check("signal layers", not high_layers and not top_metal2,
                 f"signal wiring on {sorted(used) or 'no layer yet'}, nothing on TopMetal2"
                 if not high_layers and not top_metal2 else f"{sorted(high_layers)} TopMetal2: {top_metal2}")

    # scan chains
    domains = {flop: design.clock_root(flop) for flop in design.flops()}
    chains = []
    faults = []
    for index in range(int(config["SCAN_CHAINS"])):
        net = design.pins.get(f"scan_in[{index}]", {}).get("net")
        chain = []
        while net is not None:
            loads = [(i, p) for i, p in follow_buffers(design, net) if p == "SCD"]
            ends = [p for i, p in follow_buffers(design, net) if i == "PIN" and p == f"scan_out[{index}]"]
            if ends:
                break
            if len(loads) != 1 or loads[0][0] in chain:
                faults.append(f"chain {index} breaks after {len(chain)} flops")
                chain = None
                break
            chain.append(loads[0][0])
            net = design.net_of.get((loads[0][0], "Q"))
        if chain is None:
            continue
        if net is None:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
            continue
        roots = {domains[f] for f in chain}
        if len(roots) != 1:
            faults.append(f"chain {index} crosses clocks {sorted(roots)}")
        chains.append((index, chain, roots.pop() if len(roots) == 1 else None))
    in_chains = Counter(f for _, chain, _ in chains for f in chain)
    missed = [f for f in domains if in_chains[f] != 1]
    if missed:
        faults.append(f"{len(missed)} flops in no chain or in two, such as {missed[0]}")
    report.check("scan chains", not faults and len(chains) == int(config["SCAN_CHAINS"]),
                 f"{len(chains)} chains, each inside one of {len(set(domains.values()))} clock domains"
                 if not faults else "; ".join(faults[:6]))

    counts = Counter(domains.values())
    shares = share_chains(counts, int(config["SCAN_CHAINS"]))
    best = max(-(-counts[d] // shares[d]) for d in counts)
    longest = max((len(chain) for _, chain, _ in chains), default=0)
    # A synchronizer pair stays whole in one chain, so the split can miss the best by a flop a pair.
    report.check("chain balance", longest <= best + CHAIN_SLACK,
                 f"longest chain {longest} flops, best split gives {best}, {CHAIN_SLACK} allowed over it")

    pairs = first_stages(design, domains, lambda net: follow_buffers(design, net))
    bad_ends = [index for index, chain, _ in chains if chain and chain[-1] in pairs]
    report.check("chain ends", not bad_ends, f"{len(pairs)} synchronizer first stages, none at a chain end"
                 if not bad_ends else f"chains {bad_ends} end on a synchronizer's first stage")

    enables = [f for f in domains if not reaches_port(design, f, "SCE", "scan_en")]
    report.check("scan enable tree", not enables, "every SCE pin on buffers from scan_en"
                 if not enables else f"{len(enables)} flops off the scan_en tree")

    check_spares(design, config, report, set(in_chains))

    sys.exit(1 if report.failures else 0)


def clock_nets(design):
    """Nets from the register and macro clock pins back to the clock roots."""
    pending = [design.net_of.get((flop, "CLK")) for flop in design.flops()]
    pending += [net for (inst, pin), net in design.net_of.items() if pin == "A_CLK"]
    nets = set()
    while pending:
        net = pending.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        source = design.driver(net)
        if source is None or source[0] == "PIN":
            continue
        master = design.components[source[0]]["master"]
        for pin, prefixes in CLOCK_THROUGH.items():
            if master.startswith(prefixes):
                pending.append(design.net_of.get((source[0], pin)))
    return nets


def check_spares(design, config, report, chained):
    words = config.get("SPARE_GROUPS", "").split()
    groups = dict(zip(words[0::2], map(int, words[1::2])))
    words = config.get("SPARE_GROUP_CELLS", "").split()
    mix = {kind: (cell, int(count)) for kind, cell, count in zip(words[0::3], words[1::3], words[2::3])}

    spares = {}
    for name, comp in design.components.items():
        match = SPARE_NAME.match(name)
        if match and match.group(3) != "tie":
            spares[name] = (match.group(1), int(match.group(2)), match.group(3))

    # count by unit and kind
    counts = Counter((unit, kind) for unit, _, kind in spares.values())
    faults = []
    for unit, number in groups.items():
        for kind, (cell, count) in mix.items():
            if counts[unit, kind] != number * count:
                faults.append(f"{unit} has {counts[unit, kind]} {kind} cells, {number * count} planned")
    faults += [f"{count} {kind} cells of unplanned unit or kind {unit}" for (unit, kind), count in counts.items()
               if unit not in groups or kind not in mix]
    faults += [f"{name} is {design.components[name]['master']}" for name, (_, _, kind) in spares.items()
               if kind in mix and design.components[name]["master"] != mix[kind][0]]
    faults += [f"{name} is not placed" for name in spares if design.components[name]["x"] is None]
    by_unit = Counter(unit for unit, _, _ in spares.values())
    report.check("spare cells", not faults and bool(groups),
                 f"{len(spares)} in {sum(groups.values())} groups: " + ", ".join(f"{unit} {by_unit[unit]}" for unit in groups)
                 if not faults and groups else "; ".join(faults[:6]) or "no spare groups planned")

    # inputs on tie cells, outputs open
    untied, driving, crowded = [], [], set()
    for name in spares:
        for pin, direction in design.directions[design.components[name]["master"]].items():
            net = design.net_of.get((name, pin))
            if direction == "INPUT":
                source = design.driver(net) if net else None
                if source is None or source[0] == "PIN" or \
                        not design.components[source[0]]["master"].startswith(TIE_CELLS):
                    untied.append(f"{name}/{pin}")
                elif len(design.loads(net)) > MAX_FANOUT:
                    crowded.add(net)
            elif direction == "OUTPUT" and design.loads(net):
                driving.append(f"{name}/{pin}")
    inputs = sum(1 for name in spares for direction in design.directions[design.components[name]["master"]].values()
                 if direction == "INPUT")
    faults = [f"{len(untied)} inputs not on a tie cell, such as {untied[0]}"] if untied else []
    faults += [f"{len(crowded)} tie nets over a fanout of {MAX_FANOUT}, such as {min(crowded)}"] if crowded else []
    faults += [f"{len(driving)} outputs with loads, such as {driving[0]}"] if driving else []
    report.check("spare pins", not faults and bool(spares),
                 f"{inputs} inputs tied, at most {MAX_FANOUT} to a tie cell, every output open"
                 if not faults and spares else "; ".join(faults) or "no spare cells")

    # off the scan chains and the clock trees
    clocks = clock_nets(design)
    faults = [f"{name} is in a scan chain" for name in spares if name in chained]
    for name in spares:
        for pin in design.directions[design.components[name]["master"]]:
            net = design.net_of.get((name, pin))
            if net is None:
                continue
            if net in clocks:
                faults.append(f"{name}/{pin} is on clock net {net}")
            if any(other in ("SCD", "SCE") or (inst == "PIN" and other.startswith("scan_"))
                   for inst, other in design.nets.get(net, [])):
                faults.append(f"{name}/{pin} shares a net with the scan chains")
    report.check("spares off scan and clocks", not faults and bool(spares),
                 f"none of {len(spares)} in a chain or on one of {len(clocks)} clock nets"
                 if not faults and spares else "; ".join(faults[:6]) or "no spare cells")


REPEATERS = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y", "sg13g2_dlygate": "X"}
# Repair can string a few dozen buffers on scan_en, so the search goes deep.
MAX_DEPTH = 128


def repeater_output(design, inst):
    if inst == "PIN":
        return None
    master = design.components[inst]["master"]
    for prefix, output in REPEATERS.items():
        if master.startswith(prefix):
            return output
    return None


def follow_buffers(design, net, depth=0):
    """Loads of a net, seen through the buffers and inverter pairs that repair puts in."""
    result = []
    for inst, pin in design.nets.get(net, []):
        output = repeater_output(design, inst)
        if output and pin == "A" and depth < MAX_DEPTH:
            result += follow_buffers(design, design.net_of.get((inst, output)), depth + 1)
        elif inst == "PIN" or design.direction(inst, pin) == "INPUT":
            result.append((inst, pin))
    return result


def reaches_port(design, inst, pin, port):
    inversions = 0
    for _ in range(MAX_DEPTH):
        source = design.driver(design.net_of.get((inst, pin)))
        if source is None:
            return False
        if source[0] == "PIN":
            return source[1] == port and inversions % 2 == 0
        if repeater_output(design, source[0]) is None:
            return False
        inversions += source[1] == "Y"
        inst, pin = source[0], "A"
    return False

if __name__ == "__main__":
    main()
