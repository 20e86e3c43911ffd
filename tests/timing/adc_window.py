#!/usr/bin/env python3
import sys

CORNERS = ("slow", "fast")
PATHS = [(label, check) for label in ("input", "output") for check in ("setup", "hold")]


def main():
    floor = float(sys.argv[1])
    rows = {}
    for path in sys.argv[2:]:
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
    print(f"{'FAIL' if failures else 'PASS'} adc window: {failures} of {len(CORNERS) * len(PATHS)} below {floor:.3f} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
