#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CLOCK_THROUGH, lef_pin_directions  # noqa: E402

HOLD_CELL = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")
DELAY_CELL = "sg13g2_dlygate"
CLOCK_GATES = ("sg13g2_lgcp_", "sg13g2_slgcp_")
ANTENNA_CELLS = ("sg13g2_antennanp",)
CLOCK_PINS = ("CLK", "A_CLK")
CLOCK_MUX = re.compile(r"u_clocks\.u_mux_(core|div2|div4|apb)\.u_cell$")
SYNCHRONOUS_TREES = {"core", "div2", "div4"}
ADC_INPUTS = {"adc_data", "adc_valid"}
ADC_OUTPUTS = {"adc_capture", "adc_atten"}
CLASSES = ("ADC ports", "APB crossing", "rest")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^;\\])*)\)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
SIGNAL = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+")
DECLARATION = re.compile(r"^\s*(input|output)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


class NetlistError(Exception):
    pass


def signal_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    if "'" in text:
        return None
    return re.sub(r"\s+", "", text)


def base_name(name):
    return name.split("[")[0]


class Netlist:
    def __init__(self, path, directions):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        self.master = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()

        # ports
        for direction, high, low, names in DECLARATION.findall(text):
            for name in (signal_name(item) for item in names.split(",")):
                bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    if direction == "input":
                        self.inputs.add(bit)
                        self.driver[bit] = ("port", bit)
                    else:
                        self.outputs.add(bit)
                        self.loads[bit].append(("port", bit))

        # instances
        unknown = set()
        for master, instance, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = signal_name(instance)
            self.master[name] = master
            connections = CONNECTION.findall(body)
            if not connections and body.strip():
                raise NetlistError(f"{name} is connected by position")
            if master not in directions:
                unknown.add(master)
                continue
            for pin, expression in connections:
                signals = SIGNAL.findall(expression)
                for position, item in enumerate(signals):
                    net = signal_name(item)
                    bit_pin = pin if len(signals) == 1 else f"{pin}[{len(signals) - 1 - position}]"
                    if net is None:
                        continue
                    self.pins[name][bit_pin] = net
                    direction = directions[master].get(bit_pin, directions[master].get(pin, "INOUT"))
                    if direction == "OUTPUT":
                        self.driver[net] = (name, bit_pin)
                    elif direction == "INPUT":
                        self.loads[net].append((name, bit_pin))
        if unknown:
            raise NetlistError(f"no LEF pins for {', '.join(sorted(unknown))}")
        if not self.master:
            raise NetlistError(f"no cell instances in {path}")

        # assignments act as zero-delay buffers
        for number, (target, source) in enumerate(ASSIGN.findall(text)):
            name = f"assign {number}"
            target, source = signal_name(target), signal_name(source)
            if target is None or source is None:
                continue
            self.master[name] = "assign"
            self.pins[name] = {"A": source, "X": target}
            self.driver[target] = (name, "X")
            self.loads[source].append((name, "A"))

        self.tree_of_net = {}
        self.cone_trees = {}

    def passes(self, instance):
        return self.master.get(instance, "").startswith(PASS_THROUGH) or self.master.get(instance) == "assign"

    def clock_pin(self, instance):
        if self.master[instance].startswith(CLOCK_GATES):
            return None
        for pin in CLOCK_PINS:
            if pin in self.pins[instance]:
                return pin
        return None

    def forward(self, instance):
        endpoints = []
        seen = {instance}
        pending = [self.pins[instance]["X"]]
        while pending:
            net = pending.pop()
            for load, pin in self.loads.get(net, []):
                if load == "port":
                    endpoints.append(("port", pin))
                elif self.master[load].startswith(ANTENNA_CELLS):
                    continue
                elif self.passes(load) and pin == "A":
                    if load not in seen:
                        seen.add(load)
                        pending.append(self.pins[load]["X"])
                else:
                    endpoints.append((load, pin))
        return endpoints

    def backward(self, instance):
        seen = {instance}
        while True:
            net = self.pins[instance]["A"]
            if net not in self.driver:
                raise NetlistError(f"net {net} in front of {instance} has no driver")
            source, pin = self.driver[net]
            if source == "port" or not self.passes(source):
                return source, pin
            if source in seen:
                raise NetlistError(f"buffer loop through {source}")
            seen.add(source)
            instance = source

    # clock gate above a register's clock pin, or its tree's root where no gate is in between
    def clock_gate(self, instance):
        net = self.pins[instance][self.clock_pin(instance)]
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                break
            source, pin = source
            if self.master[source].startswith(CLOCK_GATES):
                return source.removesuffix(".u_cell")
            through = [input_pin for input_pin, prefixes in CLOCK_THROUGH.items() if self.master[source].startswith(prefixes)]
            if not through:
                break
            net = self.pins[source][through[0]]
        return f"{self.clock_tree(instance)} root"

    def clock_tree(self, instance):
        net = self.pins[instance][self.clock_pin(instance)]
        if net in self.tree_of_net:
            return self.tree_of_net[net]
        start = net
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                break
            source, pin = source
            found = CLOCK_MUX.match(source)
            if found and pin == "X":
                self.tree_of_net[start] = found.group(1)
                return found.group(1)
            through = [input_pin for input_pin, prefixes in CLOCK_THROUGH.items() if self.master[source].startswith(prefixes)]
            if not through:
                break
            net = self.pins[source][through[0]]
        self.tree_of_net[start] = None
        return None


    # clock trees of the registers whose logic cone reaches a net, through every gate and buffer
    def sources(self, net):
        pending = [net]
        while pending:
            net = pending[-1]
            if net in self.cone_trees:
                pending.pop()
                continue
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                self.cone_trees[net] = frozenset()
                pending.pop()
                continue
            instance, out_pin = source
            if self.master[instance] != "assign" and self.clock_pin(instance) is not None:
                tree = self.clock_tree(instance)
                self.cone_trees[net] = frozenset([tree]) if tree else frozenset()
                pending.pop()
                continue
            inputs = [other for pin, other in self.pins[instance].items()
                      if pin != out_pin and self.driver.get(other) != (instance, pin)]
            missing = [other for other in inputs if other not in self.cone_trees]
            if missing:
                self.cone_trees[net] = None
                pending.extend(other for other in missing if self.cone_trees.get(other, 0) is not None)
                if pending[-1] == net:
                    self.cone_trees[net] = frozenset()
                    pending.pop()
                else:
                    del self.cone_trees[net]
                continue
            self.cone_trees[net] = frozenset().union(*(self.cone_trees[other] or frozenset() for other in inputs))
            pending.pop()
        return self.cone_trees[net]


def is_adc(start, endpoint):
    return (start[0] == "port" and base_name(start[1]) in ADC_INPUTS) or \
        (endpoint[0] == "port" and base_name(endpoint[1]) in ADC_OUTPUTS)


def register_tree(netlist, instance, pin, hold):
    if instance == "port" or netlist.clock_pin(instance) is None or pin == netlist.clock_pin(instance):
        return None
    tree = netlist.clock_tree(instance)
    if tree is None:
        raise NetlistError(f"{hold}: clock of register {instance} reaches no clock mux")
    return tree


def classify(netlist, hold):
    start = netlist.backward(hold)
    endpoints = netlist.forward(hold)
    if not endpoints:
        raise NetlistError(f"{hold} reaches no endpoint")

    # A cell that fans out counts once, in its first class in the order ADC, APB, rest. An APB
    # crossing endpoint is a register whose logic cone holds a register of the other side, pclk
    # against the synchronous trees.
    if any(is_adc(start, endpoint) for endpoint in endpoints):
        return CLASSES[0]
    for instance, pin in endpoints:
        capture = register_tree(netlist, instance, pin, hold)
        if capture is None:
            continue
        launches = netlist.sources(netlist.pins[instance][pin])
        if any((launch == "apb") != (capture == "apb") for launch in launches):
            return CLASSES[1]
    return CLASSES[2]


def port_of(netlist, instance):
    if instance.startswith("input"):
        source = netlist.backward(instance)
        return base_name(source[1]) if source[0] == "port" else "internal"
    ports = [base_name(pin) for load, pin in netlist.forward(instance) if load == "port"]
    return ports[0] if ports else "internal"


def table(title, rows, columns, counts):
    width = max([len(title)] + [len(row) for row in rows + ["total"]]) + 2
    columns = columns + ["total"]
    spans = [max(len(column), 6) + 2 for column in columns]
    lines = [f"{title:{width}}" + "".join(f"{column:>{span}}" for column, span in zip(columns, spans))]
    for row in rows + ["total"]:
        values = [sum(counts[(name, column)] for name in (rows if row == "total" else [row])) for column in columns[:-1]]
        values.append(sum(values))
        lines.append(f"{row:{width}}" + "".join(f"{value:>{span}d}" for value, span in zip(values, spans)))
    return lines


def stage_names(stages):
    first = {}
    for stage in stages:
        name, _, path = stage.partition("=")
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for hold in re.findall(r"^\s*- (hold\d+) ", text, re.M):
            first.setdefault(hold, name)
    return first


def unit_of(endpoint):
    if "/" not in endpoint:
        return "ports"
    parts = endpoint.rsplit("/", 1)[0].split(".")
    return ".".join(parts[:2]) if parts[0] == "u_regs" and len(parts) > 1 else parts[0]


# Each cell goes with the tightest of the worst hold paths that pass it, in func and in shift.
# A mode whose tightest check is within 5 ps of the other's counts as both.
def path_groups(path):
    worst = defaultdict(dict)
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    for row in rows:
        mode = "shift" if row["scene"].startswith("shift") else "func"
        for hold in row["hold_cells"].split(","):
            if mode not in worst[hold] or float(row["slack"]) < float(worst[hold][mode]["slack"]):
                worst[hold][mode] = row
    groups = {}
    for hold, modes in worst.items():
        slacks = {mode: float(row["slack"]) for mode, row in modes.items()}
        if len(slacks) == 2 and abs(slacks["func"] - slacks["shift"]) <= 0.005:
            mode = "both"
        else:
            mode = min(slacks, key=slacks.get)
        row = modes["func" if mode == "both" else mode]
        groups[hold] = (mode, f"{row['launch_tree']} -> {row['capture_tree']}", unit_of(row["endpoint"]))
    return groups


def report(arguments):
    lefs = arguments.lef or (os.environ.get("SC_LEF", "") + " " + os.environ.get("ADDITIONAL_LEFS", "")).split()
    if not lefs:
        raise NetlistError("no LEF given (--lef, or SC_LEF and ADDITIONAL_LEFS)")
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        raise NetlistError(f"cannot read {', '.join(missing)}")
    netlist = Netlist(arguments.netlist, lef_pin_directions(lefs))

    # hold cells
    holds = sorted(name for name in netlist.master if HOLD_CELL.match(name))
    if not holds:
        raise NetlistError(f"no hold cells in {arguments.netlist}")
    counts = Counter()
    classes = {}
    for hold in holds:
        if not netlist.passes(hold):
            raise NetlistError(f"{hold} is a {netlist.master[hold]}, not a buffer or delay cell")
        classes[hold] = classify(netlist, hold)
        counts[(netlist.master[hold], classes[hold])] += 1
    kinds = sorted({kind for kind, _ in counts})
    lines = [f"netlist {arguments.netlist}", ""]
    lines += table("hold cells", kinds, list(CLASSES), counts)

    # area from the cells' LEF sizes
    sizes = {}
    for path in lefs:
        for master, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[master] = float(width) * float(height)
    missing = sorted(kind for kind in kinds if kind not in sizes)
    if missing:
        raise NetlistError(f"no LEF size for {', '.join(missing)}")
    areas = {column: sum(sizes[kind] * counts[(kind, column)] for kind in kinds) for column in CLASSES}
    lines.append("area (um2)  " + "  ".join(f"{column} {areas[column]:,.0f}" for column in CLASSES) +
                 f"  total {sum(areas.values()):,.0f}")

    # port buffers resized to delay cells
    delays = Counter()
    for name, master in netlist.master.items():
        if PORT_BUFFER.match(name) and master.startswith(DELAY_CELL):
            delays[(port_of(netlist, name), master)] += 1
    lines.append("")
    if delays:
        ports = sorted({port for port, _ in delays})
        kinds = sorted({kind for _, kind in delays})
        lines += table("port buffers", ports, kinds, delays)
    else:
        lines.append("port buffers: no delay cells")

    # Hold cells on scan links, by the clock gates of the two flops that the link joins. A link
    # between two gates is timed in shift across branches that split above both gates.
    links = Counter()
    gates = Counter()
    for hold in holds:
        start, _ = netlist.backward(hold)
        ends = [(instance, pin) for instance, pin in netlist.forward(hold) if pin == "SCD"]
        if not ends or start == "port" or netlist.clock_pin(start) is None:
            continue
        launch = netlist.clock_gate(start)
        capture = netlist.clock_gate(ends[0][0])
        kind = "same gate" if launch == capture else "between gates"
        links[(kind, classes[hold])] += 1
        gates[(capture, kind)] += 1
    lines.append("")
    if links:
        lines += table("scan links", ["same gate", "between gates"], list(CLASSES), links)
        rows = sorted({gate for gate, _ in gates}, key=lambda gate: -sum(gates[(gate, kind)] for kind in ("same gate", "between gates")))
        lines += [""] + table("scan links by gate", rows, ["same gate", "between gates"], gates)
    else:
        lines.append("scan links: no hold cells")

    # stage that inserted each cell
    if arguments.stage:
        first = stage_names(arguments.stage)
        stages = [stage.partition("=")[0] for stage in arguments.stage]
        by_stage = Counter((first.get(hold, "later"), classes[hold]) for hold in holds)
        rows = stages + (["later"] if any(hold not in first for hold in holds) else [])
        lines += [""] + table("stage", rows, list(CLASSES), by_stage)

    # endpoint clocks and units, from the worst hold paths
    if arguments.paths:
        groups = path_groups(arguments.paths)
        missing = ("-", "not on a worst path", "not on a worst path")
        pairs = Counter((groups.get(hold, missing)[1], groups.get(hold, missing)[0]) for hold in holds)
        rows = sorted({pair for pair, _ in pairs}, key=lambda pair: -sum(pairs[(pair, mode)] for mode in ("func", "shift", "both", "-")))
        lines += [""] + table("launch -> capture", rows, ["func", "shift", "both", "-"], pairs)
        units = Counter((groups.get(hold, missing)[2], classes[hold]) for hold in holds)
        rows = sorted({unit for unit, _ in units}, key=lambda unit: -sum(units[(unit, column)] for column in CLASSES))
        lines += [""] + table("endpoint unit", rows, list(CLASSES), units)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of a final netlist by kind and endpoint class.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeatable; default SC_LEF and ADDITIONAL_LEFS)")
    parser.add_argument("--output", help="write the table here instead of standard output")
    parser.add_argument("--stage", action="append", help="NAME=DEF of a stage, in flow order (repeatable)")
    parser.add_argument("--paths", help="worst hold paths with their hold cells, from flow/hold_paths.tcl")
    arguments = parser.parse_args()
    try:
        lines = report(arguments)
    except NetlistError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
