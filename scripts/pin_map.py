#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

EDGES = ("north", "east", "south", "west")


class InputError(Exception):
    pass


# ABSTRACT
# Every pin's shapes by layer, and the macro's size, from a LEF abstract.
def read_abstract(path, macro):
    size = None
    pins = {}
    name = None
    use = {}
    layer = None
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif name and words[0] == "USE":
            use[name] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            try:
                box = tuple(float(w) for w in words[1:5])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed shape: {line.strip()}")
            pins[name].append((layer, box))
        elif name and words[:2] == ["END", name]:
            name = None
        elif words[0] == "OBS":
            name = None
    if size is None:
        raise InputError(f"{path}: no macro {macro} with a size")
    if not pins:
        raise InputError(f"{path}: {macro} has no pins")
    return size, pins, use


def edge_of(box, size):
    width, height = size
    x0, y0, x1, y1 = box
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 0.01 else None


def bus_of(pin):
    found = re.match(r"(.*)\[(\d+)\]$", pin)
    return (found.group(1), int(found.group(2))) if found else (pin, None)


def rst_table(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Pins of a block by edge, bus by bus, from its LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        size, pins, use = read_abstract(args.lef, args.macro)
    except (InputError, OSError) as error:
        sys.exit(f"pin_map: {error}")

    # SIGNAL PINS
    # Positions run along the edge: x on the north and south edges, y on the others.
    groups = {}
    supplies = {}
    for pin, shapes in pins.items():
        if use.get(pin) in ("POWER", "GROUND"):
            supplies[pin] = shapes
            continue
        if not shapes:
            sys.exit(f"pin_map: {pin} has no shape")
        layer, box = shapes[0]
        edge = edge_of(box, size)
        if edge is None:
            sys.exit(f"pin_map: {pin} lies on no edge of the {size[0]:g} x {size[1]:g} um outline")
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        base, index = bus_of(pin)
        group = groups.setdefault((edge, base), {"layers": set(), "along": [], "indices": []})
        group["layers"].add(layer)
        group["along"].append(along)
        if index is not None:
            group["indices"].append(index)

    body = []
    for edge in EDGES:
        for (where, base), group in sorted(groups.items(), key=lambda item: min(item[1]["along"])):
            if where != edge:
                continue
            name = f"{base}[{max(group['indices'])}:{min(group['indices'])}]" if group["indices"] else base
            low, high = min(group["along"]), max(group["along"])
            span = f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"
            body.append((edge, name, len(group["along"]), " ".join(sorted(group["layers"])), span))

    title = f"{args.macro} pins"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(f"Read from {args.lef}. The outline is {size[0]:.3f} x {size[1]:.3f} um with its "
                           "origin at the south-west corner. Positions are pin centres in um, along x on the "
                           "north and south edges and along y on the east and west edges.", 88) + [""]
    lines += rst_table(("edge", "pin", "bits", "layer", "position"), body)

    # SUPPLY PINS
    if supplies:
        lines += ["", "Supply pins", "-----------", ""]
        rows = []
        for pin, shapes in sorted(supplies.items()):
            by_layer = {}
            for layer, box in shapes:
                by_layer.setdefault(layer, []).append(box)
            for layer, boxes in sorted(by_layer.items()):
                widths = {round(b[2] - b[0], 3) for b in boxes}
                heights = {round(b[3] - b[1], 3) for b in boxes}
                vertical = min(heights) > min(widths)
                centres = sorted({round((b[0] + b[2]) / 2 if vertical else (b[1] + b[3]) / 2, 3) for b in boxes})
                steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
                rows.append((pin, layer, len(centres), "vertical" if vertical else "horizontal",
                             "/".join(f"{w:g}" for w in sorted(widths if vertical else heights)),
                             f"{centres[0]:.3f} to {centres[-1]:.3f}",
                             "/".join(f"{s:g}" for s in steps[:3]) + (" ..." if len(steps) > 3 else "")))
        lines += rst_table(("net", "layer", "straps", "direction", "width", "centres", "pitch"), rows)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin_map: {args.macro}, {len(pins) - len(supplies)} signal pins on "
          f"{len({edge for edge, _ in groups})} edges, {len(supplies)} supply nets: {args.out}")


if __name__ == "__main__":
    main()
