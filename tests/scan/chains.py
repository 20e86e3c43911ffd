#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)


def read_chains(path):
    chains = {}
    for line in open(path):
        words = re.findall(r"\{([^}]*)\}", line)
        if line.startswith("scan_head"):
            index = int(re.search(r"\[(\d+)\]", words[0]).group(1))
            chains[index] = [words[1]]
        elif line.startswith("scan_link"):
            if chains[index][-1] != words[0]:
                sys.exit(f"{path}: link from {words[0]} does not follow chain {index}")
            chains[index].append(words[1])
        elif line.startswith("scan_tail"):
            if not words[1].endswith(f"[{index}]"):
                sys.exit(f"{path}: chain {index} ends on {words[1]}")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    # odb escapes brackets in names, Verilog does not
    return {index: [name.replace("\\", "") for name in flops] for index, flops in chains.items()}


def write_header(chains, gates, path):
    with open(path, "w") as out:
        out.write(f"localparam int CLOCK_GATES = {len(gates)};\n")
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        lengths = ", ".join(str(len(chains[index])) for index in range(CHAINS))
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        heads = ", ".join(f'"{chains[index][0]}"' for index in range(CHAINS))
        out.write(f"localparam string CHAIN_HEAD [CHAINS] = '{{{heads}}};\n")


# Ties the scan input of the chain's middle flop low, for the run that must fail.
def cut_link(text, chains, chain, out_path):
    flop = chains[chain][len(chains[chain]) // 2]
    start = re.search(r"^\s*sg13g2_\w+\s+\\?" + re.escape(flop) + r"\s*\(", text, re.MULTILINE)
    if start is None:
        sys.exit(f"{flop} not found in the netlist")
    end = text.index(");", start.end())
    ports, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"{flop} has no SCD pin")
    with open(out_path, "w") as out:
        out.write(text[:start.end()] + ports + text[end:])
    print(f"chain {chain}: scan input of {flop} tied low, flop {len(chains[chain]) // 2 + 1} of {len(chains[chain])}")


# Ties the test enable of one clock gate low, for the run in which that gate must miss edges.
def tie_test_enable(text, gates, gate, out_path):
    cells = [name for name in gates if name.startswith(gate + ".")]
    if len(cells) != 1:
        sys.exit(f"{len(cells)} clock gate cells under {gate}")
    start = re.search(r"^\s*sg13g2_\w+\s+\\?" + re.escape(cells[0]) + r"\s*\(", text, re.MULTILINE)
    end = text.index(");", start.end())
    ports, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"{cells[0]} has no SCE pin")
    with open(out_path, "w") as out:
        out.write(text[:start.end()] + ports + text[end:])
    print(f"clock gate {cells[0]}: test enable tied low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_file")
    parser.add_argument("netlist")
    parser.add_argument("header")
    parser.add_argument("--cut", type=int, metavar="CHAIN")
    parser.add_argument("--cut-netlist")
    parser.add_argument("--tie-gate", metavar="INSTANCE")
    parser.add_argument("--tie-netlist")
    args = parser.parse_args()

    chains = read_chains(args.chain_file)
    text = open(args.netlist).read()
    cells = {match.group(2): match.group(1) for match in INSTANCE.finditer(text)}
    instances = set(cells)
    gates = sorted(name for name, cell in cells.items() if re.fullmatch(r"sg13g2_s?lgcp_\w+", cell))
    missing = [flop for flops in chains.values() for flop in flops if flop not in instances]
    if missing:
        sys.exit(f"{len(missing)} chain flops are not in {args.netlist}, first {missing[0]}: "
                 "the chain order and the netlist come from different runs")
    write_header(chains, gates, args.header)
    print(f"{CHAINS} chains, {sum(len(flops) for flops in chains.values())} flops, "
          f"longest {max(len(flops) for flops in chains.values())}, {len(gates)} clock gates")

    if args.cut is not None:
        cut_link(text, chains, args.cut, args.cut_netlist)
    if args.tie_gate is not None:
        tie_test_enable(text, gates, args.tie_gate, args.tie_netlist)


if __name__ == "__main__":
    main()
