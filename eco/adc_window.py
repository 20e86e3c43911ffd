"""Chooses, for each ADC input, the run of hold cells to bypass, and for each ADC output, a
bypassed run of cells nearby to add as hold delay, so that the ADC clock's window is widest.

The ADC's clock may come early by the input hold and output setup slack, and late by the input
setup and output hold slack, at either corner. A bypassed run takes its delay from the input's
path and gives it to the output's.
"""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True, help="eco/adc_ports.tcl at the slow corner")
parser.add_argument("--fast", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="placed cells, for distances")
parser.add_argument("--reach", type=float, default=80.0, help="um from an output port to a run")
parser.add_argument("--give", type=float, default=0.03, help="ns of an input's room that an output may take")
parser.add_argument("--report", required=True)
parser.add_argument("--tcl", required=True)
arguments = parser.parse_args()

paths = {}
for path in (arguments.slow, arguments.fast):
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        corner, port, direction, delay, slack = fields[:5]
        pins = list(zip(fields[5::2], [float(value) for value in fields[6::2]]))
        paths[port, corner, delay] = {"direction": direction, "slack": float(slack), "pins": pins}
ports = sorted({port for port, _, _ in paths})
checks = [(corner, delay) for corner in ("slow", "fast") for delay in ("max", "min")]


def cells(pins):
    """Instances on a path in order, with each one's wire and cell delay."""
    order = []
    delays = {}
    for pin, increment in pins:
        if "/" not in pin:
            continue
        instance = pin.rsplit("/", 1)[0]
        if instance not in delays:
            order.append(instance)
            delays[instance] = 0.0
        delays[instance] += increment
    return order, delays


def sides(port, added):
    """Early and late room for the ADC clock, with each check's path changed by 'added' ns."""
    early, late = [], []
    for corner, delay in checks:
        path = paths[port, corner, delay]
        slack = path["slack"] + (added[corner, delay] if delay == "min" else -added[corner, delay])
        if path["direction"] == "from":
            (late if delay == "max" else early).append(slack)
        else:
            (early if delay == "max" else late).append(slack)
    return min(early), min(late)


# runs of hold cells on each input, the input buffer before the register left in place
inputs = {}
for port in ports:
    if paths[port, "slow", "max"]["direction"] != "from":
        continue
    order, _ = cells(paths[port, "slow", "max"]["pins"])
    # only cells of the hold repair, in runs that don't cross the port's own buffer
    chain = order[:-1]
    runs = []
    for first in range(len(chain)):
        for last in range(first, len(chain)):
            if not all(cell.startswith("hold") for cell in chain[first:last + 1]):
                continue
            removed = {}
            for corner, delay in checks:
                _, delays = cells(paths[port, corner, delay]["pins"])
                removed[corner, delay] = -sum(delays.get(cell, 0.0) for cell in chain[first:last + 1])
            early, late = sides(port, removed)
            runs.append({"cells": chain[first:last + 1], "next": order[last + 1] if last + 1 < len(order) else None,
                         "removed": {key: -value for key, value in removed.items()},
                         "early": early, "late": late})
    base_early, base_late = sides(port, {check: 0.0 for check in checks})
    best = max(runs, key=lambda run: (round(min(run["early"], run["late"]), 3), -len(run["cells"])))
    if min(best["early"], best["late"]) <= min(base_early, base_late):
        best = None
    inputs[port] = {"chain": chain, "order": order, "runs": runs, "best": best,
                    "before": (base_early, base_late)}

locations = {}
wanted = {cell for port in inputs for cell in inputs[port]["chain"]}
outputs = {}
for port in ports:
    if paths[port, "slow", "max"]["direction"] == "to":
        order, _ = cells(paths[port, "slow", "max"]["pins"])
        outputs[port] = {"before": sides(port, {check: 0.0 for check in checks})}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = 1000.0
pin = None
section = None
for line in open(arguments.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith(("COMPONENTS", "PINS", "END ")):
        section = line.split()[0] if not line.startswith("END ") else None
    if section == "COMPONENTS":
        match = component.match(line)
        if match and match.group(1) in wanted:
            locations[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    elif section == "PINS":
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            pin = start.group(1).replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if place and pin in outputs:
            locations[pin] = (int(place.group(1)) / units, int(place.group(2)) / units)


def distance(first, second):
    return abs(locations[first][0] - locations[second][0]) + abs(locations[first][1] - locations[second][1])


# outputs with the least room first, each taking a bypassed run nearby that widens its window,
# from an input that keeps as much room as its best run gives it
for port in sorted(outputs, key=lambda port: min(outputs[port]["before"])):
    output = outputs[port]
    choices = []
    for source, item in inputs.items():
        if item["best"] is None or item["best"].get("output"):
            continue
        floor = min(item["best"]["early"], item["best"]["late"]) - arguments.give
        for run in item["runs"]:
            if min(run["early"], run["late"]) < floor or distance(run["cells"][0], port) > arguments.reach:
                continue
            early, late = sides(port, run["removed"])
            score = min(early, late, run["early"], run["late"])
            choices.append((round(score, 3), -distance(run["cells"][0], port), source, id(run), run, early, late))
    if choices:
        score, _, source, _, run, early, late = max(choices)
        if score > min(output["before"]):
            run["output"] = port
            inputs[source]["best"] = run
            output.update(source=source, early=early, late=late)

with open(arguments.report, "w") as report:
    report.write(f"{'port':14s} {'early before':>12s} {'late before':>11s} {'early':>6s} {'late':>6s}  change\n")
    for port in ports:
        if port in inputs:
            item = inputs[port]
            run = item["best"]
            if run is None:
                report.write(f"{port:14s} {item['before'][0]:12.3f} {item['before'][1]:11.3f} {'':6s} {'':6s}  none\n")
                continue
            used = f", to {run['output']}" if run.get("output") else ""
            report.write(f"{port:14s} {item['before'][0]:12.3f} {item['before'][1]:11.3f} {run['early']:6.3f} "
                         f"{run['late']:6.3f}  bypass {' '.join(run['cells'])}{used}\n")
        else:
            output = outputs[port]
            if "source" not in output:
                report.write(f"{port:14s} {output['before'][0]:12.3f} {output['before'][1]:11.3f} {'':6s} {'':6s}  none\n")
                continue
            run = inputs[output["source"]]["best"]
            report.write(f"{port:14s} {output['before'][0]:12.3f} {output['before'][1]:11.3f} {output['early']:6.3f} "
                         f"{output['late']:6.3f}  add {' '.join(run['cells'])} from {output['source']}\n")

with open(arguments.tcl, "w") as tcl:
    tcl.write("# generated by eco/adc_window.py\nset adc_bypass {\n")
    for port, item in inputs.items():
        run = item["best"]
        if run is None:
            continue
        output = run.get("output", "")
        tcl.write(f"  {{{{{port}}} {run['cells'][0]} {run['cells'][-1]} {run['next']} {{{output}}}}}\n")
    tcl.write("}\n")
