#!/usr/bin/env python3
"""Holds a layout to the spare cell plan (specification, section Spare cells).

Reads the dump of check_spares.tcl and the plan's settings in flow/config.mk, and checks:
the count of spares by cell type; each island's contents, shape and placement status; the
tie-offs (every input on the TIELO of its own row of its own island, every output open); the
island's clock gate (enable on scan_en, test enable tied, clock from the tree, its output on
the island's flops alone); the flops (D tied, SE on scan_en, clock from their island's gate, SI
and QN on a scan chain and nowhere else); that no spare flop, taken or not, feeds the SI of a
design register; that no island overlaps a macro or its halo, a hold strip or a pin-access
region; and that every register and clock gate has an island within the stated distance. It
fails on anything that it cannot read.

With --used, the spares that an ECO took (one name a line, with island and role) are held to
that list instead of the tie-off rule: each must be in use, with an input off its tie net or
its output loaded beyond the scan chain. Every other spare is held to the plan as before.
"""
import argparse
import collections
import re
import sys


def read_config(path):
    """The flow's settings: 'export NAME = value' lines, with continuation lines."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^export\s+(\w+)\s*=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_used(path, prefix):
    """The spares that an ECO took: 'name island role' on each line that is not a comment."""
    used = {}
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return used, [f"list: the list of spares taken cannot be read: {error}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) < 3 or not words[0].startswith(prefix):
            problems.append(f"list: line {number} of {path} is not 'name island role': {line.strip()}")
            continue
        if words[0] in used:
            problems.append(f"list: {words[0]} is listed twice, on lines {used[words[0]]['line']} and {number}")
            continue
        used[words[0]] = dict(island=words[1], role=" ".join(words[2:]), line=number)
    if not used and not problems:
        problems.append(f"list: {path} names no spare")
    return used, problems


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--config", required=True, action="append",
                        help="a settings file; given more than once, the files are read in turn")
    parser.add_argument("--max-distance", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--report", help="the islands and distances, as a table")
    parser.add_argument("--used", help="the spares that an ECO took, with island and role")
    args = parser.parse_args()

    problems = []
    cfg = {}
    for config in args.config:
        cfg.update(read_config(config))
    try:
        prefix = cfg["SPARE_PREFIX"]
        clock = cfg["SPARE_CLOCK"]
        grid_x, grid_y = (int(v) for v in cfg["SPARE_GRID"].split())
        suffix = cfg["SPARE_SUFFIX"]
        mix_words = cfg["SPARE_MIX"].split()
        mix = collections.Counter()
        for cell, count in zip(mix_words[0::2], mix_words[1::2]):
            mix[f"{cell}_{suffix}"] += int(count)
        strip_margin = float(cfg["SPARE_STRIP_MARGIN"])
        pin_depth = float(cfg["SPARE_PIN_DEPTH"])
        pin_widen = float(cfg["SPARE_PIN_WIDEN"])
        halo_x = float(cfg["MACRO_ROWS_HALO_X"])
        halo_y = float(cfg["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError) as error:
        print(f"FAIL the plan's settings cannot be read from {' '.join(args.config)}: {error}")
        return 1

    core = None
    spares = {}
    pins = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    registers = []
    macros = []
    blockages = []
    ports = []
    ended = False
    for number, line in enumerate(open(args.dump), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "core":
                core = tuple(float(v) for v in words[1:5])
            elif kind == "spare":
                name, master, status, orient = words[1:5]
                spares[name] = dict(master=master, status=status, box=tuple(float(v) for v in words[5:9]))
            elif kind == "pin":
                inst, pin, direction, net, count, driver, driver_pin, source, inversions = words[1:10]
                if len(words) != 10:
                    raise ValueError(f"{len(words)} words")
                pins[inst].append(dict(pin=pin, dir=direction, net=net, loads=int(count), driver=driver,
                                       driver_pin=driver_pin, source=source, inversions=int(inversions)))
            elif kind == "load":
                inst, pin, load, load_pin, load_master = words[1:6]
                if len(words) != 6:
                    raise ValueError(f"{len(words)} words")
                loads[(inst, pin)].append((load, load_pin, load_master))
            elif kind == "register":
                registers.append((words[1], words[2], tuple(float(v) for v in words[3:7])))
            elif kind == "macro":
                macros.append(tuple(float(v) for v in words[2:6]))
            elif kind == "blockage":
                blockages.append(tuple(float(v) for v in words[1:5]))
            elif kind == "port":
                ports.append((words[1], tuple(float(v) for v in words[2:6])))
            elif kind == "end":
                ended = True
            else:
                raise ValueError(f"unknown line kind {kind}")
        except (ValueError, IndexError) as error:
            problems.append(f"line {number} of the dump not read ({error}): {line.strip()}")
    if not ended:
        problems.append("the dump has no end line")
    registers_by_name = {name: master for name, master, _ in registers}
    if core is None:
        problems.append("the dump has no core area")
    if not registers:
        problems.append("the dump lists no registers")

    used = {}
    if args.used:
        used, list_problems = read_used(args.used, prefix)
        problems += list_problems
        for name, entry in sorted(used.items()):
            match = re.match(rf"^{re.escape(prefix)}(\d+_\d+)_\d+_", name)
            if name not in spares:
                problems.append(f"list: {name} is no spare cell of the layout")
            elif not match or match.group(1) != entry["island"]:
                problems.append(f"list: {name} is listed in island {entry['island']}")

    # the spare inputs on each net, so that a tie cell's loads can be told from other pins
    spare_inputs = collections.Counter(pin["net"] for name in spares for pin in pins[name] if pin["dir"] == "in")

    # count by cell type
    islands_expected = grid_x * grid_y
    count = collections.Counter(s["master"] for s in spares.values())
    expected = collections.Counter({m: n * islands_expected for m, n in mix.items()})
    for master in sorted(set(count) | set(expected)):
        if count[master] != expected[master]:
            problems.append(f"count: {count[master]} {master}, the plan has {expected[master]}")

    # islands
    islands = collections.defaultdict(list)
    for name, spare in spares.items():
        match = re.match(rf"^{re.escape(prefix)}(\d+)_(\d+)_(\d+)_(\w+)$", name)
        if not match:
            problems.append(f"name: {name} is not {prefix}<column>_<row>_<n>_<cell>")
            continue
        column, row = int(match.group(1)), int(match.group(2))
        if not (0 <= column < grid_x and 0 <= row < grid_y):
            problems.append(f"name: {name} names no cell of the {grid_x} x {grid_y} grid")
        if not spare["master"].startswith(match.group(4) + "_"):
            problems.append(f"name: {name} is a {spare['master']}")
        islands[(column, row)].append(name)
    if len(islands) != islands_expected:
        problems.append(f"islands: {len(islands)}, the plan has {islands_expected}")

    island_boxes = {}
    for key, names in sorted(islands.items()):
        contents = collections.Counter(spares[n]["master"] for n in names)
        if contents != mix:
            problems.append(f"island {key[0]}_{key[1]}: holds {dict(contents)}, the plan has {dict(mix)}")
        boxes = [spares[n]["box"] for n in names]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        island_boxes[key] = box
        heights = {round(b[1], 3) for b in boxes}
        row_height = boxes[0][3] - boxes[0][1]
        if len(heights) != 2 or abs(box[3] - box[1] - 2 * row_height) > 1e-3:
            problems.append(f"island {key[0]}_{key[1]}: not two adjacent rows ({sorted(heights)})")
        island_area = sum((b[2] - b[0]) for b in boxes)
        if box[2] - box[0] > island_area / 2 + 1.0:
            problems.append(f"island {key[0]}_{key[1]}: {box[2] - box[0]:.3f} um wide for {island_area:.3f} um of cells")
        for name in names:
            if spares[name]["status"] not in ("FIRM", "FIXED", "LOCKED"):
                problems.append(f"status: {name} is {spares[name]['status']}, not fixed")

    # tie-offs, open outputs, and the island's clock gate and flops
    uses = {}
    for name, spare in spares.items():
        match = re.match(rf"^{re.escape(prefix)}(\d+)_(\d+)_", name)
        if not match:
            continue
        island = f"{prefix}{match.group(1)}_{match.group(2)}_"
        master = spare["master"]
        if not pins[name]:
            problems.append(f"pins: {name} has no signal pins in the dump")
        if name in used:
            uses[name] = spare_use(name, master, pins[name], loads, spares, island, spare_inputs)
            if not uses[name]:
                problems.append(f"use: {name} is taken for '{used[name]['role']}' but has every input tied "
                                f"and its output open")
            for pin in pins[name]:
                if pin["dir"] == "in" and pin["net"] == "-":
                    problems.append(f"input: {name}/{pin['pin']} is open")
                if master.startswith("SDFH") and pin["pin"] == "CLK" and pin["source"] == "-":
                    problems.append(f"clock: {name}/CLK is on {pin['net']}, which no clock drives")
            continue
        flops = sorted(n for n in islands_of(spares, island) if spares[n]["master"].startswith("SDFH"))
        for pin in pins[name]:
            where = f"{name}/{pin['pin']}"
            role = ("SDFH" if master.startswith("SDFH") else "ICG" if master.startswith("ICG") else master, pin["pin"])
            if pin["dir"] == "out":
                if master.startswith("TIELO"):
                    if pin["net"] == "-" or pin["loads"] < 1:
                        problems.append(f"tie: {where} ties nothing")
                    elif pin["loads"] > spare_inputs[pin["net"]]:
                        problems.append(f"tie: {where} drives {pin['loads'] - spare_inputs[pin['net']]} pins on "
                                        f"{pin['net']} that are no spare inputs")
                elif master.startswith("SDFH"):
                    chain = loads[(name, pin["pin"])]
                    off = [f"{load}/{load_pin}" for load, load_pin, load_master in chain
                           if not (load == "PORT" and load_pin.startswith("scan_out[")
                                   or load_pin == "SI" and load_master.startswith("SDFH"))]
                    if not chain:
                        problems.append(f"scan: {where} drives no scan input, the flop is on no chain")
                    elif off:
                        problems.append(f"output: {where} drives {', '.join(off[:3])} beyond the scan chain")
                elif master.startswith("ICG"):
                    reached = sorted(f"{load}/{load_pin}" for load, load_pin, _ in loads[(name, pin["pin"])])
                    if reached != [f"{flop}/CLK" for flop in flops]:
                        problems.append(f"gate: {where} clocks {', '.join(reached[:4]) or 'nothing'}, "
                                        f"not the island's flops {', '.join(flops)}")
                elif pin["loads"] != 0:
                    problems.append(f"output: {where} drives {pin['loads']} pins on {pin['net']}, the plan leaves it open")
                continue
            if pin["net"] == "-":
                problems.append(f"tie: {where} is open")
                continue
            if role in (("SDFH", "SE"), ("ICG", "ENA")):
                if pin["source"] != "PORT:scan_en" or pin["inversions"] % 2:
                    problems.append(f"scan: {where} is on {pin['net']} from {pin['source']} "
                                    f"({pin['inversions']} inversions), not on scan_en")
                continue
            if role == ("SDFH", "SI"):
                source, _, source_pin = pin["source"].rpartition(":")
                source_master = spares.get(source, {}).get("master") or registers_by_name.get(source, "")
                if not (source == "PORT" and source_pin.startswith("scan_in[")
                        or source_pin == "QN" and source_master.startswith("SDFH")):
                    problems.append(f"scan: {where} is on {pin['net']} from {pin['source']}, not on a scan chain")
                continue
            if role == ("SDFH", "CLK"):
                gate, _, gate_pin = pin["source"].rpartition(":")
                if not (gate.startswith(island) and gate_pin == "GCLK"
                        and spares.get(gate, {}).get("master", "").startswith("ICG")):
                    problems.append(f"clock: {where} is on {pin['net']} from {pin['source']}, not behind its island's gate")
                continue
            if role == ("ICG", "CLK"):
                if pin["source"] != f"PORT:{clock}" or pin["inversions"] % 2 or pin["driver"].startswith(prefix):
                    problems.append(f"clock: {where} is on {pin['net']} from {pin['source']}, not on the tree of {clock}")
                continue
            driver = pin["driver"]
            if not (driver.startswith(island) and spares.get(driver, {}).get("master", "").startswith("TIELO")):
                problems.append(f"tie: {where} is on {pin['net']} driven by {driver}, not by a TIELO of its island")
                continue
            if abs(spares[driver]["box"][1] - spare["box"][1]) > 1e-3:
                problems.append(f"tie: {where} is tied by {driver}, which stands in the other row")

    # tails
    # a spare flop behind its shut gate has no next state in func mode, so a design register that
    # takes its QN on SI could not be proved equal; the flops therefore end the chains
    for name, spare in sorted(spares.items()):
        if not spare["master"].startswith("SDFH"):
            continue
        design = sorted(f"{load}/SI" for load, load_pin, load_master in loads[(name, "QN")]
                        if load_pin == "SI" and load_master.startswith("SDFH") and not load.startswith(prefix))
        if design:
            problems.append(f"tail: {name}/QN feeds {', '.join(design[:3])}, the scan input of a design register")

    # keep-outs, as the flow finds them
    keepouts = [("macro", (m[0] - halo_x, m[1] - halo_y, m[2] + halo_x, m[3] + halo_y)) for m in macros]
    keepouts += [("hold strip", (b[0] - strip_margin, b[1], b[2] + strip_margin, b[3])) for b in blockages]
    if core is not None:
        groups = {}
        for name, box in ports:
            group = re.sub(r"\[.*$", "", name)
            xc, yc = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            side = "W" if xc <= core[0] else "E" if xc >= core[2] else "S" if yc <= core[1] else "N"
            along = yc if side in "WE" else xc
            lo, hi = groups.get((group, side), (along, along))
            groups[(group, side)] = (min(lo, along), max(hi, along))
        for (group, side), (lo, hi) in groups.items():
            lo, hi = lo - pin_widen, hi + pin_widen
            region = {"W": (core[0], lo, core[0] + pin_depth, hi), "E": (core[2] - pin_depth, lo, core[2], hi),
                      "S": (lo, core[1], hi, core[1] + pin_depth), "N": (lo, core[3] - pin_depth, hi, core[3])}[side]
            keepouts.append((f"pin-access region of {group}", region))
    for key, box in sorted(island_boxes.items()):
        for what, region in keepouts:
            if overlaps(box, region):
                problems.append(f"place: island {key[0]}_{key[1]} overlaps a {what}")
        if core is not None and not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            problems.append(f"place: island {key[0]}_{key[1]} leaves the core")

    # distance from every register and clock gate to its nearest island
    centres = {k: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for k, b in island_boxes.items()}
    worst = (0.0, None, None)
    far = 0
    distances = []
    if centres:
        for name, master, box in registers:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distance, key = min((abs(x - cx) + abs(y - cy), k) for k, (cx, cy) in centres.items())
            distances.append(distance)
            if distance > worst[0]:
                worst = (distance, name, key)
            if distance > args.max_distance:
                far += 1
                if far <= 10:
                    problems.append(f"distance: {name} is {distance:.1f} um from its nearest island, over {args.max_distance} um")
    if far > 10:
        problems.append(f"distance: {far - 10} more registers over {args.max_distance} um")

    lines = []
    lines.append(f"spares: {len(spares)} cells in {len(islands)} islands, {count_flops(spares)} flops")
    for master in sorted(expected):
        lines.append(f"  {master}: {count[master]} (plan {expected[master]})")
    if distances:
        distances.sort()
        lines.append(f"registers and clock gates: {len(distances)}, distance to the nearest island (Manhattan, "
                     f"centre to centre): median {distances[len(distances) // 2]:.1f} um, max {worst[0]:.1f} um "
                     f"({worst[1]}, island {worst[2][0]}_{worst[2][1]}), limit {args.max_distance} um")
    for key, box in sorted(island_boxes.items(), key=lambda item: (item[0][1], item[0][0])):
        lines.append(f"  island {key[0]}_{key[1]}: ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")
    if args.used:
        lines.append(f"taken by the ECO: {len(used)} spares listed in {args.used}, {sum(1 for u in uses.values() if u)} in use")
        for name in sorted(used, key=lambda n: used[n]["line"]):
            use = ", ".join(uses.get(name) or ["not in use"]) if name in spares else "no such cell"
            lines.append(f"  {name} ({used[name]['island']}, {used[name]['role']}): {use}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    for problem in problems:
        print("FAIL " + problem)
    print(f"check_spares: {len(problems)} problems")
    return 1 if problems else 0


def spare_use(name, master, cell_pins, loads, spares, island, spare_inputs):
    """How a spare is in use: its inputs off the tie net and its loaded outputs, or nothing.

    The flops' clock, scan enable and scan input, and the gate's clock, are connected from the
    start, and so is the gate's enable to scan_en; a flop's QN on the chain shows no use either."""
    use = []
    for pin in cell_pins:
        if master.startswith("SDFH") and pin["pin"] in ("CLK", "SE", "SI"):
            continue
        if master.startswith("ICG") and pin["pin"] == "CLK":
            continue
        if master.startswith("ICG") and pin["pin"] == "ENA":
            if pin["source"] != "PORT:scan_en":
                use.append(f"ENA on {pin['net']}")
            continue
        if pin["dir"] == "in":
            driver = pin["driver"]
            tied = driver.startswith(island) and spares.get(driver, {}).get("master", "").startswith("TIELO")
            if pin["net"] != "-" and not tied:
                use.append(f"{pin['pin']} on {pin['net']}")
        elif master.startswith("SDFH"):
            beyond = [load for load in loads[(name, pin["pin"])]
                      if not (load[0] == "PORT" and load[1].startswith("scan_out[") or load[1] == "SI")]
            if beyond:
                use.append(f"{pin['pin']} drives {len(beyond)} pins beyond the chain")
        elif master.startswith("ICG"):
            beyond = [load for load in loads[(name, pin["pin"])] if not load[0].startswith(island)]
            if beyond:
                use.append(f"{pin['pin']} clocks {len(beyond)} pins outside its island")
        elif pin["net"] != "-":
            count = pin["loads"] - spare_inputs[pin["net"]] if master.startswith("TIELO") else pin["loads"]
            if count > 0:
                use.append(f"{pin['pin']} drives {pin['loads']} on {pin['net']}")
    return use


def islands_of(spares, island):
    return [name for name in spares if name.startswith(island)]


def count_flops(spares):
    return sum(1 for s in spares.values() if s["master"].startswith("SDFH"))


if __name__ == "__main__":
    sys.exit(main())
