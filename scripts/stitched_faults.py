#!/usr/bin/env python3
"""Single stuck-at faults on the spare flops that an ECO stitched into the scan chains, and on the
new gates before their D inputs, simulated by chain flush and by load-capture-unload patterns."""

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan  # noqa: E402

CHAIN_COUNT = 9
GOOD_SEEDS = 3
OUTPUTS = ([f"scan_out[{bit}]" for bit in range(8, -1, -1)]
           + ["s_orig_tready", "s_recon_tready", "m_color_tvalid", "m_color_tlast"]
           + [f"m_color_tdata[{bit}]" for bit in range(31, -1, -1)]
           + [f"apb_prdata[{bit}]" for bit in range(31, -1, -1)]
           + ["apb_pready", "apb_pslverr"])

# registers of the flags' next-state equations other than the flags, by instance
REGISTERS = {
    "rst": "rst_edge$_DFF_P_",
    "overlength": "u_sequencer.overlength_q$_DFF_P_",
    "orig_overlength": "u_orig_loader.overlength_q$_DFF_P_",
}

# clear is act & req_write & (req_addr == COMMAND) & req_wdata[0], with act = req_sync & ~ack &
# armed & ~rst & ~apb_rst; the request registers are set up for a clear in every pattern, and
# req_wdata[0] alone decides it
CLEAR_SETUP = {
    "u_core_regs.u_req_sync.stage2$_DFF_P_": 1,
    "u_core_regs.ack$_DFF_P_": 0,
    "u_core_regs.armed$_DFF_P_": 1,
    "u_apb_rst_sync.stage2$_DFF_P_": 0,
    "u_apb.req_write$_DFF_P_": 1,
    "u_apb.req_addr[0]$_DFF_P_": 0,
    "u_apb.req_addr[1]$_DFF_P_": 1,
    "u_apb.req_addr[2]$_DFF_P_": 0,
    "u_apb.req_addr[3]$_DFF_P_": 0,
}
CLEAR_BIT = "u_apb.req_wdata[0]$_DFF_P_"

# capture patterns, written from the next-state equations of the flags:
#   orig_taken' = orig_overlength
#   orig_over'  = ~rst & ((overlength &  orig_taken) | (orig_over  & ~clear))
#   recon_over' = ~rst & ((overlength & ~orig_taken) | (recon_over & ~clear))
# The scan inputs of the flops are ~overlength, ~orig_taken and ~rst, so SE stuck at 1 shows
# where the next state differs from them.
PATTERNS = {
    # orig_over set, recon_over held at 0 by orig_taken, orig_taken 1 against a scan input of 0
    "orig_set": dict(rst=0, clear=0, overlength=1, orig_overlength=1, orig_taken=1, orig_over=0, recon_over=0),
    # recon_over set, orig_over 0 against a scan input of 1, orig_taken 0
    "recon_set": dict(rst=0, clear=0, overlength=1, orig_overlength=0, orig_taken=0, orig_over=0, recon_over=0),
    # both flags kept at 1 without a pulse, recon_over against a scan input of 0, orig_taken 0
    # against a scan input of 1
    "keep": dict(rst=0, clear=0, overlength=0, orig_overlength=0, orig_taken=1, orig_over=1, recon_over=1),
    # both flags cleared, each against a scan input of 1
    "clear": dict(rst=0, clear=1, overlength=0, orig_overlength=1, orig_taken=0, orig_over=1, recon_over=1),
    # the reset beats a pulse and both kept flags
    "reset": dict(rst=1, clear=0, overlength=1, orig_overlength=1, orig_taken=1, orig_over=1, recon_over=1),
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"stitched faults: FAIL ({message})")
    sys.exit(1)


# failures inside the borrowed helpers report under this check's name
check_scan.fail = fail


def next_state(values):
    rst, clear, overlength = values["rst"], values["clear"], values["overlength"]
    return {
        "orig_taken": values["orig_overlength"],
        "orig_over": int(not rst and ((overlength and values["orig_taken"])
                                      or (values["orig_over"] and not clear))),
        "recon_over": int(not rst and ((overlength and not values["orig_taken"])
                                       or (values["recon_over"] and not clear))),
    }


def read_models(paths):
    ports = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            found = re.findall(r"^\s*(input|output)\s+(\w+)\s*;", body, re.MULTILINE)
            if found:
                ports[name] = {pin: direction for direction, pin in found}
    return ports


def read_netlist(path, ports):
    with open(path) as file:
        text = file.read()
    header = re.search(r"^module (\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        fail(f"no module header in {path}")
    cells = {}
    for match in INSTANCE.finditer(text, header.end()):
        kind, name, connections = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (kind, dict(PIN.findall(connections)), match.start(), match.end())
    driver = {}
    for name, (kind, pins, _, _) in cells.items():
        for pin, net in pins.items():
            if ports.get(kind, {}).get(pin) == "output":
                driver[net] = (name, pin)
    return text, header, cells, driver


def trace_back(net, cells, driver):
    """Source of a net through buffers and inverters, as scan_chains.tcl traces it."""
    inversions = 0
    while net in driver:
        name, pin = driver[net]
        kind, pins = cells[name][:2]
        if kind.startswith("SDF"):
            return "flop", name, inversions + (pin == "QN")
        if re.match(r"(INV|CKINV)", kind):
            inversions += 1
        elif not re.match(r"(BUF|HB)", kind):
            return "cell", name, inversions
        net = pins["A"]
    return "port", net, inversions


def chain_parities(chains, order, cells, driver):
    """Per chain, the inversion from scan_in to each member's value, and from the tail to scan_out.

    A member holds the value that its D or SI had at the last edge and shows it inverted on QN."""
    parities = {}
    for chain, members in order.items():
        parity = []
        source = f"scan_in[{chain}]"
        for name in members:
            if name not in cells:
                fail(f"chain member {name} is not in the netlist")
            kind, traced, inversions = trace_back(cells[name][1]["SI"], cells, driver)
            if traced != source:
                fail(f"SI of {name} traces to {kind} {traced}, the chain map has {source}")
            parity.append((parity[-1] if parity else 0) ^ inversions % 2)
            source = name
        kind, traced, inversions = trace_back(f"scan_out[{chain}]", cells, driver)
        if traced != members[-1]:
            fail(f"scan_out[{chain}] traces to {kind} {traced}, the chain map ends at {members[-1]}")
        tail = inversions % 2
        if parity[-1] ^ tail != chains[chain][1]:
            fail(f"chain {chain}: the member inversions do not add up to the chain map's")
        parities[chain] = (parity, tail)
    return parities


def read_order(path):
    order = {}
    chain = None
    with open(path) as file:
        for line in file:
            match = re.match(r"chain (\d+) ", line)
            if match:
                chain = int(match.group(1))
                order[chain] = []
            elif line.strip():
                # the map escapes brackets in names as the layout database does
                order[chain].append(line.strip().replace("\\", ""))
    return order


def read_list(path):
    with open(path) as file:
        return [line.split() for line in file if line.strip() and not line.lstrip().startswith("#")]


def fault_sites(flops, spares, cells, driver, ports):
    """Every pin of the stitched flops, then the outputs of the taken spares in each D input's cone."""
    sites = []
    for flop in flops:
        kind, pins = cells[flop][:2]
        for pin in sorted(ports[kind]):
            if pin not in pins:
                fail(f"pin {pin} of {flop} is unconnected")
            sites.append((flop, pin, "flop"))
    for flop in flops:
        queue = [cells[flop][1]["D"]]
        first = True
        while queue:
            net = queue.pop(0)
            source = driver.get(net)
            if source and source[0] in spares and not cells[source[0]][0].startswith("SDF"):
                name, pin = source
                if (name, pin) not in [(site[0], site[1]) for site in sites]:
                    sites.append((name, pin, "D driver" if first else "D cone"))
                    kind, pins = cells[name][:2]
                    queue += [pins[input_pin] for input_pin in sorted(pins) if ports[kind].get(input_pin) == "input"]
            first = False
    return sites


def instrument(text, header, cells, sites, ports, path):
    """Netlist copy in which stuck_site selects one site and holds its pin at stuck_value."""
    declarations = []
    rewired = {}
    for index, (cell, pin, _) in enumerate(sites, start=1):
        kind, pins = cells[cell][:2]
        net = pins[pin] + (" " if pins[pin].startswith("\\") else "")
        wire = f"stuck_{index}"
        declarations.append(f" wire {wire};")
        if ports[kind][pin] == "output":
            declarations.append(f" assign {net} = stuck_site == 16'd{index} ? stuck_value : {wire};")
        else:
            declarations.append(f" assign {wire} = stuck_site == 16'd{index} ? stuck_value : {net};")
        rewired.setdefault(cell, []).append((pin, wire))

    body = []
    position = header.end()
    for cell in sorted(rewired, key=lambda name: cells[name][2]):
        start, end = cells[cell][2:]
        instance = text[start:end]
        for pin, wire in rewired[cell]:
            instance, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({wire})", instance)
            if count != 1:
                fail(f"cannot rewire pin {pin} of {cell}")
        body += [text[position:start], instance]
        position = end
    body.append(text[position:])
    body = "".join(body)
    ending = body.rindex("endmodule")
    module = (f"module {header.group(1)} (stuck_site,\n    stuck_value,\n    {header.group(2).strip()});\n"
              " input [15:0] stuck_site;\n input stuck_value;")
    text = text[:header.start()] + module + body[:ending] + "\n".join(declarations) + "\n" + body[ending:]
    # an unchanged copy keeps its date, so the simulator skips a build of identical sources
    if os.path.isfile(path):
        with open(path) as file:
            if file.read() == text:
                return
    with open(path, "w") as file:
        file.write(text)


def vector(scan_en, clock, pclock, bits):
    return f"{scan_en}{clock}{pclock}" + "".join(str(bits[chain]) for chain in reversed(range(CHAIN_COUNT)))


def flush_vectors(lengths, generator):
    cycles = max(lengths.values()) + check_scan.MARGIN
    shifted = [[generator.getrandbits(1) for _ in range(CHAIN_COUNT)] for _ in range(cycles)]
    return [vector(1, 1, 1, bits) for bits in shifted], shifted


def capture_vectors(values, order, parities, generator):
    """Load so that member p of a chain of length L holds its value after N shifts, capture once on
    clk, then unload; the bit shifted in at cycle k lands on member N - k."""
    cycles = max(len(members) for members in order.values())
    load = [[generator.getrandbits(1) for _ in range(CHAIN_COUNT)] for _ in range(cycles)]
    for chain, members in order.items():
        parity = parities[chain][0]
        for position, name in enumerate(members, start=1):
            if name in values:
                load[cycles - position][chain] = values[name] ^ parity[position - 1]
    unload = [[generator.getrandbits(1) for _ in range(CHAIN_COUNT)] for _ in range(cycles)]
    lines = [vector(1, 1, 1, bits) for bits in load]
    lines.append(vector(0, 1, 0, [0] * CHAIN_COUNT))
    lines += [vector(1, 1, 1, bits) for bits in unload]
    return lines


def register_values(pattern, flags):
    values = {REGISTERS[name]: pattern[name] for name in REGISTERS}
    values.update({flop: pattern[flag] for flag, flop in flags.items()})
    values.update(CLEAR_SETUP)
    values[CLEAR_BIT] = pattern["clear"]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain map from scan_chains.tcl")
    parser.add_argument("--spares", required=True, help="spare cells that the ECO took")
    parser.add_argument("--registers", required=True, help="spare flops and the registers that they hold")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", nargs="+", default=["flush", *PATTERNS], help="flush and capture patterns to apply")
    parser.add_argument("--faults", nargs="+", default=["*"], help="cell/pin globs of the faults to list")
    parser.add_argument("--report", help="fault table, WORK/faults.txt unless given")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, arguments.spares, arguments.registers, arguments.bench,
                 *arguments.models]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    unknown = [name for name in arguments.patterns if name != "flush" and name not in PATTERNS]
    if unknown:
        fail(f"no pattern named {', '.join(unknown)}")
    os.makedirs(arguments.work, exist_ok=True)

    # netlist, chains and registers
    ports = read_models(arguments.models)
    text, header, cells, driver = read_netlist(arguments.netlist, ports)
    chains = check_scan.read_chains(arguments.chains, CHAIN_COUNT)
    order = read_order(arguments.chains)
    lengths = {chain: len(members) for chain, members in order.items()}
    if any(lengths[chain] != chains[chain][0] for chain in chains):
        fail(f"the member lists of {arguments.chains} disagree with their lengths")
    parities = chain_parities(chains, order, cells, driver)
    spares = {row[0] for row in read_list(arguments.spares)}
    flags = {}
    for row in read_list(arguments.registers):
        match = re.fullmatch(r"u_core_regs\.(\w+)\$\w+", row[1]) if len(row) == 2 else None
        if not match or row[0] not in spares:
            fail(f"cannot read '{' '.join(row)}' in {arguments.registers}")
        flags[match.group(1)] = row[0]
    if sorted(flags) != ["orig_over", "orig_taken", "recon_over"]:
        fail(f"{arguments.registers} names {', '.join(sorted(flags))}, not the three flags")
    position = {name: (chain, index) for chain, members in order.items() for index, name in enumerate(members, 1)}
    for name in [*REGISTERS.values(), *flags.values(), *CLEAR_SETUP, CLEAR_BIT]:
        if name not in position:
            fail(f"register {name} is on no chain")

    # faults
    sites = fault_sites(list(flags.values()), spares, cells, driver, ports)
    listed = [(index, site, value) for index, site in enumerate(sites, start=1) for value in (0, 1)
              if any(fnmatch.fnmatchcase(f"{site[0]}/{site[1]}", glob) for glob in arguments.faults)]
    if not listed:
        fail(f"no fault site matches {' '.join(arguments.faults)}")
    netlist = os.path.join(arguments.work, "rce_stuck.v")
    instrument(text, header, cells, sites, ports, netlist)
    print(f"{len(sites)} fault sites, {len(listed)} faults listed, patterns {' '.join(arguments.patterns)}")

    # build
    objects = os.path.join(arguments.work, "obj")
    check_scan.run([arguments.verilator, "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module",
                    "stitched_faults_tb", "-Mdir", objects, "-o", "stitched_faults", arguments.bench, netlist,
                    *arguments.models], os.path.join(arguments.work, "build.log"))

    # vectors
    vectors = {}
    flush_in = None
    for name in arguments.patterns:
        # each pattern draws its own fill, so it is the same whichever patterns run with it
        generator = random.Random(f"{arguments.seed} {name}")
        if name == "flush":
            vectors[name], flush_in = flush_vectors(lengths, generator)
        else:
            vectors[name] = capture_vectors(register_values(PATTERNS[name], flags), order, parities, generator)
        with open(os.path.join(arguments.work, f"{name}.vec"), "w") as file:
            file.write("\n".join(vectors[name]) + "\n")

    # simulation
    binary = os.path.join(objects, "stitched_faults")
    runs = os.path.join(arguments.work, "runs")
    os.makedirs(runs, exist_ok=True)

    def simulate(job):
        name, site, value, seed = job
        stem = os.path.join(runs, f"{name}_{site}_{value}_{seed}")
        command = [binary, f"+vectors={os.path.join(arguments.work, name + '.vec')}", f"+result={stem}.out",
                   f"+cycles={len(vectors[name])}", f"+fault_site={site}", f"+fault_value={value}",
                   f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
        with open(f"{stem}.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status:
            return job, f"exited with {status}, see {stem}.log"
        with open(f"{stem}.out") as file:
            lines = [line.strip() for line in file if line.strip()]
        readable = [line for line in lines if re.fullmatch(f"[01]{{{len(OUTPUTS)}}}", line)]
        if len(readable) != len(lines) or len(lines) != len(vectors[name]):
            return job, f"{stem}.out holds {len(lines)} readable lines of {len(vectors[name])}"
        return job, lines

    good_jobs = [(name, 0, 0, arguments.seed + offset) for name in arguments.patterns for offset in range(GOOD_SEEDS)]
    fault_jobs = [(name, index, value, arguments.seed) for index, _, value in listed for name in arguments.patterns]
    with ThreadPoolExecutor(arguments.threads) as pool:
        results = dict(pool.map(simulate, good_jobs + fault_jobs))
    broken = [f"{job}: {result}" for job, result in results.items() if isinstance(result, str)]
    if broken:
        print("\n".join(broken[:10]))
        fail(f"{len(broken)} simulations did not finish")

    # fault-free runs
    # Only bits that the pattern decides are compared: a chain's scan_out once its first shifted-in
    # bit arrives in a flush, every output from the capture edge on otherwise, and of those only
    # the bits on which runs from different power-up states agree.
    compared = {}
    capture_line = max(lengths.values())
    for name in arguments.patterns:
        good = [results[(name, 0, 0, arguments.seed + offset)] for offset in range(GOOD_SEEDS)]
        mask = []
        for line in range(len(vectors[name])):
            bits = []
            for bit, output in enumerate(OUTPUTS):
                chain = int(output[9:-1]) if output.startswith("scan_out") else None
                if name == "flush":
                    decided = line >= (lengths[chain] - 1 if chain is not None else capture_line)
                else:
                    decided = line >= capture_line
                if decided and len({run[line][bit] for run in good}) == 1:
                    bits.append(bit)
            mask.append(bits)
        compared[name] = mask
        reference = good[0]
        if name == "flush":
            for chain, (length, inverting) in chains.items():
                bit = OUTPUTS.index(f"scan_out[{chain}]")
                wrong = sum(reference[line][bit] != str(flush_in[line - length + 1][chain] ^ inverting)
                            for line in range(length - 1, len(reference)))
                if wrong:
                    fail(f"the fault-free flush of chain {chain} has {wrong} wrong bits")
            print(f"flush: fault-free chains shift as mapped, {sum(map(len, mask))} bits compared")
            continue
        expected = next_state(PATTERNS[name])
        seen = {}
        for flag, flop in flags.items():
            chain, index = position[flop]
            parity, tail = parities[chain]
            line = capture_line + lengths[chain] - index
            bit = OUTPUTS.index(f"scan_out[{chain}]")
            if bit not in mask[line]:
                fail(f"pattern {name}: the unload bit of {flop} depends on the power-up state")
            seen[flag] = int(reference[line][bit]) ^ parity[index - 1] ^ parity[-1] ^ tail
        flags_seen = " ".join(f"{flag} {seen[flag]}" for flag in sorted(seen))
        if seen != expected:
            flags_expected = " ".join(f"{flag} {expected[flag]}" for flag in sorted(expected))
            fail(f"pattern {name}: the fault-free capture gives {flags_seen}, the equations {flags_expected}")
        print(f"{name}: fault-free capture {flags_seen} as the equations give, {sum(map(len, mask))} bits compared")

    # faulty runs
    def describe(name, line, bit):
        output = OUTPUTS[bit]
        if not output.startswith("scan_out"):
            return f"{output}, cycle {line}"
        chain = int(output[9:-1])
        if name == "flush":
            return f"{output}, shift cycle {line}"
        index = lengths[chain] - (line - capture_line)
        if index < 1:
            return f"{output}, unload cycle {line - capture_line}, a bit shifted in during the unload"
        return f"{output}, unload cycle {line - capture_line}, captured in {order[chain][index - 1]} (place {index})"

    rows = []
    undetected = 0
    for index, (cell, pin, group), value in [(index, sites[index - 1], value) for index, _, value in listed]:
        detections = []
        for name in arguments.patterns:
            faulty = results[(name, index, value, arguments.seed)]
            reference = results[(name, 0, 0, arguments.seed)]
            differing = [(line, bit) for line in range(len(faulty)) if faulty[line] != reference[line]
                         for bit in compared[name][line] if faulty[line][bit] != reference[line][bit]]
            # a scan-out bit names the flop that captured it, so it is shown ahead of an output
            shown = sorted(differing, key=lambda item: (not OUTPUTS[item[1]].startswith("scan_out"), item))
            if shown:
                detections.append((name, describe(name, *shown[0]), len(differing)))
        undetected += not detections
        rows.append((f"{cell}/{pin}", value, group, detections))

    report = [f"{'fault':27} {'sa':>2}  {'site':8}  {'detected by':11}  {'bits':>5}  first differing bit, "
              "other detecting patterns"]
    for fault, value, group, detections in rows:
        if detections:
            name, where, count = detections[0]
            others = " ".join(other for other, _, _ in detections[1:]) or "none"
            report.append(f"{fault:27} {value:>2}  {group:8}  {name:11}  {count:5}  {where}; also {others}")
        else:
            report.append(f"{fault:27} {value:>2}  {group:8}  {'undetected':11}  {0:5}  no compared bit differs")
    print("\n".join(report))
    with open(arguments.report or os.path.join(arguments.work, "faults.txt"), "w") as file:
        file.write("\n".join(report) + "\n")

    if undetected:
        fail(f"{undetected} of {len(rows)} faults undetected")
    print(f"stitched faults: PASS ({len(rows)} of {len(rows)} faults detected)")


if __name__ == "__main__":
    main()
