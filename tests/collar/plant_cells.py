#!/usr/bin/env python3

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from edit_netlist import instance_span, pin_span  # noqa: E402


def span(text, instance, pin):
    # PIN[BIT] picks one element of a bus connection, written most significant first.
    bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if bit is None:
        return pin_span(text, instance, pin)
    start, end = pin_span(text, instance, bit.group(1))
    joined = text[start:end].strip()
    if not (joined.startswith("{") and joined.endswith("}")):
        sys.exit(f"plant_cells: {instance}.{bit.group(1)} is not a list of nets")
    opening = text.index("{", start)
    elements = []
    position = opening + 1
    for piece in text[opening + 1:text.rindex("}", start, end)].split(","):
        head = position + len(piece) - len(piece.lstrip())
        elements.append((head, head + len(piece.strip())))
        position += len(piece) + 1
    index = len(elements) - 1 - int(bit.group(2))
    if index < 0 or ":" in text[elements[index][0]:elements[index][1]]:
        sys.exit(f"plant_cells: cannot find {instance}.{pin}")
    return elements[index]


def resolve(text, reference):
    # INSTANCE:PIN names the net on a pin of a cell that is already there.
    if ":" not in reference:
        return reference
    name, pin = reference.rsplit(":", 1)
    start, end = span(text, name, pin)
    return text[start:end].strip()


def connections(text, pairs):
    joined = []
    for pair in pairs:
        if "=" not in pair:
            sys.exit(f"plant_cells: '{pair}' is not PIN=NET")
        pin, net = pair.split("=", 1)
        joined.append(f".{pin}({resolve(text, net)})")
    return joined


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plant_cells.py CASE NETLIST OUT")
    case, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # A case line is 'cell MASTER NAME PIN=NET...', 'insert MASTER NAME INSTANCE PIN
    # THROUGH OUTPUT PIN=NET...' (the new cell takes over the pin's net on THROUGH and
    # drives the pin from OUTPUT), 'connect INSTANCE PIN NET' (the pin leaves its net
    # for NET) or 'expect CELL', which the run script reads.
    cells, wires, edits = [], [], 0
    with open(case) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "expect":
                continue
            if words[0] == "cell" and len(words) >= 4:
                master, name = words[1:3]
                joined = connections(text, words[3:])
                for item in joined:
                    net = item[item.index("(") + 1:-1]
                    if not re.search(r"\b" + re.escape(net) + r"\b", text) and net not in wires:
                        wires.append(net)
                cells.append(f" {master} {name} ({', '.join(joined)});")
            elif words[0] == "insert" and len(words) >= 7:
                master, name, instance, pin, through, output = words[1:7]
                start, end = span(text, instance, pin)
                old = text[start:end].strip()
                new = re.sub(r"\W", "_", name.lstrip("\\")) + "_out"
                wires.append(new)
                text = text[:start] + new + text[end:]
                joined = connections(text, words[7:]) + [f".{through}({old})", f".{output}({new})"]
                cells.append(f" {master} {name} ({', '.join(joined)});")
            elif words[0] == "connect" and len(words) == 4:
                instance, pin, net = words[1:4]
                net = resolve(text, net)
                if not re.search(r"\b" + re.escape(net) + r"\b", text) and net not in wires:
                    wires.append(net)
                start, end = span(text, instance, pin)
                text = text[:start] + net + text[end:]
            else:
                sys.exit(f"plant_cells: cannot read '{line.strip()}'")
            edits += 1
    if edits == 0:
        sys.exit(f"plant_cells: {case} holds no edit")

    # Wires go after the port list, so that they are declared before any use.
    header = re.search(r"^module\b[^;]*;\n", text, re.M)
    if header is None:
        sys.exit(f"plant_cells: no module in {source}")
    text = text[:header.end()] + "".join(f" wire {w};\n" for w in wires) + text[header.end():]
    close = text.rindex("endmodule")
    text = text[:close] + "\n".join(cells) + "\n" + text[close:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{case}: {edits} edit{'s' if edits > 1 else ''} applied to {source}")


if __name__ == "__main__":
    main()
