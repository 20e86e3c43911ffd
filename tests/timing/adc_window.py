#!/usr/bin/env python3
import re
import sys

CORNERS = ("slow", "fast")
PATHS = [(label, check) for label in ("input", "output") for check in ("setup", "hold")]


# A window below the floor may stand in the pending list as "adc_window", with its best figure
# ("best 0.258 ns"). A figure below that, or a row with nothing under it, fails.
def pending_best(path):
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0] == "adc_window":
            match = re.search(r"best (\d+\.\d+) ns", line)
            if not match:
                sys.exit(f"FAIL {path}: the adc_window row gives no best figure")
            return float(match.group(1))
    return None


def main():
    pending = None
    arguments = sys.argv[1:]
    if arguments[0] == "--pending":
        pending = pending_best(arguments[1])
        arguments = arguments[2:]
    floor = float(arguments[0])
    rows = {}
    for path in arguments[1:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            return 1
        for line in lines:
            corner, label, check, slack, port = line.split("\t")
            rows[corner, label, check] = (float(slack), port)

    failures = 0
    print(f"{'corner':7s} {'path':7s} {'check':6s} {'slack':>7s}  port")
    for corner in CORNERS:
        for label, check in PATHS:
            if (corner, label, check) not in rows:
                print(f"FAIL no {check} figure of the ADC {label}s at the {corner} corner")
                failures += 1
                continue
            slack, port = rows[corner, label, check]
            verdict = "" if slack >= floor else f"  FAIL below {floor:.3f} ns"
            failures += bool(verdict)
            print(f"{corner:7s} {label:7s} {check:6s} {slack:7.3f}  {port}{verdict}")
    window_early = min(rows.get((c, "input", "hold"), (0.0, ""))[0] for c in CORNERS)
    window_early = min(window_early, *(rows.get((c, "output", "setup"), (0.0, ""))[0] for c in CORNERS))
    window_late = min(rows.get((c, "input", "setup"), (0.0, ""))[0] for c in CORNERS)
    window_late = min(window_late, *(rows.get((c, "output", "hold"), (0.0, ""))[0] for c in CORNERS))
    print(f"ADC clock window: {window_early:.3f} ns early, {window_late:.3f} ns late")
    summary = f"{failures} of {len(CORNERS) * len(PATHS)} below {floor:.3f} ns"
    if failures and pending is not None and len(rows) == len(CORNERS) * len(PATHS) \
            and min(window_early, window_late) >= pending - 0.0005:
        print(f"OPEN adc window: {summary}, at or above the pending list's best figure of {pending:.3f} ns")
        return 0
    if not failures and pending is not None:
        print(f"FAIL adc window: nothing below {floor:.3f} ns, but the pending list still has its row")
        return 1
    print(f"{'FAIL' if failures else 'PASS'} adc window: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
