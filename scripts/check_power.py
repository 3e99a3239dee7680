#!/usr/bin/env python3
"""Standard-cell power of the testbench's idle run against its sustained workload, at the typical corner."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# each window names the bench run and the figures that bound it
WINDOWS = {
    "idle": ("idle", "idle_start_ns", "idle_end_ns"),
    "busy": ("workload", "busy_start_ns", "busy_end_ns"),
}


def fail(message):
    print(f"power ratio: FAIL ({message})")
    sys.exit(1)


def run(command, log, environment=None, cwd=None):
    # the simulator's generated makefile links whatever LIBS names
    environment = {key: value for key, value in (environment or os.environ).items() if key != "LIBS"}
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n")
        file.flush()
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment, cwd=cwd).returncode
    with open(log) as file:
        text = file.read()
    if status:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"{os.path.basename(command[0])} exited with {status}, see {log}")
    return text


def figure(text, name, log):
    match = re.search(rf"^FIGURE {name} ([0-9.]+)$", text, re.MULTILINE)
    if not match:
        fail(f"the bench printed no FIGURE {name}, see {log}")
    return float(match.group(1))


def rename_instances(netlist, renamed):
    """Copy the netlist with every instance name that starts with an underscore given a prefix.

    The simulator traces such names only with --trace-underscore, which stops its build of the
    bench, so the copy is simulated and the activity file gets the original names back.
    """
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    instance = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\?)(_\S*)(\s*\()")
    names = set()
    mapping = {}
    with open(netlist) as source:
        text = source.read()
    for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(", text, re.MULTILINE):
        names.add(match.group(1))
    lines = []
    for line in text.splitlines(keepends=True):
        match = instance.match(line)
        if match and match.group(2) not in keywords:
            name = match.group(5)
            new = "sim" + name
            if new in names:
                fail(f"cannot rename instance {name}, since {new} exists")
            mapping[new] = name
            line = line[:match.start(4)] + match.group(4) + new + line[match.end(5):]
        lines.append(line)
    with open(renamed, "w") as target:
        target.writelines(lines)
    return mapping


def fix_window(raw, fixed, start_ns, end_ns, mapping):
    """Give the activity file the window's own duration.

    The simulator counts toggles and the time at one from the start of the dump, but writes the
    time since zero as the duration and counts the time before the dump as time at zero.
    """
    window_ps = round((end_ns - start_ns) * 1000)
    clock_toggles = None
    stack = []
    values = re.compile(r"(\s*)\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(.*\(TC (\d+)\).*)$")
    skipping = None
    with open(raw) as source, open(fixed, "w") as target:
        for line in source:
            text = line.strip()
            match = values.match(line)
            # the window module's own variables form a second top, which the timer cannot read
            if skipping is not None:
                skipping += text.count("(") - text.count(")") if not match else 0
                if skipping == 0:
                    skipping = None
                continue
            if text.startswith("(INSTANCE ") and len(stack) == 1 and text.split()[1] != "rce_tb":
                skipping = 1
                continue
            if text.startswith("(DURATION"):
                line = f"(DURATION {window_ps})\n"
            elif text.startswith("(INSTANCE "):
                name = text.split()[1]
                stack.append(name)
                if name in mapping:
                    line = line.replace(name, mapping[name], 1)
            elif text in ("(SAIFILE", "(NET"):
                stack.append(None)
            elif text == ")":
                if not stack:
                    fail(f"unbalanced {raw}")
                stack.pop()
            elif match:
                indent, name, high, floating, unknown, rest, toggles = match.groups()
                low = window_ps - int(high) - int(floating) - int(unknown)
                if low < 0:
                    fail(f"{name} in {raw} is high for longer than the window")
                line = f"{indent}({name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}){rest}\n"
                if [scope for scope in stack if scope] == ["rce_tb", "dut"] and name == "clk":
                    clock_toggles = int(toggles)
            elif text.startswith("(") and text.endswith(")") and text.count("(") == text.count(")"):
                pass
            elif text and not text.startswith("//"):
                fail(f"cannot read '{text}' in {raw}")
            target.write(line)
    if stack:
        fail(f"{raw} ends inside a group")
    return clock_toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--harness", nargs="+", required=True, help="activity window module and trace settings")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--power-script", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.spef, arguments.power_script, *arguments.models, *arguments.bench,
                 *arguments.harness]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.work, exist_ok=True)
    root = os.getcwd()

    # build
    simulated = os.path.join(arguments.work, "netlist.v")
    mapping = rename_instances(arguments.netlist, simulated)
    objects = os.path.join(arguments.work, "obj")
    simulator = os.path.join(objects, "bench_gates")
    command = [arguments.verilator, "--binary", "--timing", "-fno-gate", "-j", str(arguments.threads), "--trace-saif",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", objects, "-o", "bench_gates",
               *arguments.harness, *arguments.bench, simulated, *arguments.models]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [simulated, *arguments.models, *arguments.bench, *arguments.harness]:
        with open(path, "rb") as file:
            digest.update(file.read())
    stamp = os.path.join(arguments.work, "build.sha256")
    if os.path.isfile(simulator) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"simulator build {simulator} is current, and is used again")
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        # -fno-gate: with tracing on and this netlist, the simulator stops with an internal error in
        # the bench's forked task unless its gate optimization is turned off
        run(command, os.path.join(arguments.work, "build.log"))
        with open(stamp, "w") as file:
            file.write(digest.hexdigest())
    common = [f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2", f"+seed={arguments.seed}",
              f"+period_ns={arguments.period_ns}"]

    power = {}
    for window, (test, first, last) in WINDOWS.items():
        # the whole run gives the window and must pass on the netlist
        log = os.path.join(arguments.work, f"{window}_run.log")
        text = run([simulator, f"+test={test}", *common], log, cwd=root)
        if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
            fail(f"the {test} run does not pass on the netlist, see {log}")
        start_ns = figure(text, first, log)
        end_ns = figure(text, last, log)
        if end_ns <= start_ns:
            fail(f"the {window} window {start_ns} to {end_ns} ns is empty")

        # the same run again, recording the window alone
        raw = os.path.join(arguments.work, f"{window}_raw.saif")
        if os.path.exists(raw):
            os.remove(raw)
        log = os.path.join(arguments.work, f"{window}_window.log")
        text = run([simulator, f"+test={test}", *common, f"+window_from_ns={start_ns}", f"+window_to_ns={end_ns}",
                    f"+activity={raw}"], log, cwd=root)
        if not re.search(r"^POWER WINDOW ", text, re.MULTILINE) or not os.path.isfile(raw):
            fail(f"the {window} window was not recorded, see {log}")
        activity = os.path.join(arguments.work, f"{window}.saif")
        clock_toggles = fix_window(raw, activity, start_ns, end_ns, mapping)
        expected = 2 * (end_ns - start_ns) / arguments.period_ns
        if clock_toggles is None or abs(clock_toggles - expected) > 2:
            fail(f"clk toggles {clock_toggles} times in the {window} window, not {expected:.0f}")

        # power at the typical corner
        report = os.path.join(arguments.work, f"{window}_power.json")
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, NETLIST=arguments.netlist, SPEF=arguments.spef, ACTIVITY=activity,
                           SCOPE="rce_tb/dut", REPORT=report)
        run([arguments.openroad, "-no_splash", "-exit", arguments.power_script],
            os.path.join(arguments.work, f"{window}_power.log"), environment)
        try:
            with open(report) as file:
                groups = json.load(file)
            with open(report + ".annotation") as file:
                annotation = file.read()
        except (OSError, ValueError) as error:
            fail(f"cannot read the power report: {error}")
        share = annotated_share(annotation, report)
        try:
            total = groups["Total"]["total"]
            macro = groups["Macro"]["total"]
            pad = groups["Pad"]["total"]
            leakage = groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"]
        except (KeyError, TypeError) as error:
            fail(f"{report} has no {error}")
        power[window] = {
            "start_ns": start_ns, "end_ns": end_ns, "cells_mw": 1e3 * (total - macro - pad),
            "leakage_mw": 1e3 * leakage, "macro_mw": 1e3 * macro, "annotated_pct": share,
        }

    print(f"{'window':6} {'test':8} {'from ns':>10} {'to ns':>10} {'cells mW':>10} {'leakage mW':>11} "
          f"{'macros mW':>10} {'annotated':>10}")
    for window, values in power.items():
        print(f"{window:6} {WINDOWS[window][0]:8} {values['start_ns']:10.3f} {values['end_ns']:10.3f} "
              f"{values['cells_mw']:10.3f} {values['leakage_mw']:11.4f} {values['macro_mw']:10.3f} "
              f"{values['annotated_pct']:9.1f}%")
    if power["busy"]["cells_mw"] <= 0:
        fail("the workload's standard-cell power is not positive")
    ratio = 100.0 * power["idle"]["cells_mw"] / power["busy"]["cells_mw"]
    print(f"standard-cell idle to full power {ratio:.2f} %, limit {arguments.limit_pct} %")
    if ratio > arguments.limit_pct:
        fail(f"{ratio:.2f} % is over {arguments.limit_pct} %")
    print("power ratio: PASS")


def annotated_share(text, report):
    """Share of the pins whose activity came from the simulation."""
    counts = {}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            fail(f"cannot read '{line.strip()}' in {report}.annotation")
    total = sum(counts.values())
    if "saif" not in counts or total == 0:
        fail(f"no pin takes its activity from the simulation, see {report}.annotation")
    # a power figure built mostly on default activities says nothing about the workload
    share = 100.0 * counts["saif"] / total
    if share < 95.0:
        fail(f"only {share:.1f} % of the pins take their activity from the simulation")
    return share


if __name__ == "__main__":
    main()
