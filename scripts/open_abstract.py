#!/usr/bin/env python3
import argparse
import sys

import check_abstract as lef


def subtract(pieces, cut):
    kept = []
    for piece in pieces:
        if not piece.overlaps(cut):
            kept.append(piece)
            continue
        if piece.y1 < cut.y1:
            kept.append(lef.Rect(piece.x1, piece.y1, piece.x2, cut.y1))
        if cut.y2 < piece.y2:
            kept.append(lef.Rect(piece.x1, cut.y2, piece.x2, piece.y2))
        low, high = max(piece.y1, cut.y1), min(piece.y2, cut.y2)
        if piece.x1 < cut.x1:
            kept.append(lef.Rect(piece.x1, low, cut.x1, high))
        if cut.x2 < piece.x2:
            kept.append(lef.Rect(cut.x2, low, piece.x2, high))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--power-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu = 1000
    try:
        macros = lef.read_lef(args.lef, dbu)
        layers, spacing, _ = lef.read_tech_layers(args.tech_lef)
    except (lef.ParseError, OSError) as error:
        print("open_abstract: %s" % error)
        return 1
    if len(macros) != 1:
        print("open_abstract: %s holds %d macros, expected one" % (args.lef, len(macros)))
        return 1
    name, macro = next(iter(macros.items()))
    die = lef.Rect(0, 0, *macro["size"])

    # the block draws nothing but its supply straps on the power layer and above, so the
    # obstructions there go, and the top level can land on the straps from above
    if args.power_layer not in layers:
        print("open_abstract: layer %s is not in %s" % (args.power_layer, args.tech_lef))
        return 1
    cleared = set(layers[layers.index(args.power_layer):])
    obstructions = {}
    for layer, rect in macro["obstructions"]:
        if layer not in cleared:
            obstructions.setdefault(layer, []).append(rect)

    # each signal pin keeps a channel from its die edge, at the layer's spacing
    for pin_name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        sides = lef.side_of(pin["shapes"], die)
        if len(sides) != 1:
            print("open_abstract: pin %s is not on one die edge" % pin_name)
            return 1
        side = next(iter(sides))
        for layer, rect in pin["shapes"]:
            if layer not in spacing:
                print("open_abstract: no spacing for layer %s of pin %s" % (layer, pin_name))
                return 1
            gap = lef.to_dbu(spacing[layer], dbu, layer)
            channel = lef.access_strip(rect, side, die).grown(gap)
            obstructions[layer] = subtract(obstructions.get(layer, []), channel)

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    try:
        start = lines.index("  OBS")
        end = lines.index("END %s" % name)
    except ValueError:
        print("open_abstract: %s has no OBS block in the form written by the flow" % args.lef)
        return 1
    body = ["  OBS"]
    for layer in layers:
        if layer not in obstructions:
            continue
        body.append("    LAYER %s ;" % layer)
        for rect in obstructions[layer]:
            body.append("     RECT  %s %s %s %s ;" % tuple(lef.microns(value, dbu) for value in rect.key()))
    body.append("  END")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start] + body + lines[end:]))
    counts = ", ".join("%s %d" % (layer, len(obstructions[layer])) for layer in layers if layer in obstructions)
    print("open_abstract: obstructions by layer: %s; cleared from %s up" % (counts, args.power_layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
