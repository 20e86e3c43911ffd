"""Finds the logic that the new RTL's netlist adds to the routed one.

Both netlists are simulated from the same random register, port and macro values. A net of the
new netlist whose values equal those of a routed net (or their complement) is taken from the
routed design; the cones of new and changed registers and ports are cut there. What remains is
written as a patch in JSON, and as Tcl lists for eco/spare_eco.tcl. Every match found here is only
a candidate: the equivalence check of the finished layout is the proof.
"""

import argparse
import fnmatch
import json
import sys

from netlist_sim import Simulator, read_liberty, read_netlist
from spare_map import SpareLogic, function_expression, simplify

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
parser.add_argument("--width", type=int, default=8192)
parser.add_argument("--output", required=True)
parser.add_argument("--tcl", required=True, help="the patch as Tcl lists, for the layout stage")
parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds or rewires")
arguments = parser.parse_args()

library = {}
for path in arguments.liberty:
    library.update(read_liberty(path))
held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}

routed = Simulator(read_netlist(arguments.routed), library, held, arguments.width)
new = Simulator(read_netlist(arguments.new), library, held, arguments.width)
routed_values = routed.run(seed=1)
new_values = new.run(seed=1)
mask = routed.mask

# routed nets by value, constants apart
by_value = {}
copies = {}
for net, value in routed_values.items():
    if net in ("0", "1") or value in (0, mask):
        continue
    by_value.setdefault(value, net)
    copies.setdefault(value, []).append(net)


def routed_match(net):
    """A routed net with the same values as this new net, and whether it is inverted."""
    value = new.value_of(net)
    if value in (0, mask):
        # constants are taken only from tie cells, since a rare decode also reads as one
        kind, key = new.driver.get(net, ("undriven", None))
        if net in ("0", "1") or kind == "gate" and new.gates[key][4] in ("0", "1"):
            return ("1" if value else "0", False)
        return None
    if value in by_value:
        return (by_value[value], False)
    if value ^ mask in by_value:
        return (by_value[value ^ mask], True)
    return None


# registers and output ports whose next value differs
added = sorted(set(new.registers) - set(routed.registers))
changed = []
for key, (cell, name, pins) in sorted(new.registers.items()):
    if key not in routed.registers:
        continue
    routed_pins = routed.registers[key][2]
    for pin in ("D", "RESET_B"):
        if pin in pins and routed.value_of(routed_pins[pin]) != new.value_of(pins[pin]):
            changed.append({"register": key, "pin": pin, "net": pins[pin]})
for port in new.netlist["outputs"]:
    if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
        continue
    if routed.value_of(port) != new.value_of(port):
        changed.append({"port": port, "net": port})

# A changed register whose new input only adds ones to the routed one keeps the routed input
# and has the missing terms ORed in: each term an AND of up to three nets of its cone.
def cone_inputs(net, limit=400):
    seen, stack, leaves = set(), [net], set()
    while stack and len(seen) < limit:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        kind, key = new.driver.get(top, ("undriven", None))
        if kind == "gate" and (top == net or routed_match(top) is None):
            cell, name, pins, pin, function = new.gates[key]
            stack.extend(pins[input_pin] for input_pin in new.inputs_of(cell) if pins.get(input_pin))
        else:
            leaves.add(top)
    return leaves


def rectify(item):
    routed_pins = routed.registers[item["register"]][2]
    old_value = routed.value_of(routed_pins[item["pin"]])
    new_value = new.value_of(item["net"])
    if old_value & ~new_value & mask:
        return None
    missing = new_value & ~old_value & mask
    literals = []
    for net in sorted(cone_inputs(item["net"])):
        value = new.value_of(net)
        if value in (0, mask):
            continue
        literals.append((net, False, value))
        literals.append((net, True, value ^ mask))
    terms = []
    for size in (1, 2, 3):
        for index, first in enumerate(literals):
            if size == 1:
                candidates = [(first,)]
            elif size == 2:
                candidates = [(first, second) for second in literals[index + 1:]]
            else:
                candidates = [(first, second, third) for position, second in enumerate(literals[index + 1:], index + 1)
                              for third in literals[position + 1:]]
            for combination in candidates:
                value = mask
                for literal in combination:
                    value &= literal[2]
                # the added ones come from the new registers, so each term reads one of them
                if not any(literal[0] in added_outputs for literal in combination):
                    continue
                if value and not value & ~new_value & mask and value & missing:
                    terms.append((bin(value & missing).count("1"), combination, value))
        if terms:
            break
    cover = []
    remaining = missing
    for _, combination, value in sorted(terms, key=lambda term: -term[0]):
        if value & remaining:
            cover.append(combination)
            remaining &= ~value
        if not remaining:
            break
    if remaining or len(cover) > 3:
        return None
    return [[{"net": net, "inverted": inverted} for net, inverted, _ in combination] for combination in cover]


added_outputs = {pins["Q"] for key in added for pins in [new.registers[key][2]]}
rectified = []
for item in changed:
    if "register" in item:
        terms = rectify(item)
        if terms is not None:
            item["or_terms"] = terms
            item["routed_net"] = routed.registers[item["register"]][2][item["pin"]]
            rectified.append(item)

# cones, cut at nets that the routed design has
gates = {}
boundary = {}
stack = [pins["D"] for key in added for pins in [new.registers[key][2]]]
stack += [pins["RESET_B"] for key in added for pins in [new.registers[key][2]] if "RESET_B" in pins]
stack += [item["net"] for item in changed if item not in rectified]
stack += [literal["net"] for item in rectified for term in item["or_terms"] for literal in term]
while stack:
    net = stack.pop()
    if net in boundary or net in gates:
        continue
    kind, key = new.driver.get(net, ("undriven", None))
    if kind == "register" and key.split("/")[0] in added:
        boundary[net] = {"register": key}
        continue
    match = routed_match(net)
    if match is not None and not (kind == "gate" and net in [item["net"] for item in changed]):
        boundary[net] = {"net": match[0], "inverted": match[1]}
        continue
    if kind == "assign":
        stack.append(key)
        gates[net] = {"cell": "assign", "inputs": {"A": key}}
        continue
    if kind != "gate":
        print(f"FAIL net {net} ({kind}) has no match in the routed design", file=sys.stderr)
        sys.exit(1)
    cell, name, pins, pin, function = new.gates[key]
    inputs = {input_pin: pins[input_pin] for input_pin in new.inputs_of(cell) if pins.get(input_pin) is not None}
    gates[net] = {"cell": cell, "function": function, "inputs": inputs}
    stack.extend(inputs.values())

# the patch in spare kinds
def leaf_value(expression):
    if isinstance(expression, str):
        kind, name = expression.split(":", 1) if ":" in expression else ("constant", expression)
        if kind == "routed":
            return routed.value_of(name)
        if kind == "register":
            return new.value_of(new.registers[name][2]["Q"])
        return None
    if expression[0] == "not":
        value = leaf_value(expression[1])
        return None if value is None else value ^ mask
    return None


def complement(first, second):
    first_value, second_value = leaf_value(first), leaf_value(second)
    return first_value is not None and second_value is not None and first_value == second_value ^ mask


def expression_of(net):
    if net in boundary:
        item = boundary[net]
        if "register" in item:
            return f"register:{item['register']}"
        if item["net"] in ("0", "1"):
            leaf = item["net"]
        else:
            leaf = f"routed:{item['net']}"
        return ("not", leaf) if item["inverted"] else leaf
    gate = gates[net]
    if gate["cell"] == "assign":
        return expression_of(gate["inputs"]["A"])
    return function_expression(gate["function"], {pin: expression_of(source) for pin, source in gate["inputs"].items()})


def literal(item):
    leaf = expression_of(item["net"]) if item["net"] in boundary or item["net"] in gates else f"routed:{item['net']}"
    return ("not", leaf) if item["inverted"] else leaf


def unit_of_register(name):
    return name.split(".")[0]


logic = SpareLogic(complement)
flops = []
for key in added:
    cell, name, pins = new.registers[key]
    leaves = sorted({routed.registers[other][2]["CLK"] for other, (_, _, other_pins) in new.registers.items()
                     if other in routed.registers and other_pins.get("CLK") == pins["CLK"]})
    flops.append({"register": key, "unit": unit_of_register(key),
                  "D": logic.build(simplify(expression_of(pins["D"]))),
                  "RESET_B": logic.build(simplify(expression_of(pins["RESET_B"]))),
                  "leaves": leaves})
rewires = []
for item in rectified:
    terms = [[literal(entry) for entry in term] for term in item["or_terms"]]
    shared = [entry for entry in terms[0] if all(entry in term for term in terms[1:])]
    if shared and len(terms) > 1:
        rest = [("and", [entry for entry in term if entry not in shared]) if len(term) - len(shared) > 1
                else [entry for entry in term if entry not in shared][0] for term in terms]
        added_logic = ("and", shared + [("or", rest)])
    else:
        added_logic = ("or", [("and", term) if len(term) > 1 else term[0] for term in terms])
    signal = logic.build(simplify(("or", [f"routed:{item['routed_net']}", added_logic])))
    rewires.append({"register": item["register"], "pin": item["pin"], "signal": signal,
                    "unit": unit_of_register(item["register"])})

# each gate goes to the unit of the register that it serves
unit_of = {}
def mark(signal, unit):
    for gate in logic.gates:
        if gate["output"] == signal and signal not in unit_of:
            unit_of[signal] = unit
            for source in gate["pins"].values():
                mark(source, unit)
for flop in flops:
    mark(flop["D"], flop["unit"])
    mark(flop["RESET_B"], flop["unit"])
for item in rewires:
    mark(item["signal"], item["unit"])
for gate in logic.gates:
    gate["unit"] = unit_of.get(gate["output"], "top")

# every routed net that carries a cut net's value, buffered copies included
used = set()
for gate in logic.gates:
    used.update(source for source in gate["pins"].values() if source.startswith("routed:"))
for flop in flops:
    used.update(source for source in (flop["D"], flop["RESET_B"]) if source.startswith("routed:"))
equals = {name: copies[routed.value_of(name[7:])] for name in sorted(used)}
for item in rewires:
    item["instance"] = routed.registers[item["register"]][1]

json.dump({"equals": equals, "flops": flops, "rewires": rewires, "gates": logic.gates, "changed": changed, "cones": gates,
           "boundary": boundary}, open(arguments.output, "w"), indent=1, sort_keys=True)
kinds = {}
for gate in logic.gates:
    kinds[gate["unit"], gate["kind"]] = kinds.get((gate["unit"], gate["kind"]), 0) + 1
print(f"{len(added)} new registers, {len(changed)} changed ends, {len(gates)} gates in their cones, {len(boundary)} cut nets")
for key in added:
    print(f"new register {key}")
for item in changed:
    print(f"changed register {item['register']} pin {item['pin']}" if "register" in item else f"changed port {item['port']}")
for (unit, kind), count in sorted(kinds.items()):
    print(f"{unit:12s} {kind:9s} {count}")


def tcl_word(text):
    return "{" + text + "}"


with open(arguments.tcl, "w") as tcl:
    tcl.write("# generated by eco/patch_cones.py\n")
    tcl.write("set eco_equals {\n")
    for name, nets in equals.items():
        tcl.write(f"  {tcl_word(name)} {{{' '.join(tcl_word(net) for net in nets)}}}\n")
    tcl.write("}\nset eco_flops {\n")
    for flop in flops:
        tcl.write(f"  {{{tcl_word(flop['register'])} {flop['unit']} {tcl_word(flop['D'])} {tcl_word(flop['RESET_B'])} "
                  f"{{{' '.join(tcl_word(leaf) for leaf in flop['leaves'])}}}}}\n")
    tcl.write("}\nset eco_gates {\n")
    for gate in logic.gates:
        pins = " ".join(f"{pin} {tcl_word(source)}" for pin, source in sorted(gate["pins"].items()))
        tcl.write(f"  {{{gate['output']} {gate['kind']} {gate['unit']} {{{pins}}}}}\n")
    tcl.write("}\nset eco_rewires {\n")
    for item in rewires:
        tcl.write(f"  {{{tcl_word(item['instance'])} {item['pin']} {tcl_word(item['signal'])}}}\n")
    tcl.write("}\n")
