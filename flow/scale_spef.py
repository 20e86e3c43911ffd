#!/usr/bin/env python3
import sys


def main():
    source, *targets = sys.argv[1:]
    pairs = [(path, float(factor)) for path, factor in (target.split("=") for target in targets)]
    outs = [(open(path, "w"), factor) for path, factor in pairs]
    in_cap = False
    with open(source) as spef:
        for line in spef:
            fields = line.split()
            scaled = None
            if line.startswith("*D_NET"):
                scaled = lambda factor: f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and len(fields) >= 3:
                scaled = lambda factor: " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
            for out, factor in outs:
                out.write(line if scaled is None else scaled(factor))
    for out, _ in outs:
        out.close()


if __name__ == "__main__":
    main()
