#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and compare it with the chain map."""

import argparse
import os
import random
import re
import subprocess
import sys

MARGIN = 256


def fail(message):
    print(f"scan shift: FAIL ({message})")
    sys.exit(1)


def run(command, log, **options):
    # the simulator's generated makefile links whatever LIBS names
    options.setdefault("env", {key: value for key, value in os.environ.items() if key != "LIBS"})
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, **options).returncode
    if status:
        with open(log) as file:
            tail = file.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{os.path.basename(command[0])} exited with {status}, see {log}")


def read_chains(path, count):
    chains = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"chain (\d+) length (\d+) inversions (\d+)$", line.strip())
            if match:
                chain, length, inversions = map(int, match.groups())
                chains[chain] = (length, inversions % 2)
            elif not line.startswith("  "):
                fail(f"cannot read '{line.strip()}' in {path}")
    if sorted(chains) != list(range(count)):
        fail(f"the chain map holds chains {sorted(chains)}, not 0 to {count - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain map from scan_chains.tcl")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chain-count", type=int, default=9)
    parser.add_argument("--balanced", type=int, default=8, help="chains 0 to N-1 within one flop of each other")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, arguments.bench, *arguments.models]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    chains = read_chains(arguments.chains, arguments.chain_count)
    balanced = [chains[chain][0] for chain in range(arguments.balanced)]
    if max(balanced) - min(balanced) > 1:
        fail(f"chains 0 to {arguments.balanced - 1} hold {min(balanced)} to {max(balanced)} flops, over one apart")
    os.makedirs(arguments.work, exist_ok=True)

    # build
    objects = os.path.join(arguments.work, "obj")
    run([arguments.verilator, "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
         "-Mdir", objects, "-o", "scan_shift", arguments.bench, arguments.netlist, *arguments.models],
        os.path.join(arguments.work, "build.log"))

    # pattern
    longest = max(length for length, _ in chains.values())
    cycles = longest + MARGIN
    generator = random.Random(arguments.seed)
    pattern = [[generator.getrandbits(1) for _ in range(arguments.chain_count)] for _ in range(cycles)]
    pattern_file = os.path.join(arguments.work, "pattern.txt")
    result_file = os.path.join(arguments.work, "result.txt")
    with open(pattern_file, "w") as file:
        for bits in pattern:
            file.write("".join(str(bits[chain]) for chain in reversed(range(arguments.chain_count))) + "\n")
    if os.path.exists(result_file):
        os.remove(result_file)

    # shift
    run([os.path.join(objects, "scan_shift"), f"+pattern={pattern_file}", f"+result={result_file}",
         f"+cycles={cycles}", f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
        os.path.join(arguments.work, "shift.log"))
    with open(result_file) as file:
        lines = [line.strip() for line in file if line.strip()]
    if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{arguments.chain_count}}}", line) for line in lines):
        fail(f"{result_file} holds {len(lines)} readable lines of {cycles}")
    result = [[int(line[arguments.chain_count - 1 - chain]) for chain in range(arguments.chain_count)] for line in lines]

    # compare
    # the bit applied before edge k is at scan_out after edge k + length - 1, which the bench
    # samples in line k + length - 1
    failures = 0
    print(f"{cycles} shift cycles, seed {arguments.seed}")
    print("chain  length  inverting  measured  compared  mismatches  result")
    for chain in range(arguments.chain_count):
        length, inverting = chains[chain]
        incoming = [bits[chain] for bits in pattern]
        outgoing = [bits[chain] for bits in result]
        compared = range(length - 1, cycles)
        mismatches = sum(outgoing[cycle] != incoming[cycle - length + 1] ^ inverting for cycle in compared)
        measured = "none"
        for lag in range(cycles - MARGIN // 2):
            for polarity in (0, 1):
                if all(outgoing[cycle] == incoming[cycle - lag] ^ polarity for cycle in range(lag, cycles)):
                    measured = f"{lag + 1}{'i' if polarity else ''}"
                    break
            if measured != "none":
                break
        ok = length > 0 and mismatches == 0 and measured == f"{length}{'i' if inverting else ''}"
        failures += not ok
        print(f"{chain:5d}  {length:6d}  {'yes' if inverting else 'no':>9}  {measured:>8}  {len(compared):8d}  "
              f"{mismatches:10d}  {'pass' if ok else 'FAIL'}")

    if failures:
        fail(f"{failures} of {arguments.chain_count} chains")
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
