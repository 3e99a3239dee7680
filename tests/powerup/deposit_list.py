#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUTPUT = os.path.join("tests", "powerup", "rce_deposit.svh")
MODELS = ["tb/models/asap7_icg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x34.sv",
          "tb/models/fakeram_256x128.sv"]
GATE_CELLS = ["ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L", "ICGx4_ASAP7_75t_L"]
REGISTER_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
CLOCKS = {"clk": "deposit_clk_domain", "pclk": "deposit_pclk_domain"}
SCOPE = "dut"
DRAW_BITS = 128


class ListError(Exception):
    pass


def design_files(rtl):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise ListError(f"{name} is not in rtl/")
        path = os.path.join(rtl, name[len("rtl/"):])
        if not os.path.isfile(path):
            raise ListError(f"{path} missing")
        files.append(path)
    return files


def read_netlist(files, work):
    netlist = os.path.join(work, "rce.json")
    blackboxes = " ".join(f"--blackboxed-module {cell}" for cell in GATE_CELLS)
    script = (f"read_slang --top rce {blackboxes} {' '.join(MODELS + files)}; hierarchy -top rce; proc; "
              f"flatten; write_json {netlist}")
    log = os.path.join(work, "yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT, env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        raise ListError("synthesis could not read the design:\n" + "".join(tail))
    with open(netlist) as handle:
        return json.load(handle)["modules"]["rce"]


def enum_variables(files):
    # enum registers need a cast in a force, so their declarations are looked up by type name
    types = set()
    texts = {}
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            texts[os.path.basename(path)] = handle.read()
    for text in texts.values():
        types.update(re.findall(r"typedef\s+enum\b[^;]*?\}\s*(\w+)\s*;", text, re.S))
    variables = set()
    for name, text in texts.items():
        for match in re.finditer(r"^\s*(\w+)\s+(\w+)\s*;", text, re.M):
            if match.group(1) in types:
                variables.add((name, match.group(2)))
    return variables


def trace_clock(bit, ports, drivers):
    seen = 0
    while bit not in ports:
        seen += 1
        if bit not in drivers or seen > 64:
            return None
        cell, port, index = drivers[bit]
        if cell["type"] in GATE_CELLS and port == "GCLK":
            bit = cell["connections"]["CLK"][0]
        elif cell["type"] in ("$buf", "$pos") and port == "Y":
            bit = cell["connections"]["A"][index]
        else:
            return None
    return ports[bit]


def collect(top, enums):
    ports = {}
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                ports[bit] = name
    drivers = {}
    for cell in top["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (cell, port, index)
    names = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = (name, index)

    # registers by the variable or array element that each driver cell writes, with its clock port
    registers = {}
    covered = {}
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind not in REGISTER_CELLS:
            if kind.startswith("$") and ("ff" in kind or "latch" in kind):
                raise ListError(f"register cell {cell_name} of type {kind}, which the list does not handle")
            continue
        if not cell_name.startswith("$driver$"):
            raise ListError(f"register cell {cell_name} does not name the variable that it drives")
        path = cell_name[len("$driver$"):]
        clock = trace_clock(cell["connections"]["CLK"][0], ports, drivers)
        if clock not in CLOCKS:
            raise ListError(f"register {path} is clocked from neither clk nor pclk")
        if path in registers:
            raise ListError(f"register {path} has more than one driver cell")
        width = len(cell["connections"]["Q"])
        if width > DRAW_BITS:
            raise ListError(f"register {path} is wider than {DRAW_BITS} bits")
        source = os.path.basename(cell.get("attributes", {}).get("src", "").split(":")[0])
        leaf = re.sub(r"(\[\d+\])+$", "", path).rpartition(".")[2]
        registers[path] = {"width": width, "clock": clock, "enum": (source, leaf) in enums}
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                raise ListError(f"a bit of register {path} has no name")
            name, index = names[bit]
            covered.setdefault(name, set()).add(index)
    for name, indices in covered.items():
        if len(indices) != len(top["netnames"][name]["bits"]):
            raise ListError(f"{name} has {len(indices)} register bits of {len(top['netnames'][name]['bits'])}")

    # register arrays and SRAM contents, with the clock of their writes
    memories = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] != "$memwr_v2":
            continue
        name = cell["parameters"]["MEMID"].lstrip("\\")
        clock = trace_clock(cell["connections"]["CLK"][0], ports, drivers)
        if clock not in CLOCKS:
            raise ListError(f"memory {name} is written from neither clk nor pclk")
        if memories.setdefault(name, clock) != clock:
            raise ListError(f"memory {name} is written on both clocks")
    for name, memory in top.get("memories", {}).items():
        if name not in memories:
            raise ListError(f"memory {name} has no write port")
        if int(memory["width"]) > DRAW_BITS:
            raise ListError(f"memory {name} is wider than {DRAW_BITS} bits")
        first = int(memory.get("start_offset", 0))
        memories[name] = {"clock": memories[name], "width": int(memory["width"]),
                          "words": range(first, first + int(memory["size"]))}
    return registers, memories


def deposit(path, width, enum):
    value = f"draw[{width - 1}:0]"
    if enum:
        value = f"type({path})'({value})"
    return f"    draw = deposit_draw(); force {path} = {value}; release {path};"


def render(registers, memories):
    lines = ["// generated by python3 tests/powerup/deposit_list.py from the RTL of design.json; do not edit",
             "// (--check compares it with the RTL)"]
    for clock, task in CLOCKS.items():
        selected = sorted(name for name, entry in registers.items() if entry["clock"] == clock)
        arrays = sorted(name for name, memory in memories.items() if memory["clock"] == clock)
        bits = sum(registers[name]["width"] for name in selected)
        words = sum(len(memories[name]["words"]) for name in arrays)
        lines.append("")
        lines.append(f"// {len(selected)} registers ({bits} bits) and {words} array words on {clock}")
        lines.append(f"task {task}();")
        lines.append(f"    logic [{DRAW_BITS - 1}:0] draw;")
        for name in selected:
            lines.append(deposit(f"{SCOPE}.{name}", registers[name]["width"], registers[name]["enum"]))
        for name in arrays:
            for word in memories[name]["words"]:
                lines.append(deposit(f"{SCOPE}.{name}[{word}]", memories[name]["width"], False))
        lines.append("endtask")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the deposit tasks of the reset start bench")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--out", default=OUTPUT, help="file to write")
    parser.add_argument("--check", action="store_true", help="compare with the file on disk, write nothing")
    arguments = parser.parse_args()

    try:
        files = design_files(arguments.rtl)
        with tempfile.TemporaryDirectory() as work:
            registers, memories = collect(read_netlist(files, work), enum_variables(files))
    except ListError as error:
        print(f"DEPOSIT LIST FAIL: {error}")
        return 1
    text = render(registers, memories)
    path = os.path.join(ROOT, arguments.out)
    if arguments.check:
        if not os.path.isfile(path):
            print(f"DEPOSIT LIST FAIL: {arguments.out} missing")
            return 1
        with open(path) as handle:
            if handle.read() != text:
                print(f"DEPOSIT LIST FAIL: {arguments.out} differs from the registers of {arguments.rtl}; "
                      "run python3 tests/powerup/deposit_list.py")
                return 1
        print(f"{arguments.out} matches the registers of {arguments.rtl}")
        return 0
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
