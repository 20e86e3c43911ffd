#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_report import ANTENNA_CELLS, CLOCK_GATES, HOLD_CELL, Netlist, NetlistError  # noqa: E402
from netlist import CLOCK_THROUGH, lef_pin_directions  # noqa: E402

FLOPS = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq", "sg13g2_dlhq")
SRAMS = ("RM_IHPSG13",)
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
OTHER = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tiehi", "sg13g2_tielo", "sg13g2_antennanp", "sg13g2_tap")
CLOCK_PINS = ("CLK", "A_CLK", "GATE_N")
KINDS = ("flops, gated", "flops, ungated", "clock tree, behind gates", "clock tree, free-running", "clock gates", "clock muxes and dividers",
         "repair buffers", "hold cells", "logic", "SRAMs", "fill, taps, ties and antennas")
FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")


def read_power(path):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    if not rows or any(field not in rows[0] for field in ("instance", "cell") + FIELDS):
        raise NetlistError(f"{path} is not an instance power table")
    power = {}
    for row in rows:
        try:
            power[row["instance"]] = (row["cell"],) + tuple(float(row[field]) for field in FIELDS)
        except ValueError:
            raise NetlistError(f"{path}: unparsed row for {row['instance']}")
    return power


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(inserted)"
    if parts[0] in ("u_regs", "u_clocks") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def trace_clock(netlist, instance, pin, tree):
    # walk from a clock pin to its source; buffers passed before a clock gate run behind it
    net = netlist.pins[instance].get(pin)
    below, above = [], []
    gated = False
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            break
        source, out_pin = source
        master = netlist.master[source]
        if master == "assign":
            net = netlist.pins[source]["A"]
            continue
        through = [input_pin for input_pin, prefixes in CLOCK_THROUGH.items() if master.startswith(prefixes)]
        if not through:
            break
        if master.startswith(CLOCK_GATES):
            gated = True
        else:
            (above if gated else below).append(source)
        net = netlist.pins[source][through[0]]
    else:
        raise NetlistError(f"clock of {instance} runs through more than 64 cells")
    for buffer in below:
        tree[buffer] = "gated" if gated else tree.get(buffer, "free")
    for buffer in above:
        tree.setdefault(buffer, "free")
    return gated


def classify(netlist, power):
    tree = {}
    gated = {}
    for name, master in netlist.master.items():
        if master.startswith(FLOPS + SRAMS + CLOCK_GATES):
            pins = [pin for pin in CLOCK_PINS if pin in netlist.pins[name]]
            if not pins:
                raise NetlistError(f"{name} ({master}) has no clock pin")
            gated[name] = trace_clock(netlist, name, pins[0], tree)

    kinds = {}
    for name, (master, *_) in power.items():
        if master.startswith(OTHER) or master.startswith(ANTENNA_CELLS):
            kinds[name] = "fill, taps, ties and antennas"
            continue
        if name not in netlist.master:
            raise NetlistError(f"{name} of the power table is not in the netlist")
        if name.startswith("u_clocks."):
            kind = "clock muxes and dividers"
        elif master.startswith(FLOPS):
            kind = "flops, gated" if gated[name] else "flops, ungated"
        elif master.startswith(CLOCK_GATES):
            kind = "clock gates"
        elif master.startswith(SRAMS):
            kind = "SRAMs"
        elif name in tree:
            kind = "clock tree, behind gates" if tree[name] == "gated" else "clock tree, free-running"
        elif HOLD_CELL.match(name):
            kind = "hold cells"
        elif master.startswith(BUFFERS) and "." not in name:
            kind = "repair buffers"
        else:
            kind = "logic"
        kinds[name] = kind
    return kinds


def clock_sinks(netlist, nets):
    # clock pins below the nets, up to the next gate, and the buffers on the way to them
    parent = {}
    sinks = []
    seen = set()
    pending = [(net, None) for net in nets]
    while pending:
        net, above = pending.pop()
        if net in seen:
            raise NetlistError(f"clock net {net} is reached twice")
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                continue
            master = netlist.master[load]
            if master == "assign":
                pending.append((netlist.pins[load]["X"], above))
            elif master.startswith(CLOCK_GATES):
                if pin == "CLK":
                    sinks.append((load, above))
            elif master.startswith(FLOPS + SRAMS):
                if pin == next(clock for clock in CLOCK_PINS if clock in netlist.pins[load]):
                    sinks.append((load, above))
            elif pin == "A" and master.startswith(CLOCK_THROUGH["A"]):
                parent[load] = above
                pending.append((netlist.pins[load].get("X") or netlist.pins[load]["Y"], load))

    # buffers that reach no clock pin, such as those of the tap_clk output, are not tree
    buffers = set()
    for _, above in sinks:
        while above is not None and above not in buffers:
            buffers.add(above)
            above = parent[above]
    return [sink for sink, _ in sinks], buffers


def clock_roots(netlist):
    roots = defaultdict(set)
    for name, master in netlist.master.items():
        if not master.startswith(FLOPS + SRAMS + CLOCK_GATES):
            continue
        net = netlist.pins[name][next(pin for pin in CLOCK_PINS if pin in netlist.pins[name])]
        for _ in range(64):
            source = netlist.driver.get(net)
            if source is None:
                roots["undriven"].add(net)
                break
            if source[0] == "port":
                roots[f"port {source[1]}"].add(net)
                break
            source = source[0]
            master = netlist.master[source]
            if master == "assign" or master.startswith(CLOCK_THROUGH["A"]):
                net = netlist.pins[source]["A"]
            elif master.startswith(CLOCK_GATES):
                break
            elif master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
                roots["tied off"].add(net)
                break
            else:
                roots[re.sub(r"\.u_cell$", "", source)].add(net)
                break
        else:
            raise NetlistError(f"clock of {name} runs through more than 64 cells")
    return roots


def by_gate(netlist, power, by_kind, width):
    # the divider flops count under clock muxes and dividers, as in power by kind
    missing = set()

    def group(names):
        names = [name for name in names if not name.startswith("u_clocks.")]
        missing.update(name for name in names if name not in power)
        return len(names), sum(power[name][4] for name in names if name in power)

    def line(label, flops, tree, gate=None):
        gate_text = f"{'':>9}" if gate is None else f"{gate * 1e3:>9.3f}"
        total = flops[1] + tree[1] + (gate or 0.0)
        return (f"{label:{width}}{flops[0]:>8d}{flops[1] * 1e3:>9.3f}{tree[0]:>8d}{tree[1] * 1e3:>9.3f}"
                f"{gate_text}{total * 1e3:>9.3f}")

    head = f"{'':{width}}{'flops':>8}{'mW':>9}{'tree':>8}{'mW':>9}{'gate':>9}{'total':>9}"
    lines = ["", "power by clock gate (mW)", head]

    # behind each gate
    gates = sorted(name for name, master in netlist.master.items()
                   if master.startswith(CLOCK_GATES) and not name.startswith("u_clocks."))
    rows = []
    for gate in gates:
        sinks, buffers = clock_sinks(netlist, [netlist.pins[gate]["GCLK"]])
        flops = group(sink for sink in sinks if netlist.master[sink].startswith(FLOPS))
        tree = group(buffers)
        cell = group([gate])
        rows.append((re.sub(r"\.u_cell$", "", gate), flops, tree, cell))
    rows.sort(key=lambda item: -(item[1][1] + item[2][1] + item[3][1]))
    for label, flops, tree, cell in rows:
        lines.append(line(label, flops, tree, cell[1]))
    sums = [tuple(map(sum, zip(*(item[column] for item in rows)))) for column in (1, 2, 3)]
    lines.append(line(f"behind {len(rows)} gates", sums[0], sums[1], sums[2][1]))

    # without a gate, by root clock
    lines += ["", f"{'without a gate, by root':{width}}{'flops':>8}{'mW':>9}{'tree':>8}{'mW':>9}{'':>9}{'total':>9}"]
    roots = []
    for label, nets in sorted(clock_roots(netlist).items()):
        sinks, buffers = clock_sinks(netlist, nets)
        flops = group(sink for sink in sinks if netlist.master[sink].startswith(FLOPS))
        roots.append((label, flops, group(buffers)))
    roots.sort(key=lambda item: -(item[1][1] + item[2][1]))
    for label, flops, tree in roots:
        lines.append(line(label, flops, tree))
    free = [tuple(map(sum, zip(*(item[column] for item in roots)))) for column in (1, 2)]
    lines.append(line(f"from {len(roots)} roots", free[0], free[1]))

    # reconciliation with power by kind
    lines += ["", "power by clock gate against power by kind",
              f"{'':{width}}{'cells':>8}{'by kind':>9}{'mW':>9}{'by kind':>9}"]
    failures = []
    for kind, (count, value) in (("flops, gated", sums[0]), ("clock tree, behind gates", sums[1]), ("clock gates", sums[2]),
                                 ("flops, ungated", free[0]), ("clock tree, free-running", free[1])):
        kind_count, kind_sums = by_kind.get(kind, (0, [0.0] * 4))
        agrees = count == kind_count and abs(value - kind_sums[3]) <= 1e-9
        lines.append(f"{kind:{width}}{count:>8d}{kind_count:>9d}{value * 1e3:>9.3f}{kind_sums[3] * 1e3:>9.3f}"
                     f"  {'ok' if agrees else 'DIFFERS'}")
        if not agrees:
            failures.append(f"{kind}: {count} cells and {value * 1e3:.3f} mW by gate, "
                            f"{kind_count} and {kind_sums[3] * 1e3:.3f} mW by kind")
    if missing:
        failures.append(f"{len(missing)} clock cells of the netlist are not in the power table, "
                        f"such as {sorted(missing)[0]}")
    return lines, failures


def register_group(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def row(label, count, sums, width):
    return f"{label:{width}}{count:>8d}" + "".join(f"{value * 1e3:>11.3f}" for value in sums)


def report(arguments):
    lefs = arguments.lef or (os.environ.get("SC_LEF", "") + " " + os.environ.get("ADDITIONAL_LEFS", "")).split()
    if not lefs:
        raise NetlistError("no LEF given (--lef, or SC_LEF and ADDITIONAL_LEFS)")
    power = read_power(arguments.power)
    netlist = Netlist(arguments.netlist, lef_pin_directions(lefs))
    kinds = classify(netlist, power)

    by_kind = defaultdict(lambda: [0, [0.0] * 4])
    by_unit = defaultdict(lambda: [0, [0.0] * 4])
    unit_kind = defaultdict(float)
    unit_flops = Counter()
    ungated = defaultdict(lambda: [0, 0.0])
    for name, (master, *values) in power.items():
        kind, unit = kinds[name], unit_of(name)
        for table, key in ((by_kind, kind), (by_unit, unit)):
            table[key][0] += 1
            table[key][1] = [total + value for total, value in zip(table[key][1], values)]
        unit_kind[(unit, kind)] += values[3]
        if kind.startswith("flops"):
            unit_flops[(unit, kind)] += 1
        if kind == "flops, ungated":
            group = ungated[register_group(name)]
            group[0] += 1
            group[1] += values[3]

    total = [sum(values[index] for _, values in by_kind.values()) for index in range(4)]
    width = 34
    head = f"{'':{width}}{'cells':>8}" + "".join(f"{column:>11}" for column in ("internal", "switching", "leakage", "total"))
    lines = [f"instance power of {arguments.power}", f"netlist {arguments.netlist}", "", "power by kind (mW)", head]
    for kind in KINDS:
        count, sums = by_kind.get(kind, (0, [0.0] * 4))
        lines.append(row(kind, count, sums, width))
    lines.append(row("total", len(power), total, width))

    lines += ["", "power by unit (mW)",
              f"{'':{width}}{'cells':>8}{'total':>11}{'flops g':>9}{'mW':>9}{'flops u':>9}{'mW':>9}{'other':>9}"]
    for unit in sorted(by_unit, key=lambda key: -by_unit[key][1][3]):
        count, sums = by_unit[unit]
        flop_gated = unit_kind[(unit, "flops, gated")]
        flop_free = unit_kind[(unit, "flops, ungated")]
        lines.append(f"{unit:{width}}{count:>8d}{sums[3] * 1e3:>11.3f}"
                     f"{unit_flops[(unit, 'flops, gated')]:>9d}{flop_gated * 1e3:>9.3f}"
                     f"{unit_flops[(unit, 'flops, ungated')]:>9d}{flop_free * 1e3:>9.3f}"
                     f"{(sums[3] - flop_gated - flop_free) * 1e3:>9.3f}")

    lines += ["", f"ungated registers, the {arguments.top} largest (mW)"]
    for group, (count, value) in sorted(ungated.items(), key=lambda item: -item[1][1])[:arguments.top]:
        lines.append(f"  {group:70}{count:>6d}{value * 1e3:>9.3f}")

    gate_lines, failures = by_gate(netlist, power, by_kind, width)
    return lines + gate_lines, failures


def main():
    parser = argparse.ArgumentParser(description="Group sign-off's instance power by kind, by unit and by clock gate.")
    parser.add_argument("power", help="instance power table of the power check (instances.tsv)")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeatable; default SC_LEF and ADDITIONAL_LEFS)")
    parser.add_argument("--top", type=int, default=40, help="ungated register groups to list")
    parser.add_argument("--output", help="write the tables here instead of standard output")
    arguments = parser.parse_args()
    try:
        lines, failures = report(arguments)
    except NetlistError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)

    # a split by gate that does not add up to the kinds is no measurement
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
