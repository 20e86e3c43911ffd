#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

from path_groups import (CORNERS, DIFFERENCE_LIMIT, EXCHANGES, INSERTION_LIMIT, PORTS_WITHOUT_DELAY, SPARE_CLOCK_PIN,
                         SPARE_REASON, SYNCHRONOUS, exceptions_between_clocks, multicycle_reasons, read_corner, read_flow_latency, words)

GENERATOR = "tests/timing/exit_reports.py"
# the kinds of finding that check_setup may list, each only for a port with a written reason
FINDINGS = (("missing set_input_delay", "no input delay"), ("missing set_output_delay", "no output delay"),
            ("unconstrained endpoint", "unconstrained endpoint"), ("unclocked register/latch pins", "unclocked pin"))


def run_commit(runs_table, run):
    lines = runs_table.read_text().splitlines()
    for index, line in enumerate(lines):
        if re.fullmatch(rf"\s*\* - {re.escape(run)}", line) and index + 1 < len(lines):
            commit = re.fullmatch(r"\s*- ([0-9a-f]{7,40})", lines[index + 1])
            if commit:
                return commit.group(1)
    return None


def list_table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    return out


def figure(value, digits=3):
    return "none" if value is None else f"{value:.{digits}f}"


def paragraph(line):
    return len(line) > 100 and not line.startswith(" ")


def verdict(ok):
    return "pass" if ok else "FAIL"


def read_taps(folder, corner):
    tap, bus = None, None
    path = folder / f"{corner}.txt"
    for line in path.read_text().splitlines() if path.exists() else []:
        kind, *rest = words(line)
        if kind == "tap":
            _, time, worst, registers, register = (rest + [""])[:5]
            tap = (float(time), float(worst), int(registers), register)
        elif kind == "tapbus":
            bus = tuple(None if value == "none" else float(value) for value in rest)
    return tap, bus


def latency_report(results, taps, flow_latency, flow_exchange, origin, failures):
    out = ["Exit criterion 1: clock latency", "===============================", "", origin, ""]
    out.append("Latency is the clock arrival at the register clock pins, midway between the early and the "
               "late arrival, so that the 5% derate drops out. Insertion delay is the largest latency of a "
               "clock, and tap_clk, which clocks no register in the block, is taken at its port. The "
               f"limits are {INSERTION_LIMIT} ns of insertion delay and {DIFFERENCE_LIMIT} ns of arrival "
               "difference at registers that exchange data.")
    out.append("")

    # insertion delay
    out.extend(["Insertion delay", "---------------", ""])
    rows = []
    for clock in SYNCHRONOUS + ("tap_clk",):
        for corner in CORNERS:
            core_mean = results[corner]["latency"]["clk_core"][1]
            if clock == "tap_clk":
                tap = taps[corner][0]
                if tap is None:
                    failures.append(f"no tap_clk latency at the {corner} corner")
                    continue
                low = mean = high = tap[0]
                sinks, flow = "port", None
            else:
                low, mean, high, sinks, _, _ = results[corner]["latency"][clock]
                flow = flow_latency.get((clock, corner))
                if flow is None:
                    failures.append(f"{clock}: no {corner} latency in the flow's report")
            worst = max(value for value in (high, flow) if value is not None)
            ok = worst <= INSERTION_LIMIT
            if not ok:
                failures.append(f"{clock}: insertion delay {worst:.3f} ns at the {corner} corner")
            rows.append([clock, corner, figure(low), figure(mean), figure(high), figure(flow),
                         f"{mean - core_mean:+.3f}", str(sinks), verdict(ok)])
    out.extend(list_table(["Clock", "Corner", "Least (ns)", "Mean (ns)", "Insertion delay (ns)",
                           "Flow's figure (ns)", "Mean against clk_core (ns)", "Sinks", "Result"], rows))

    # arrival difference
    out.extend(["Arrival difference at exchanging registers", "------------------------------------------", ""])
    out.append("For each pair of clocks, every register pair on a path between them in either direction is "
               "compared. For tap_clk the pair is its port and each clk_div4 register that launches tap_word "
               "or tap_load.")
    out.append("")
    rows = []
    for first, second in EXCHANGES:
        for corner in CORNERS:
            worst, pairs, ends = results[corner]["exchange"][first, second]
            flow = flow_exchange.get((first, second, corner))
            if flow is None:
                failures.append(f"{first} and {second}: no {corner} difference in the flow's report")
            ok = pairs > 0 and max(worst, flow or 0.0) <= DIFFERENCE_LIMIT
            if not ok:
                failures.append(f"{first} and {second}: arrival difference {worst:.3f} ns ({pairs} pairs) "
                                f"at the {corner} corner")
            rows.append([f"{first}, {second}", corner, figure(worst), figure(flow), str(pairs),
                         " to ".join(f"``{end}``" for end in ends), verdict(ok)])
    for corner in CORNERS:
        tap = taps[corner][0]
        if tap is None:
            continue
        _, worst, registers, register = tap
        ok = registers > 0 and worst <= DIFFERENCE_LIMIT
        if not ok:
            failures.append(f"tap_clk: arrival difference {worst:.3f} ns ({registers} registers) at the {corner} corner")
        rows.append(["tap_clk, clk_div4", corner, figure(worst), "none", str(registers),
                     f"``tap_clk`` to ``{register}``", verdict(ok)])
    out.extend(list_table(["Clocks", "Corner", "Worst (ns)", "Flow's figure (ns)", "Pairs", "Worst pair",
                           "Result"], rows))

    # tap bus
    out.extend(["Tap bus", "-------", ""])
    out.append("The tap bus is timed against tap_clk at the east pins with the output delay of the "
               "constraints, so this slack covers the skew between tap_clk and the tap registers.")
    out.append("")
    rows = []
    for corner in CORNERS:
        bus = taps[corner][1]
        if bus is None or None in bus:
            failures.append(f"no tap bus slack at the {corner} corner")
            continue
        ok = min(bus) >= 0
        if not ok:
            failures.append(f"tap bus slack {min(bus):.3f} ns at the {corner} corner")
        rows.append([corner, figure(bus[0]), figure(bus[1]), verdict(ok)])
    out.extend(list_table(["Corner", "Setup slack (ns)", "Hold slack (ns)", "Result"], rows))
    return out


def group_report(results, folder, sdc_path, origin, failures):
    out = ["Exit criterion 2: path groups", "=============================", "", origin, ""]
    out.append("Every path group between clk_core, clk_div2 and clk_div4 is listed in both directions with "
               "its worst slack at each corner. Endpoints counts the timed endpoints of the group at the slow "
               "corner.")
    out.append("")

    # path groups
    out.extend(["Slack", "-----", ""])
    rows = []
    for launch in SYNCHRONOUS:
        for capture in SYNCHRONOUS:
            row = [launch, capture]
            ok = True
            for corner in CORNERS:
                setup, _, hold, _ = results[corner]["group"].get((launch, capture), ("none", 0, "none", 0))
                for check, value in (("setup", setup), ("hold", hold)):
                    if value == "none":
                        ok = False
                        failures.append(f"{launch} to {capture}: no {check} paths at the {corner} corner")
                    elif float(value) < 0:
                        ok = False
                        failures.append(f"{launch} to {capture}: {check} slack {float(value):.3f} ns at the {corner} corner")
                    row.append(value if value == "none" else f"{float(value):.3f}")
            row.append(f"{results['slow']['group'].get((launch, capture), ('', 0))[1]:,}")
            row.append(verdict(ok))
            rows.append(row)
    out.extend(list_table(["Launch", "Capture", "Setup slow (ns)", "Hold slow (ns)", "Setup fast (ns)",
                           "Hold fast (ns)", "Endpoints", "Result"], rows))

    # unconstrained
    lines = sdc_path.read_text().splitlines()
    out.extend(["Unconstrained paths", "-------------------", ""])
    removed = exceptions_between_clocks(lines)
    for number, text in removed:
        failures.append(f"line {number} of {sdc_path} removes paths between synchronous clocks: {text}")
    out.append("No false path or clock group of the constraints parts two of the three clocks."
               if not removed else f"{len(removed)} false paths or clock groups part the synchronous clocks.")
    out.append("")
    rows = []
    for corner in CORNERS:
        report = folder / f"check_setup_{corner}.rpt"
        if not report.exists():
            failures.append(f"no check_setup report at the {corner} corner")
            continue
        finding = None
        spares = 0
        for line in report.read_text().splitlines():
            name = line.strip()
            if line.startswith("Warning:"):
                finding = next((label for key, label in FINDINGS if key in line), None)
                if finding is None:
                    failures.append(f"check_setup at the {corner} corner: {name}")
                continue
            if not name:
                continue
            if finding == "unclocked pin":
                if SPARE_CLOCK_PIN.fullmatch(name):
                    spares += 1
                else:
                    failures.append(f"check_setup at the {corner} corner: {name}")
                    rows.append([corner, finding, f"``{name}``", "none", verdict(False)])
                continue
            reason = PORTS_WITHOUT_DELAY.get(name)
            if reason is None or finding is None:
                failures.append(f"check_setup at the {corner} corner: {name}")
            rows.append([corner, finding or "other", f"``{name}``", reason or "none",
                         verdict(reason is not None and finding is not None)])
        if spares:
            rows.append([corner, "unclocked pin", f"{spares} spare flop clock pins", SPARE_REASON, verdict(True)])
    listed = all(row[-1] == "pass" for row in rows)
    out.append("The timing check lists only the ports and pins below, each for the reason given." if listed else
               "The timing check lists these ports and endpoints.")
    out.append("")
    out.extend(list_table(["Corner", "Finding", "Port", "Reason", "Result"], rows))

    # multicycles
    out.extend(["Multicycle paths", "----------------", ""])
    reasons = multicycle_reasons(lines)
    if not reasons:
        out.append("The constraints hold no multicycle path.")
        out.append("")
    rows = []
    for number, (text, reason) in reasons.items():
        delay = "min" if "-hold" in text else "max"
        slow = results["slow"]["multicycle"].get((number, delay), ("none", "-", "-"))
        fast = results["fast"]["multicycle"].get((number, delay), ("none", "-", "-"))
        ok = bool(reason) and slow[0] != "none" and slow[1] == slow[2]
        if not reason:
            failures.append(f"line {number} of {sdc_path}: multicycle without a written reason")
        if slow[0] == "none":
            failures.append(f"line {number} of {sdc_path}: multicycle matches no timed path")
        check = re.search(r"-(setup|hold)\s+(\d+)", text)
        rows.append([str(number), f"{check.group(1)} {check.group(2)}" if check else text, f"{slow[1]}, {slow[2]}",
                     slow[0] if slow[0] == "none" else f"{float(slow[0]):.3f}",
                     fast[0] if fast[0] == "none" else f"{float(fast[0]):.3f}", reason or "none", verdict(ok)])
    if rows:
        out.append(f"Each multicycle of ``{sdc_path}`` is timed again with its own selection, and its reason is "
                   "the comment above it.")
        out.append("")
        out.extend(list_table(["Line", "Cycles", "Clocks", "Slack slow (ns)", "Slack fast (ns)", "Reason",
                               "Result"], rows))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("sdc", type=Path)
    parser.add_argument("flow_latency", type=Path)
    parser.add_argument("run")
    parser.add_argument("out", type=Path)
    parser.add_argument("--runs", type=Path, default=Path("runs/runs.rst"))
    arguments = parser.parse_args()
    failures = []

    if not re.fullmatch(r"\d{3}", arguments.run):
        sys.exit(f"FAIL the run number must have three digits, not '{arguments.run}'")
    commit = run_commit(arguments.runs, arguments.run)
    if commit is None:
        sys.exit(f"FAIL run {arguments.run} has no commit in {arguments.runs}")
    checkout = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True,
                              text=True, check=True).stdout.strip()
    origin = (f"Generated by ``{GENERATOR}`` at commit {checkout} from the layout of run {arguments.run}, "
              f"which was built from commit {commit}.")

    results = {corner: read_corner(arguments.folder, corner) for corner in CORNERS}
    missing = [corner for corner, result in results.items() if result is None]
    if missing:
        sys.exit(f"FAIL no timing results for the {' and '.join(missing)} corner in {arguments.folder}")
    taps = {corner: read_taps(arguments.folder, corner) for corner in CORNERS}
    if not arguments.flow_latency.exists():
        sys.exit(f"FAIL the flow's latency report {arguments.flow_latency} is missing")
    flow_latency, flow_exchange = read_flow_latency(arguments.flow_latency)

    latency_failures, group_failures = [], []
    latency = latency_report(results, taps, flow_latency, flow_exchange, origin, latency_failures)
    groups = group_report(results, arguments.folder, arguments.sdc, origin, group_failures)
    for lines, found, name in ((latency, latency_failures, "exit_clock_latency.rst"),
                               (groups, group_failures, "exit_path_groups.rst")):
        lines.extend(["Result", "------", ""])
        lines.append("Every row is within its limit." if not found else
                     f"{len(found)} rows miss their limit or could not be measured:")
        if found:
            lines.append("")
            lines.extend(f"- {failure}" for failure in dict.fromkeys(found))
        text = "\n".join(textwrap.fill(line, 100, break_on_hyphens=False,
                                        subsequent_indent="  " if line.startswith("- ") else "")
                          if paragraph(line) else line for line in lines)
        (arguments.out / name).write_text(text.rstrip("\n") + "\n")
        failures.extend(found)

    for failure in dict.fromkeys(failures):
        print(f"FAIL {failure}")
    print("FAIL" if failures else f"PASS run {arguments.run}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
