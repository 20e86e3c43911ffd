#!/usr/bin/env python3
import os
import sys
from collections import defaultdict

from netlist import Design

BAND = 20.0
CONE_LIMIT = 200


def cone_has_flop_of(design, inst, domain, domains):
    """True if the D pin's fan-in reaches a flop of the same domain within the limit."""
    pending = [design.net_of.get((inst, "D"))]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        if len(visited) > CONE_LIMIT:
            return True
        source = design.driver(net)
        if source is None or source[0] == "PIN":
            continue
        name = source[0]
        if name in domains:
            if domains[name] == domain:
                return True
            continue
        for pin, direction in design.directions[design.components[name]["master"]].items():
            if direction == "INPUT":
                pending.append(design.net_of.get((name, pin)))
    return False


def first_stages(design, domains, loads_of=None):
    """Synchronizer first stages: besides scan data, the only load of Q is the D pin of one flop
    of the same domain, and no flop of that domain feeds D."""
    pairs = {}
    for name, domain in domains.items():
        net = design.net_of.get((name, "Q"))
        loads = [load for load in (loads_of or design.loads)(net) if load[1] != "SCD"] if net else []
        if len(loads) != 1 or loads[0][1] != "D" or domains.get(loads[0][0]) != domain:
            continue
        if not cone_has_flop_of(design, name, domain, domains):
            pairs[name] = loads[0][0]
    return pairs


def share_chains(counts, total):
    chains = {domain: 1 for domain in counts}
    for _ in range(total - len(counts)):
        busiest = max(chains, key=lambda d: counts[d] / chains[d])
        chains[busiest] += 1
    return chains


def split(units, parts, design):
    if parts == 1:
        return [units]
    xs = [design.components[u[-1]]["x"] for u in units]
    ys = [design.components[u[-1]]["y"] for u in units]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    units = sorted(units, key=lambda u: design.components[u[-1]][axis])
    left = parts // 2
    share = sum(len(u) for u in units) * left / parts
    cut, taken = 0, 0
    while cut < len(units) and taken + len(units[cut]) / 2 <= share:
        taken += len(units[cut])
        cut += 1
    return split(units[:cut], left, design) + split(units[cut:], parts - left, design)


def serpentine(units, design):
    def key(unit):
        comp = design.components[unit[-1]]
        band = int(comp["y"] // BAND)
        return band, comp["x"] if band % 2 == 0 else -comp["x"]
    return sorted(units, key=key)


# A link between flops behind different gates is timed in shift across two branches that split
# above the gates, where the derate acts on both, so such links need hold cells. Within a chain
# the flops of each gate therefore stay together, gate after gate in the order in which the
# serpentine meets them, and each gate's flops in serpentine order. A nearest-first order within
# a gate left long links at the ends of its tours, which pulled the solver's flops apart in the
# timed placement and gave the clk_div2 tree a level more (0.3 ns).
def by_gate(units, design, gate_of):
    groups = defaultdict(list)
    for unit in serpentine(units, design):
        groups[gate_of[unit[0]]].append(unit)
    return [flop for group in groups.values() for unit in group for flop in unit]


def main():
    def_path, out_path = sys.argv[1:3]
    lefs = [os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
    total = int(os.environ["SCAN_CHAINS"])
    design = Design(def_path, lefs)

    domains = {}
    for flop in design.flops():
        root = design.clock_root(flop)
        if root is None:
            sys.exit(f"no clock root for {flop}")
        domains[flop] = root
    pairs = first_stages(design, domains)
    followers = set(pairs.values())

    # Divider flops are clocked at the root, far ahead of the leaves. They go next to the end
    # of a chain, so that neither is a port register, and the flop after them takes its scan
    # input through a buffer that hold repair can pad, since their Q nets belong to the clock.
    roots = set(domains.values())
    dividers = defaultdict(list)
    for flop, domain in domains.items():
        net = design.net_of.get((flop, "Q"))
        if net and any(load[0] in roots for load in design.loads(net)):
            dividers[domain].append(flop)

    # A first stage goes just ahead of its second, so its Q reaches no other flop.
    units = defaultdict(list)
    for flop, domain in domains.items():
        if flop in followers or flop in dividers[domain]:
            continue
        if flop in pairs:
            units[domain].append((flop, pairs[flop]))
        else:
            units[domain].append((flop,))
    counts = {domain: sum(len(u) for u in group) + len(dividers[domain]) for domain, group in units.items()}
    chains_per_domain = share_chains(counts, total)

    gate_of = {flop: design.clock_gate(flop) for flop in domains}

    chains = []
    for domain in sorted(units):
        groups = [by_gate(group, design, gate_of) for group in split(units[domain], chains_per_domain[domain], design)]
        shortest = min(groups, key=len)
        shortest[-1:-1] = sorted(dividers[domain])
        chains += [(domain, group) for group in groups]

    with open(out_path, "w") as out:
        for index, (domain, flops) in enumerate(chains):
            out.write(f"scan_head {{scan_in[{index}]}} {{{flops[0]}}}\n")
            for before, after in zip(flops, flops[1:]):
                buffered = " buffered" if before in dividers[domain] and after not in dividers[domain] else ""
                out.write(f"scan_link {{{before}}} {{{after}}}{buffered}\n")
            out.write(f"scan_tail {{{flops[-1]}}} {{scan_out[{index}]}}\n")

    print(f"{'chain':>5} {'flops':>6} {'gates':>6} {'crossings':>9} {'length_um':>10}  clock root")
    for index, (domain, flops) in enumerate(chains):
        crossings = sum(gate_of[a] != gate_of[b] for a, b in zip(flops, flops[1:]))
        length = sum(abs(design.components[a]["x"] - design.components[b]["x"])
                     + abs(design.components[a]["y"] - design.components[b]["y"]) for a, b in zip(flops, flops[1:]))
        print(f"{index:5d} {len(flops):6d} {len({gate_of[f] for f in flops}):6d} {crossings:9d} {length:10.0f}  {domain}")
    print(f"flops {len(domains)}, synchronizer first stages {len(pairs)}")
    print(f"divider flops at chain ends: {', '.join(sorted(f for group in dividers.values() for f in group))}")
    for first, second in sorted(pairs.items()):
        print(f"  {first} -> {second}")


if __name__ == "__main__":
    main()
