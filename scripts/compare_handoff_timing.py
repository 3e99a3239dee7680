#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(worst|port) (setup|hold) (-?\d+\.\d{6})$")
STANDALONE = re.compile(r"^\s*(source|proc|package)\s|/opt/|at_mean_arrival|mean_clock_arrival", re.M)


def read_result(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[(match[1], match[2])] = float(match[3])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--exact-ns", type=float, required=True)
    parser.add_argument("--port-ps", type=float, required=True)
    args = parser.parse_args()

    failures = []
    for sdc in args.sdc:
        found = STANDALONE.search(sdc.read_text())
        if found:
            failures.append(f"{sdc} does not stand alone: '{found[0].strip()}'")

    figures = json.loads(args.report.read_text())["figures"]
    port_ns = args.port_ps / 1000
    print(f"{'mode':6} {'corner':6} {'check':5} {'sign-off':>10} {'hand-off':>10} {'difference':>10} {'port path':>10} {'allowed':>8}")
    for mode in args.modes:
        for corner in args.corners:
            path = args.results / f"timing_{mode}_{corner}.txt"
            try:
                result = read_result(path)
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures or not isinstance(figures[key], (int, float)):
                    failures.append(f"the sign-off report has no figure {key}")
                    continue
                if ("worst", check) not in result or ("port", check) not in result:
                    failures.append(f"{path} lacks the {check} figures")
                    continue
                signoff = figures[key]
                worst = result[("worst", check)]
                port = result[("port", check)]
                # a port path near the worst may move by the reference register's offset
                allowed = port_ns if port - worst <= port_ns else args.exact_ns
                difference = worst - signoff
                status = "" if abs(difference) <= allowed + 1e-9 else "  FAIL"
                print(f"{mode:6} {corner:6} {check:5} {signoff:10.6f} {worst:10.6f} {difference:10.6f} {port:10.6f} {allowed:8.6f}{status}")
                if status:
                    failures.append(f"{key}: sign-off {signoff:.6f} ns, hand-off {worst:.6f} ns")

    for failure in failures:
        print(f"FAIL {failure}")
    print("hand-off timing: " + ("failed" if failures else "equal to sign-off"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
