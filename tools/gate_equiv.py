#!/usr/bin/env python3
"""Inputs of the clock gate proof against a release."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def git_show(revision, path):
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def design_files(text):
    return json.loads(text)["files"]


def extract(args):
    listing = git_show(args.revision, "design.json")
    if listing is None:
        sys.exit(f"no design.json at {args.revision}")

    folder = Path(args.folder)
    paths = []
    for name in design_files(listing):
        text = git_show(args.revision, name)
        if text is None:
            sys.exit(f"{name} is listed at {args.revision} but not stored there")
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        paths.append(str(target))

    (folder / "files").write_text(" ".join(paths) + "\n")


# modules and packages named in a source, each found by its own file in rtl/
def closure(unit, read):
    seen = set()
    pending = [unit]
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        text = read(f"rtl/{name}.sv")
        if text is None:
            continue
        seen.add(name)
        text = re.sub(r"//.*", "", text)
        for word in set(re.findall(r"\b(lct_\w+)\b", text)):
            if word != name and word not in seen:
                pending.append(word)
    return seen


def changed(args):
    def read_now(path):
        file = Path(path)
        return file.read_text() if file.exists() else None

    def read_base(path):
        return git_show(args.revision, path)

    for unit in args.units:
        if not Path(f"rtl/{unit}.sv").exists():
            sys.exit(f"no rtl/{unit}.sv")
        names = closure(unit, read_now) | closure(unit, read_base)
        if any(read_now(f"rtl/{name}.sv") != read_base(f"rtl/{name}.sv") for name in sorted(names)):
            print(unit)


def gate_names(text):
    text = re.sub(r"//.*", "", text) if text else ""
    return re.findall(r"\blct_clock_gate\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.S)


# comments blanked, so that offsets still hold
def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def instance_start(text, gate, name):
    instances = list(re.finditer(r"\blct_clock_gate\s+(?:#\s*\(.*?\)\s*)?" + re.escape(gate) + r"\s*\(",
                                 code_of(text), re.S))
    if len(instances) != 1:
        sys.exit(f"{name}: {len(instances)} instances named {gate}")
    return instances[0]


# generate blocks around a position, outermost first, as (label, genvar) with no genvar outside a loop
def enclosing_blocks(text, position, name):
    code = code_of(text)
    stack = []
    for match in re.finditer(r"\b(begin|end)\b(?:\s*:\s*(\w+))?", code[:position]):
        if match.group(1) == "end":
            if stack:
                stack.pop()
            continue
        loop = re.search(r"\bfor\s*\(\s*(?:genvar\s+)?(\w+)\s*=[^;]*;[^;]*;[^)]*\)\s*$", code[:match.start()])
        stack.append((match.group(2), loop.group(1) if loop else None))
    for label, _ in stack:
        if not label:
            sys.exit(f"{name}: a gate at offset {position} lies in a generate block without a label")
    return stack


def split_path(path):
    parts = path.split(".")
    blocks = []
    for part in parts[:-1]:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", part)
        if not match:
            sys.exit(f"{path}: {part} is not a block name")
        blocks.append((match.group(1), match.group(2)))
    return blocks, parts[-1]


# One line for each copy of a gate, as its block path in the source file. Without a netlist an index
# is shown as *, and with one the indices are those of the gate cells that synthesis built.
def gate_copies(text, gate, name, netlist):
    blocks = enclosing_blocks(text, instance_start(text, gate, name).start(), name)
    if not any(genvar for _, genvar in blocks):
        return [".".join([label for label, _ in blocks] + [gate])]
    if netlist is None:
        return [".".join([label + ("[*]" if genvar else "") for label, genvar in blocks] + [gate])]

    pattern = r"\\(?:\S*\.)?" + r"\.".join(
        [re.escape(label) + (r"\[(\d+)\]" if genvar else "") for label, genvar in blocks] + [re.escape(gate)]) + r"\."
    found = set()
    for match in re.finditer(pattern, netlist):
        found.add(tuple(int(index) for index in match.groups()))
    if not found:
        sys.exit(f"{name}: no cell of {gate} in the netlist")

    copies = []
    for indices in sorted(found):
        remaining = list(indices)
        parts = [label + (f"[{remaining.pop(0)}]" if genvar else "") for label, genvar in blocks]
        copies.append(".".join(parts + [gate]))
    return copies


# gates of the unit's sources that the release did not have, as file and copy, leaving out those of
# other listed units inside it
def gates(args):
    def read_now(path):
        file = Path(path)
        return file.read_text() if file.exists() else None

    netlist = Path(args.netlist).read_text() if args.netlist else None
    for name in sorted(closure(args.unit, read_now)):
        if name != args.unit and name in args.units:
            continue
        path = f"rtl/{name}.sv"
        text = read_now(path)
        old = set(gate_names(git_show(args.revision, path)))
        for gate in gate_names(text):
            if gate not in old:
                for copy in gate_copies(text, gate, path, netlist):
                    print(f"{path} {copy}")


def enable_span(text, gate, name):
    instance = instance_start(text, gate, name)
    pin = re.compile(r"\.enable\s*\(").search(code_of(text), instance.end())
    if not pin:
        sys.exit(f"{name}: {gate} has no enable pin")

    depth = 1
    position = pin.end()
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return pin.end(), position - 1


# The enable of one copy of a gate is replaced. Inside a generate loop the new enable holds only
# where the genvars equal the copy's indices, and the other copies keep theirs.
def mutate(args):
    file = Path(args.file)
    text = file.read_text()
    path, gate = split_path(args.gate)
    start, end = enable_span(text, gate, args.file)
    blocks = enclosing_blocks(text, start, args.file)
    if [label for label, _ in blocks] != [label for label, _ in path]:
        sys.exit(f"{args.file}: {args.gate} does not match the blocks around {gate}")

    terms = []
    for (label, genvar), (_, index) in zip(blocks, path):
        if bool(genvar) != (index is not None):
            sys.exit(f"{args.file}: {args.gate} gives no index for loop {label}, or one for a plain block")
        if genvar:
            terms.append(f"{genvar} == {index}")
    enable = args.enable
    if terms:
        enable = f"({' && '.join(terms)}) ? {args.enable} : ({text[start:end]})"
    file.write_text(text[:start] + enable + text[end:])


# A reviewed line holds unit, gate, the enable as reviewed and the reason, split by " | ". It
# lapses when the enable in the RTL changes. A fifth field "cover: CHECK in BENCH" names the unit
# testbench that must fail on the open copy, and its path is printed.
def reviewed(args):
    text = Path(args.file).read_text()
    _, gate = split_path(args.gate)
    start, end = enable_span(text, gate, args.file)
    enable = " ".join(text[start:end].split())
    for line in Path(args.list).read_text().splitlines():
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) not in (4, 5) or fields[:2] != [args.unit, args.gate] or not fields[3]:
            continue
        if fields[2] != enable:
            sys.exit(f"{args.unit} {args.gate}: reviewed for enable {fields[2]}, now {enable}")
        if len(fields) == 5:
            cover = re.fullmatch(r"cover: .+ in (tests/unit/\w+_tb\.sv)", fields[4])
            if not cover or not Path(cover.group(1)).is_file():
                sys.exit(f"{args.unit} {args.gate}: cover {fields[4]} names no unit testbench")
            print(cover.group(1))
        return
    sys.exit(f"{args.unit} {args.gate}: not reviewed")


def ports(text, top):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", text, re.M):
        directions[match.group(2)] = match.group(1)
    return header, names, directions


# Where the release unit had no test enable, the netlist is compared with that input tied low in a
# copy, because the checker refuses a port that only one side has.
def tie(args):
    text = Path(args.netlist).read_text()
    header, names, directions = ports(text, args.top)
    _, _, golden_directions = ports(Path(args.golden).read_text(), args.top)
    if directions.get(args.port) != "input" or golden_directions.get(args.port) == "input":
        Path(args.output).write_text(text)
        return

    kept = [name for name in names if name != args.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    declaration = re.compile(r"^(\s*)input\s+" + re.escape(args.port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire " + args.port + r";\n\1assign " + args.port + " = 1'b0;",
                                   text, count=1)
    if count != 1:
        sys.exit(f"no plain input declaration of {args.port}")
    Path(args.output).write_text(text)


def job(args):
    golden = Path(args.golden).read_text()
    candidate = Path(args.candidate).read_text()
    _, golden_ports, golden_directions = ports(golden, args.top)
    _, candidate_ports, _ = ports(candidate, args.top)

    inputs = [name for name in golden_ports if golden_directions.get(name) == "input"]
    clocks = [name for name in inputs if name.endswith("_clk")]
    resets = [name for name in inputs if re.fullmatch(r"rst_\w+_n", name)]
    if not clocks or not resets:
        sys.exit(f"{args.top}: no clock or no reset among the inputs")
    constants = [name for name in ("scan_en", "scan_mode") if name in inputs]

    fields = {
        "@GOLDEN@": f"in/{Path(args.golden).name}",
        "@CANDIDATE@": f"in/{Path(args.candidate).name}",
        "@TOP@": args.top,
        "@LIBERTY@": ", ".join(f"'{name}'" for name in args.liberty),
        "@CLOCKS@": ", ".join(clocks),
        "@RESETS@": ", ".join(f"{name}: 0" for name in resets),
        "@CONSTANTS@": ", ".join(f"{name}: 0" for name in constants),
        "@CONTROL_RULE@": "off" if len(clocks) > 1 else "on",
        "@THREADS@": str(args.threads),
        "@BUDGET@": str(args.budget),
        "@NAME@": args.name,
    }
    text = Path(args.template).read_text()
    for key, value in fields.items():
        text = text.replace(key, value)
    if "@" in text:
        sys.exit(f"unfilled field in {args.template}")
    if sorted(golden_ports) != sorted(candidate_ports):
        print(f"{args.top}: ports differ: {sorted(set(golden_ports) ^ set(candidate_ports))}", file=sys.stderr)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("extract")
    command.add_argument("revision")
    command.add_argument("folder")
    command.set_defaults(run=extract)

    command = commands.add_parser("changed")
    command.add_argument("revision")
    command.add_argument("units", nargs="+")
    command.set_defaults(run=changed)

    command = commands.add_parser("gates")
    command.add_argument("revision")
    command.add_argument("unit")
    command.add_argument("units", nargs="*")
    command.add_argument("--netlist")
    command.set_defaults(run=gates)

    command = commands.add_parser("mutate")
    command.add_argument("file")
    command.add_argument("gate")
    command.add_argument("enable")
    command.set_defaults(run=mutate)

    command = commands.add_parser("reviewed")
    command.add_argument("list")
    command.add_argument("unit")
    command.add_argument("gate")
    command.add_argument("file")
    command.set_defaults(run=reviewed)

    command = commands.add_parser("tie")
    command.add_argument("--top", required=True)
    command.add_argument("--golden", required=True)
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("port")
    command.set_defaults(run=tie)

    command = commands.add_parser("job")
    command.add_argument("--template", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--golden", required=True)
    command.add_argument("--candidate", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--threads", type=int, default=3)
    command.add_argument("--budget", type=int, default=1200)
    command.add_argument("--name", required=True)
    command.set_defaults(run=job)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
