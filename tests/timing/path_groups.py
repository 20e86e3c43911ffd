#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SYNCHRONOUS = ("clk_core", "clk_div2", "clk_div4")
CORNERS = ("slow", "fast")
INSERTION_LIMIT = 3.0
# ports that check_setup lists in func mode without a delay, each with the reason it needs none
PORTS_WITHOUT_DELAY = {
    "rst_n": "asynchronous reset, bounded by set_max_delay",
    "presetn": "asynchronous reset, bounded by set_max_delay",
    "scan_clk": "shift clock, held out of func by scan_mode",
    "tap_clk": "forwarded clk_div4, a generated clock on the port, not data",
}

# spare flops keep their clock pin on a tie cell until a metal-only change uses them
SPARE_CLOCK_PIN = re.compile(r"spare_[a-z]+_\d+_flop_\d+/CLK")
SPARE_REASON = "spare flops, clock pin tied low for a metal-only change"
DIFFERENCE_LIMIT = 0.6
SKEW_LIMIT = 0.6
EXCHANGES = (("clk_core", "clk_div2"), ("clk_core", "clk_div4"), ("clk_div2", "clk_div4"))


def words(line):
    return [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def read_corner(folder, corner):
    path = folder / f"{corner}.txt"
    if not path.exists() or not path.read_text().strip():
        return None
    result = {"group": {}, "multicycle": {}, "latency": {}, "exchange": {}, "skew": {}}
    for line in path.read_text().splitlines():
        kind, *rest = words(line)
        if kind == "group":
            launch, capture, setup, setup_ends, hold, hold_ends = rest
            result["group"][launch, capture] = (setup, int(setup_ends), hold, int(hold_ends))
        elif kind == "multicycle":
            number, delay, slack, launch, capture = rest
            result["multicycle"][int(number), delay] = (slack, launch, capture)
        elif kind == "latency":
            clock, low, mean, high, sinks, earliest, latest = rest
            result["latency"][clock] = (float(low), float(mean), float(high), int(sinks), earliest, latest)
        elif kind == "skew":
            clock, spread, sinks, macros, earliest, latest = rest
            result["skew"][clock] = (float(spread), int(sinks), int(macros), earliest, latest)
        elif kind == "exchange":
            first, second, worst, pairs, *ends = rest
            result["exchange"][first, second] = (float(worst), int(pairs), ends)
    return result


def statements(lines):
    """(first line number, text) of each SDC command, continuation lines joined."""
    number = 0
    while number < len(lines):
        start = number
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        yield start, text
        number += 1


# The reason is the comment in the multicycle's own paragraph. A bare label of a few words
# without a period names the group and does not count as a reason.
def multicycle_reasons(lines):
    reasons = {}
    for number, text in statements(lines):
        if not re.match(r"\s*set_multicycle_path\b", text):
            continue
        comments = []
        above = number - 1
        while above >= 0 and lines[above].strip():
            if lines[above].lstrip().startswith("#"):
                comments.insert(0, lines[above].lstrip("# ").strip())
            above -= 1
        sentences = [comment for comment in comments if "." in comment or len(comment.split()) > 5]
        reasons[number + 1] = (text.strip(), " ".join(sentences))
    return reasons


def exceptions_between_clocks(lines):
    found = []
    for number, text in statements(lines):
        # a false path naming two of them, or clock groups that part them
        if re.match(r"\s*set_false_path\b", text):
            named = {clock for clock in SYNCHRONOUS if re.search(rf"\b{clock}\b", text)}
            if len(named) > 1:
                found.append((number + 1, text.strip()))
        elif re.match(r"\s*set_clock_groups\b", text):
            groups = [{clock for clock in SYNCHRONOUS if re.search(rf"\b{clock}\b", part)}
                      for part in text.split("-group")[1:]]
            if sum(1 for group in groups if group) > 1:
                found.append((number + 1, text.strip()))
    return found


def read_flow_latency(path):
    latency, exchange = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0] in SYNCHRONOUS and fields[1] in CORNERS:
            latency[fields[0], fields[1]] = float(fields[4])
        elif len(fields) == 5 and fields[0] in SYNCHRONOUS and fields[2] in CORNERS:
            exchange[fields[0], fields[1], fields[2]] = float(fields[3])
    return latency, exchange


def slack_text(value):
    return value if value == "none" else f"{float(value):.3f}"


def main():
    folder, sdc_path, flow_latency_path, report_path, layout, parasitics = map(Path, sys.argv[1:7])
    failures = []
    out = []

    results = {corner: read_corner(folder, corner) for corner in CORNERS}
    for corner, result in results.items():
        if result is None:
            failures.append(f"no timing results for the {corner} corner, see {folder / (corner + '.log')}")
    if any(result is None for result in results.values()):
        print("\n".join(f"FAIL {failure}" for failure in failures))
        sys.exit(1)

    lines = Path(sdc_path).read_text().splitlines()
    spef_misses = set()
    for corner in CORNERS:
        log = (folder / f"{corner}.log").read_text()
        spef_misses |= set(re.findall(r"STA-16(?:48|50)\] .* (?:net|instance) (\S+?)(?::\w+)? not found", log))

    out.append("Path groups among the synchronous clocks")
    out.append("")
    out.append(f"layout       {layout}")
    out.append(f"parasitics   {parasitics}, extracted by the flow, capacitance scaled per corner")
    out.append(f"constraints  {sdc_path}, propagated clocks, one corner a session")
    out.append("")

    # path groups
    out.append(f"{'launch':9} {'capture':9} {'setup slow':>10} {'hold slow':>10} {'setup fast':>10} {'hold fast':>10} {'endpoints':>9}")
    for launch in SYNCHRONOUS:
        for capture in SYNCHRONOUS:
            row = [f"{launch:9} {capture:9}"]
            for corner in CORNERS:
                setup, setup_ends, hold, hold_ends = results[corner]["group"].get((launch, capture), ("none", 0, "none", 0))
                row.append(f"{slack_text(setup):>10} {slack_text(hold):>10}")
                for check, value in (("setup", setup), ("hold", hold)):
                    if value == "none":
                        failures.append(f"{launch} to {capture}: no {check} paths at the {corner} corner")
                    elif float(value) < 0:
                        failures.append(f"{launch} to {capture}: {check} slack {float(value):.3f} ns at the {corner} corner")
            row.append(f"{results['slow']['group'].get((launch, capture), ('', 0))[1]:>9}")
            out.append(" ".join(row))
    out.append("")

    # exceptions
    for number, text in exceptions_between_clocks(lines):
        failures.append(f"line {number} of {sdc_path} removes paths between synchronous clocks: {text}")
    reasons = multicycle_reasons(lines)
    out.append("Multicycle paths")
    out.append("")
    if not reasons:
        out.append("none")
    for number, (text, reason) in reasons.items():
        delay = "min" if "-hold" in text else "max"
        slow = results["slow"]["multicycle"].get((number, delay), ("none", "-", "-"))
        fast = results["fast"]["multicycle"].get((number, delay), ("none", "-", "-"))
        out.append(f"line {number}: {text}")
        out.append(f"  clocks {slow[1]} to {slow[2]}, worst {'setup' if delay == 'max' else 'hold'} slack "
                   f"{slack_text(slow[0])} ns slow, {slack_text(fast[0])} ns fast")
        out.append(f"  reason: {reason or 'none'}")
        if not reason:
            failures.append(f"line {number} of {sdc_path}: multicycle without a written reason")
        if slow[0] == "none":
            failures.append(f"line {number} of {sdc_path}: multicycle matches no timed path")
        elif slow[1] != slow[2]:
            failures.append(f"line {number} of {sdc_path}: multicycle between {slow[1]} and {slow[2]}")
    out.append("")

    # latency, measured here
    out.append(f"Clock latency at the register clock pins (ns, limit {INSERTION_LIMIT})")
    out.append("")
    out.append("Latency is taken midway between the early and late arrival. The column 'to core' is the")
    out.append("clock's mean less that of clk_core, and 'flow max' is the maximum in the flow's own report.")
    out.append("")
    out.append(f"{'clock':9} {'corner':6} {'min':>6} {'mean':>6} {'max':>6} {'spread':>6} {'sinks':>6} "
               f"{'to core':>7} {'flow max':>8}")
    flow_latency, flow_exchange = ({}, {})
    extremes = []
    if flow_latency_path.exists():
        flow_latency, flow_exchange = read_flow_latency(flow_latency_path)
    else:
        failures.append(f"the flow's latency report {flow_latency_path} is missing")
    for clock in SYNCHRONOUS:
        for corner in CORNERS:
            low, mean, high, sinks, earliest, latest = results[corner]["latency"][clock]
            core_mean = results[corner]["latency"]["clk_core"][1]
            flow = flow_latency.get((clock, corner))
            out.append(f"{clock:9} {corner:6} {low:6.3f} {mean:6.3f} {high:6.3f} {high - low:6.3f} {sinks:6d} "
                       f"{mean - core_mean:+7.3f} {flow if flow is not None else 'none':>8}")
            extremes.append(f"{clock:9} {corner:6} earliest {earliest}, latest {latest}")
            for source, value in (("measured", high), ("flow's report", flow)):
                if value is None:
                    failures.append(f"{clock}: no {corner} latency in the flow's report")
                elif value > INSERTION_LIMIT:
                    failures.append(f"{clock}: insertion delay {value:.3f} ns at the {corner} corner ({source})")
    out.append("")
    out.extend(extremes)
    out.append("")
    out.append(f"Skew within each domain, macro clock pins included (ns, limit {SKEW_LIMIT})")
    out.append("")
    out.append(f"{'clock':9} {'corner':6} {'skew':>6} {'sinks':>6} {'macros':>6}  earliest, latest")
    for clock in SYNCHRONOUS:
        for corner in CORNERS:
            skew = results[corner]["skew"].get(clock)
            if skew is None:
                failures.append(f"{clock}: no skew at the {corner} corner")
                continue
            spread, sinks, macros, earliest, latest = skew
            out.append(f"{clock:9} {corner:6} {spread:6.3f} {sinks:6d} {macros:6d}  {earliest}, {latest}")
            if spread > SKEW_LIMIT:
                failures.append(f"{clock}: skew {spread:.3f} ns at the {corner} corner")
    out.append("")
    out.append(f"Arrival difference at exchanging flops (ns, limit {DIFFERENCE_LIMIT})")
    out.append("")
    out.append(f"{'clocks':19} {'corner':6} {'worst':>6} {'pairs':>6} {'flow':>6}  worst pair")
    for first, second in EXCHANGES:
        for corner in CORNERS:
            worst, pairs, ends = results[corner]["exchange"][first, second]
            flow = flow_exchange.get((first, second, corner))
            out.append(f"{first + ' ' + second:19} {corner:6} {worst:6.3f} {pairs:6d} "
                       f"{flow if flow is not None else 'none':>6}  {' to '.join(ends)}")
            if pairs == 0:
                failures.append(f"{first} and {second}: no exchanging flops found at the {corner} corner")
            for source, value in (("measured", worst), ("flow's report", flow)):
                if value is None:
                    failures.append(f"{first} and {second}: no {corner} difference in the flow's report")
                elif value > DIFFERENCE_LIMIT:
                    failures.append(f"{first} and {second}: arrival difference {value:.3f} ns at the {corner} corner ({source})")
    out.append("")

    # unconstrained
    out.append("check_setup")
    out.append("")
    for corner in CORNERS:
        text = (folder / f"check_setup_{corner}.rpt").read_text().strip()
        lines = text.splitlines()
        out.append(f"{corner}: {'clean' if not text else ''}")
        unclocked = False
        spares = 0
        for line in lines:
            name = line.strip()
            if line.startswith("Warning:"):
                unclocked = "unclocked register/latch pins" in line
                out.append(f"  {line}")
            elif unclocked and SPARE_CLOCK_PIN.fullmatch(name):
                spares += 1
            elif name in PORTS_WITHOUT_DELAY and not unclocked:
                out.append(f"  {line}    ({PORTS_WITHOUT_DELAY[name]})")
            else:
                out.append(f"  {line}")
                failures.append(f"check_setup at the {corner} corner: {name}")
        if spares:
            out.append(f"  {spares} spare flop clock pins    ({SPARE_REASON})")
        if any(line.startswith("Warning:") and "set_" not in line and "unconstrained endpoint" not in line
               and "unclocked register/latch pins" not in line for line in lines):
            failures.append(f"check_setup at the {corner} corner reports another kind of finding")
    out.append("")
    if spef_misses:
        out.append(f"Parasitics not annotated (names the reader did not match): {', '.join(sorted(spef_misses))}")
        out.append("")

    out.extend(f"FAIL {failure}" for failure in dict.fromkeys(failures))
    out.append("FAIL" if failures else "PASS")
    report_path.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
