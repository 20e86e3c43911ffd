#!/usr/bin/env python3

import argparse
import glob
import json
import math
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import solver  # noqa: E402

BUILD = ROOT / "build" / "solver"
SOURCES = [ROOT / "rtl" / "lct_rsqrt.sv", ROOT / "rtl" / "lct_solver.sv",
           BUILD / "lct_clock_gate.sv", ROOT / "tests" / "solver" / "tb_solver.sv"]


def random_case(generator, index):
    taps = []
    for k in range(solver.TAPS):
        roll = generator.random()
        if roll < 0.08:
            taps.append({"gain": [0, 0]})
            continue
        if roll < 0.16:
            magnitude = generator.uniform(0.8, 3.0)
        else:
            magnitude = generator.uniform(50, 3000)
        angle = generator.uniform(0, 6.283)
        gain = [magnitude * math.cos(angle), magnitude * math.sin(angle)]
        offset = [generator.uniform(-4, 4), generator.uniform(-4, 4)]
        taps.append({"gain": gain, "offset": offset})
    if index % 5 == 4:
        taps[1] = {"constant": [generator.randint(8, 64), 0]}
        taps[2] = {"constant": [taps[1]["constant"][0] + generator.randint(0, 1), 0]}
    lam = generator.choice([0, 1, 16, 256, 4096, 65535, generator.randint(0, 65535)])
    if index % 5 == 4:
        lam = generator.choice([0, 1])
    return {
        "seed": generator.randint(1, 1 << 30),
        "lambda": lam,
        "lambda_retry": generator.randint(0, 65535),
        "mask_threshold": generator.choice([0, 64, 1024, 1 << 20, (1 << 32) - 1]),
        "dither": generator.randint(1, 511),
        "residual_constant": [generator.randint(-600, 600), generator.randint(-600, 600)],
        "taps": taps,
    }


def case_records(case, generator):
    jacobian, residual = solver.synthesize(case)
    entries = solver.correlate(jacobian, residual)
    slot = generator.randint(0, 31)
    taps = generator.getrandbits(160)
    atten = generator.randint(0, 7)
    energy = generator.getrandbits(33)
    iteration = generator.getrandbits(16)
    fresh = solver.solve(entries, case["lambda"], case["mask_threshold"], case["dither"],
                         taps, atten, energy, iteration)
    retry = solver.solve_from_record(fresh["rows"], case["lambda_retry"], case["dither"])
    config = (case["lambda"] | case["lambda_retry"] << 16 | case["mask_threshold"] << 32
              | case["dither"] << 64 | slot << 73 | atten << 78 | energy << 81 | iteration << 114)
    expect = ([solver.ports_word(fresh)] + fresh["rows"]
              + [solver.ports_word(retry)] + retry["rows"])
    return entries, [config, taps], expect, fresh, retry


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    path.write_text("".join(f"{word & ((1 << bits) - 1):0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["event", "verilator"], default="event")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=12)
    parser.add_argument("--result-delay", type=int, choices=[1, 2], default=2)
    options = parser.parse_args()

    generator = random.Random(options.seed)
    cases = [json.loads(Path(name).read_text())
             for name in sorted(glob.glob(str(ROOT / "tests" / "cases" / "solver_*.json")))]
    cases += [random_case(generator, index) for index in range(options.random)]

    vectors = BUILD / "vectors"
    vectors.mkdir(parents=True, exist_ok=True)
    all_entries, all_config, all_expect = [], [], []
    for case in cases:
        entries, config, expect, fresh, retry = case_records(case, generator)
        all_entries += [(re & (1 << 36) - 1) | (im & (1 << 36) - 1) << 36 for re, im in entries]
        all_config += config
        all_expect += expect
        flags = "pivot" if fresh["pivot_fail"] else "saturated" if fresh["saturated"] else ""
        print(f"case {len(all_config) // 2 - 1}: masked {sum(fresh['masked'])} {flags}")
    write_hex(vectors / "entries.hex", all_entries, 72)
    write_hex(vectors / "config.hex", all_config, 192)
    write_hex(vectors / "expect.hex", all_expect, 192)

    plusargs = [f"+vectors={vectors}", f"+cases={len(cases)}", f"+result_delay={options.result_delay}"]
    if options.simulator == "event":
        filelist = BUILD / "files.f"
        filelist.write_text("".join(f"{source}\n" for source in SOURCES))
        command = [str(ROOT / "tools" / "simulate"), str(filelist), "tb_solver", str(options.seed)] + plusargs
        run = subprocess.run(command, capture_output=True, text=True, cwd=BUILD)
    else:
        build = BUILD / "verilator"
        compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "2",
                           "--top-module", "tb_solver", "--Mdir", str(build)] + [str(s) for s in SOURCES]
        compiled = subprocess.run(compile_command, capture_output=True, text=True, cwd=BUILD)
        if compiled.returncode != 0:
            print(compiled.stdout + compiled.stderr)
            return 1
        run = subprocess.run([str(build / "Vtb_solver"), f"+verilator+seed+{options.seed}"] + plusargs,
                             capture_output=True, text=True, cwd=BUILD)
    print(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    passed = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
