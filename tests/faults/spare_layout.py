#!/usr/bin/env python3
"""Writes a copy of a DEF with one planted error in the spare cells, for the spare check's
fault runs (make check-spares-fault). Each fault must make the check fail:

  moved_into_macro  the first spare flop of island 0_0 moved onto the first macro
  tie_opened        the last input on the first tie net of island 0_0 taken off it
  missing_cell      the first spare gate of island 1_1 removed from the layout
  flop_ungated      the first spare flop of island 2_2 clocked from its gate's clock net
  flop_scan_tied    the first spare flop of island 3_3 with SI taken off its chain onto the tie
                    net of its row
  gate_enable_tied  the clock gate of island 4_2 with ENA taken off scan_en onto the tie net of
                    its row, which shuts its flops in shift too
  spare_into_design the first spare flop by name that ends a tail moved ahead of the last design
                    flop of its chain, so that its QN feeds that register's SI, and the spare
                    flop before it driving scan_out in its place

and, on the final DEF of an ECO with its list of spares taken (USED):

  used_left_tied    the first listed spare gate cut off its new nets and tied as the plan ties it
  unused_rewired    the first unlisted gate of that spare's island with its A input moved off
                    the tie net onto the spare's output net
  unused_tie_taken  a functional input from that spare's input net moved onto the tie net of
                    its row, whose TIELO is unlisted

An ECO fault writes the name of the spare that it planted the error on, which the check's
report must name.

Usage: spare_layout.py FAULT IN.def OUT.def [USED]
"""
import re
import sys


def fail(message):
    print(f"spare_layout: {message}", file=sys.stderr)
    sys.exit(2)


OUTPUTS = {"Y", "QN", "H", "L", "GCLK"}


def read_used(path):
    names = []
    for line in open(path):
        if line.strip() and not line.lstrip().startswith("#"):
            names.append(line.split()[0])
    return names


def nets_section(text):
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail("no NETS section in the DEF")
    return start.end(), end.start()


def net_span(text, name):
    """The start and end of a net's connection list, up to its first '+' or ';'."""
    low, high = nets_section(text)
    match = re.compile(r"^\s*- " + re.escape(name) + r" (.*?)(\+ |;)", re.M | re.S).search(text, low, high)
    if not match:
        fail(f"no net {name} in the DEF")
    return match.start(1), match.end(1)


def pin_nets(text, inst):
    """The nets of an instance's pins, as {pin: net}."""
    low, high = nets_section(text)
    nets = {}
    token = f"( {inst} "
    at = text.find(token, low, high)
    while at >= 0:
        pin = text[at + len(token):text.index(" ", at + len(token))]
        start = text.rfind("\n    - ", low, at) + len("\n    - ")
        nets[pin] = text[start:text.index(" ", start)]
        at = text.find(token, at + 1, high)
    return nets


def disconnect(text, inst, pin, net):
    start, end = net_span(text, net)
    token = f"( {inst} {pin} ) "
    body = text[start:end]
    if token not in body:
        fail(f"{inst}/{pin} is not on {net}")
    return text[:start] + body.replace(token, "", 1) + text[end:]


def connect(text, inst, pin, net):
    start, _ = net_span(text, net)
    return text[:start] + f"( {inst} {pin} ) " + text[start:]


def row_tie(text, spare):
    """The tie net of the TIELO that stands in the spare's row of its island."""
    island = re.match(r"^(spare_\d+_\d+)_", spare).group(1)
    place = re.compile(r"^\s*- (\S+) \S+ \+ \w+ \( (\d+) (\d+) \)", re.M)
    rows = {m.group(1): int(m.group(3)) for m in place.finditer(text) if m.group(1).startswith(island + "_")}
    if spare not in rows:
        fail(f"{spare} is not placed in the DEF")
    ties = [name for name, y in rows.items() if "_TIELO" in name and y == rows[spare]]
    if len(ties) != 1:
        fail(f"{len(ties)} TIELO cells in the row of {spare}")
    return ties[0], pin_nets(text, ties[0])["L"]


def net_driver(text, net):
    """The output pin on a net, as (instance, pin)."""
    start, end = net_span(text, net)
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text[start:end]):
        if pin in OUTPUTS:
            return inst, pin
    fail(f"no driver on {net}")


def first_cell(text, island, cell):
    names = re.findall(r"^\s*- (" + island + r"_\d+_" + cell + r"\w*) ", text, re.M)
    if not names:
        fail(f"no {cell} cell in island {island}")
    return sorted(names)[0]


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__)
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    used = read_used(sys.argv[4]) if len(sys.argv) == 5 else None
    if fault in ("used_left_tied", "unused_rewired", "unused_tie_taken"):
        if not used:
            fail(f"fault {fault} needs the list of spares that the ECO took")
        gates = [name for name in used if not re.search(r"_(TIE|SDF|ICG)", name)]
        if not gates:
            fail("the list holds no spare gate")
        spare = gates[0]
        nets = pin_nets(text, spare)
        inputs = {pin: net for pin, net in nets.items() if pin not in OUTPUTS}
        outputs = {pin: net for pin, net in nets.items() if pin in OUTPUTS}
        tie, tie_net = row_tie(text, spare)

    if fault == "used_left_tied":
        for pin, net in nets.items():
            text = disconnect(text, spare, pin, net)
        for pin in inputs:
            text = connect(text, spare, pin, tie_net)
        print(spare)
    elif fault == "unused_rewired":
        island = re.match(r"^(spare_\d+_\d+)_", spare).group(1)
        candidates = re.findall(r"^\s*- (" + island + r"_\d+_(?:NAND2|NOR2|AND2|OR2|INV)\w*) ", text, re.M)
        victim = next((name for name in candidates if name not in used
                       and pin_nets(text, name).get("A", "").startswith(island + "_tie_lo")), None)
        if victim is None or not outputs:
            fail(f"no unlisted gate with a tied A input in island {island}, or {spare} drives nothing")
        text = disconnect(text, victim, "A", pin_nets(text, victim)["A"])
        text = connect(text, victim, "A", next(iter(outputs.values())))
        print(victim)
    elif fault == "unused_tie_taken":
        if tie in used:
            fail(f"{tie} is listed")
        functional = None
        for net in inputs.values():
            start, end = net_span(text, net)
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text[start:end]):
                if not inst.startswith("spare_") and pin not in OUTPUTS and inst != "PIN":
                    functional = (inst, pin, net)
                    break
            if functional:
                break
        if functional is None:
            fail(f"no functional input on the input nets of {spare}")
        text = disconnect(text, *functional)
        text = connect(text, functional[0], functional[1], tie_net)
        print(tie)
    elif fault == "moved_into_macro":
        macro = re.search(r"^\s*- \S+ fakeram\S* \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text, re.M)
        flop = re.search(r"^(\s*- spare_0_0_\d+_SDFH\w* \S+ \+ \w+ \( )(\d+) (\d+)( \))", text, re.M)
        if not macro or not flop:
            fail("no macro or no spare flop of island 0_0 in the DEF")
        x, y = int(macro.group(1)) + 5000, int(macro.group(2)) + 5000
        text = text[:flop.start()] + f"{flop.group(1)}{x} {y}{flop.group(4)}" + text[flop.end():]
    elif fault == "tie_opened":
        net = re.search(r"^(\s*- spare_0_0_tie_lo0 )(.*?)(\+ USE|;)", text, re.M | re.S)
        if not net:
            fail("no tie net spare_0_0_tie_lo0 in the DEF")
        pins = re.findall(r"\( \S+ \S+ \)", net.group(2))
        if len(pins) < 2:
            fail("the tie net has no load")
        body = net.group(2)
        cut = body.rindex(pins[-1])
        body = body[:cut] + body[cut + len(pins[-1]):]
        text = text[:net.start()] + net.group(1) + body + net.group(3) + text[net.end():]
    elif fault == "missing_cell":
        cell = re.search(r"^\s*- (spare_1_1_\d+_(?:NAND2|NOR2|AND2|OR2)\w*) \S+ .*?;\n", text, re.M)
        if not cell:
            fail("no spare gate of island 1_1 in the DEF")
        name = cell.group(1)
        text = text[:cell.start()] + text[cell.end():]
        count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - 1} ;" + text[count.end():]
        text = re.sub(r"\( " + re.escape(name) + r" \S+ \)\s*", "", text)
    elif fault == "flop_ungated":
        flop = first_cell(text, "spare_2_2", "SDFH")
        gate = first_cell(text, "spare_2_2", "ICG")
        text = disconnect(text, flop, "CLK", pin_nets(text, flop)["CLK"])
        text = connect(text, flop, "CLK", pin_nets(text, gate)["CLK"])
    elif fault == "flop_scan_tied":
        flop = first_cell(text, "spare_3_3", "SDFH")
        _, tie_net = row_tie(text, flop)
        text = disconnect(text, flop, "SI", pin_nets(text, flop)["SI"])
        text = connect(text, flop, "SI", tie_net)
    elif fault == "gate_enable_tied":
        gate = first_cell(text, "spare_4_2", "ICG")
        _, tie_net = row_tie(text, gate)
        text = disconnect(text, gate, "ENA", pin_nets(text, gate)["ENA"])
        text = connect(text, gate, "ENA", tie_net)
    elif fault == "spare_into_design":
        last = None
        for flop in sorted(set(re.findall(r"^\s*- (spare_\d+_\d+_\d+_SDFH\w*) SDFH", text, re.M))):
            qn_net = pin_nets(text, flop)["QN"]
            start, end = net_span(text, qn_net)
            if not re.search(r"\( \S+ SI \)", text[start:end]):
                last = flop
                break
        if last is None:
            fail("no spare flop ends a chain")
        loads = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text[start:end]) if inst != last]
        first = last
        while True:
            inst, pin = net_driver(text, pin_nets(text, first)["SI"])
            if not (inst.startswith("spare_") and pin == "QN"):
                break
            first = inst
        while pin == "Y":
            inst, pin = net_driver(text, pin_nets(text, inst)["A"])
        if pin != "QN" or inst.startswith("spare_"):
            fail(f"no design flop ahead of the tail that {last} ends")
        design = inst
        before = pin_nets(text, last)["SI"]
        for inst, pin in loads:
            text = disconnect(text, inst, pin, qn_net)
            text = connect(text, inst, pin, before)
        hop = pin_nets(text, design)["SI"]
        text = disconnect(text, last, "SI", before)
        text = connect(text, last, "SI", hop)
        text = disconnect(text, design, "SI", hop)
        text = connect(text, design, "SI", qn_net)
    else:
        fail(f"unknown fault {fault}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
