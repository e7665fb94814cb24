#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"COMPONENTS", "PINS", "NETS"}

# WIRING GRAMMAR
# Regular wiring of DEF 5.8, one option joined with single spaces
NUMBER = r"-?\d+"
COORD = rf"(?:{NUMBER}|\*)"
POINT = rf"\( {COORD} {COORD}(?: {NUMBER})? \)"
NAME = r"(?!NEW(?: |$))[^\s()+;*\"]+"
ITEM = rf"(?:MASK \d+ )?(?:{POINT}|RECT \( {NUMBER} {NUMBER} {NUMBER} {NUMBER} \)|VIRTUAL {POINT}|TAPER|TAPERRULE {NAME}|STYLE \d+|{NAME})"
SEGMENT = rf"{NAME}(?: {ITEM})+"
WIRING = re.compile(rf"{SEGMENT}(?: NEW {SEGMENT})*")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class DefError(Exception):
    pass


def tokens_of(line):
    return TOKEN.findall(line) if '"' in line else line.split()


def integer(token, line_number):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"line {line_number}: expected a number, found '{token}'") from None


def options(tokens, start, line_number, what):
    # Split "+ KEY ..." options up to the closing semicolon
    if tokens[-1] != ";":
        raise DefError(f"line {line_number}: {what} does not end with ';'")
    found = []
    index = start
    end = len(tokens) - 1
    while index < end:
        if tokens[index] != "+" or index + 1 >= end:
            raise DefError(f"line {line_number}: {what}: unexpected '{tokens[index]}'")
        following = index + 2
        while following < end and tokens[following] != "+":
            following += 1
        found.append((tokens[index + 1], tokens[index + 2:following]))
        index = following
    return found


def parse_component(tokens, line_number):
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError(f"line {line_number}: not a component: {' '.join(tokens)[:200]}")
    name, master = tokens[1], sys.intern(tokens[2])
    placement = ("UNPLACED", None, None, None)
    for key, values in options(tokens, 3, line_number, f"component {name}"):
        if key in ("PLACED", "FIXED", "COVER"):
            if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTS:
                raise DefError(f"line {line_number}: component {name}: bad placement {' '.join(values)}")
            placement = (sys.intern(key), integer(values[1], line_number), integer(values[2], line_number),
                         sys.intern(values[4]))
        elif key == "UNPLACED" and not values:
            pass
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT") and len(values) == 1:
            pass
        elif key == "HALO" and len(values) in (4, 5):
            pass
        elif key == "ROUTEHALO" and len(values) == 3:
            pass
        elif key == "PROPERTY" and values and len(values) % 2 == 0:
            pass
        else:
            raise DefError(f"line {line_number}: component {name}: cannot parse '+ {key} {' '.join(values)}'")
    return name, (master,) + placement


def parse_net(tokens, line_number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"line {line_number}: not a net: {' '.join(tokens)[:200]}")
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if tokens[index + 3:index + 4] == [")"]:
            length = 4
        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            length = 6
        else:
            raise DefError(f"line {line_number}: net {name}: bad connection {' '.join(tokens[index:index + 6])}")
        component, pin = tokens[index + 1], tokens[index + 2]
        if component in ("(", ")", "+", ";", "MUSTJOIN") or pin in ("(", ")", "+", ";"):
            raise DefError(f"line {line_number}: net {name}: bad connection {' '.join(tokens[index:index + length])}")
        pins.append((component, pin))
        index += length
    wiring = hashlib.blake2b(digest_size=16)
    for key, values in options(tokens, index, line_number, f"net {name}"):
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            text = " ".join(values)
            if not WIRING.fullmatch(text):
                raise DefError(f"line {line_number}: net {name}: cannot parse wiring '+ {key} {text[:200]}'")
            wiring.update(key.encode() + b" " + text.encode() + b"\n")
        elif key in ("USE", "SOURCE", "PATTERN", "NONDEFAULTRULE", "SHIELDNET", "ORIGINAL", "XTALK",
                     "ESTCAP", "WEIGHT", "FREQUENCY") and len(values) == 1:
            pass
        elif key == "FIXEDBUMP" and not values:
            pass
        elif key == "PROPERTY" and values and len(values) % 2 == 0:
            pass
        else:
            raise DefError(f"line {line_number}: net {name}: cannot parse '+ {key} {' '.join(values)[:200]}'")
    return name, pins, wiring.digest()


def read_def(path):
    design = {"path": path, "design": None, "units": None, "diearea": None, "rows": {},
              "components": {}, "pins": {}, "nets": {}, "wiring": {}}
    section = None
    seen = set()
    declared = 0
    pending = []
    start = 0
    with open(path, encoding="utf-8", errors="strict") as stream:
        for line_number, line in enumerate(stream, 1):
            if section == "COMPONENTS" and not pending and line.endswith(";\n"):
                tokens = line.split()
                if tokens[0] == "-" and tokens[-1] == ";":
                    name, record = parse_component(tokens, line_number)
                    if name in design["components"]:
                        raise DefError(f"line {line_number}: component {name} appears twice")
                    design["components"][name] = record
                    continue
            tokens = tokens_of(line)
            if not tokens or (not pending and tokens[0].startswith("#")):
                continue
            if not pending:
                start = line_number
                if section is None and tokens == ["PROPERTYDEFINITIONS"]:
                    section = tokens[0]
                    continue
                if tokens[0] == "END":
                    if len(tokens) != 2:
                        raise DefError(f"line {line_number}: cannot parse '{line.strip()}'")
                    if section is None and tokens[1] == "DESIGN":
                        break
                    if section is None or tokens[1] != section:
                        raise DefError(f"line {line_number}: '{line.strip()}' closes no open section")
                    if section in SECTIONS and declared != len(design[section.lower()]):
                        raise DefError(f"line {line_number}: {section} declares {declared} items but holds "
                                       f"{len(design[section.lower()])}")
                    section = None
                    continue
            pending.extend(tokens)
            if pending[-1] != ";":
                if section in SECTIONS and pending[0] != "-":
                    raise DefError(f"line {start}: cannot parse '{line.strip()[:200]}' in {section}")
                continue
            statement, pending = pending, []

            if section is None:
                keyword = statement[0]
                if len(statement) == 3 and statement[1].isdigit():
                    section = keyword
                    declared = int(statement[1])
                    seen.add(section)
                elif keyword == "DESIGN":
                    design["design"] = statement[1]
                elif keyword == "UNITS":
                    design["units"] = tuple(statement)
                elif keyword == "DIEAREA":
                    design["diearea"] = tuple(statement)
                elif keyword == "ROW":
                    design["rows"][statement[1]] = tuple(statement)
            elif section == "COMPONENTS":
                name, record = parse_component(statement, start)
                if name in design["components"]:
                    raise DefError(f"line {start}: component {name} appears twice")
                design["components"][name] = record
            elif section == "PINS":
                if statement[0] != "-" or len(statement) < 3:
                    raise DefError(f"line {start}: cannot parse port '{' '.join(statement)[:200]}'")
                design["pins"][statement[1]] = tuple(statement)
            elif section == "NETS":
                name, pins, wiring = parse_net(statement, start)
                if name in design["nets"]:
                    raise DefError(f"line {start}: net {name} appears twice")
                design["nets"][name] = pins
                design["wiring"][name] = wiring
        else:
            raise DefError(f"{path}: no END DESIGN")
    if pending or section is not None:
        raise DefError(f"{path}: statement from line {start} is not closed")
    if not {"COMPONENTS", "NETS"} <= seen:
        raise DefError(f"{path}: no COMPONENTS or no NETS section")
    if design["design"] is None or design["diearea"] is None or not design["rows"]:
        raise DefError(f"{path}: DESIGN, DIEAREA or ROW statements are missing")
    return design


def read_both(base_path, new_path):
    with ProcessPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(read_def, base_path), pool.submit(read_def, new_path)]
        return [job.result() for job in jobs]


def placement_text(record):
    master, status, x, y, orient = record
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ( {x} {y} ) {orient}"


def pin_text(pin):
    return f"PIN {pin[1]}" if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def pin_nets(design):
    owner = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            if pin in owner and owner[pin] != net:
                raise DefError(f"{design['path']}: {pin_text(pin)} is on nets {owner[pin]} and {net}")
            owner[pin] = net
    return owner


def listing(pins, limit):
    names = sorted(pin_text(pin) for pin in pins)
    if len(names) > limit:
        return " ".join(names[:limit]) + f" ... ({len(names) - limit} more)"
    return " ".join(names) if names else "(none)"


def compare(base, new, spare, limit):
    problems = []
    print(f"base {base['path']}: {len(base['components'])} instances, {len(base['nets'])} nets, {len(base['pins'])} ports")
    print(f"new  {new['path']}: {len(new['components'])} instances, {len(new['nets'])} nets, {len(new['pins'])} ports")

    # DESIGN AND FLOORPLAN
    if base["design"] != new["design"]:
        problems.append(f"design name {base['design']} -> {new['design']}")
    if base["units"] != new["units"]:
        problems.append(f"units {' '.join(base['units'] or ())} -> {' '.join(new['units'] or ())}")
    if base["diearea"] != new["diearea"]:
        problems.append(f"die area {' '.join(base['diearea'])} -> {' '.join(new['diearea'])}")
    for name in sorted(base["rows"].keys() | new["rows"].keys()):
        if base["rows"].get(name) != new["rows"].get(name):
            before = " ".join(base["rows"].get(name, ("(none)",)))
            after = " ".join(new["rows"].get(name, ("(none)",)))
            problems.append(f"row {name}: {before} -> {after}")

    # PORTS
    for name in sorted(base["pins"].keys() | new["pins"].keys()):
        if name not in new["pins"]:
            problems.append(f"port {name} removed")
        elif name not in base["pins"]:
            problems.append(f"port {name} added")
        elif base["pins"][name] != new["pins"][name]:
            problems.append(f"port {name} changed")

    # INSTANCES
    base_components, new_components = base["components"], new["components"]
    for name, record in base_components.items():
        other = new_components.get(name)
        if other is None:
            problems.append(f"instance {name} removed ({placement_text(record)})")
        elif other != record:
            problems.append(f"instance {name}: {placement_text(record)} -> {placement_text(other)}")
    for name in new_components.keys() - base_components.keys():
        problems.append(f"instance {name} added ({placement_text(new_components[name])})")
    print(f"instances that differ: {sum(1 for p in problems if p.startswith('instance '))}")

    # CONNECTIONS
    base_owner, new_owner = pin_nets(base), pin_nets(new)
    moved = [pin for pin in base_owner.keys() | new_owner.keys() if base_owner.get(pin) != new_owner.get(pin)]
    is_spare = lambda pin: pin[0] != "PIN" and spare.fullmatch(pin[0]) is not None
    touched = set()
    for pin in moved:
        if is_spare(pin):
            touched.update(net for net in (base_owner.get(pin), new_owner.get(pin)) if net is not None)
    changed_nets = sorted({net for pin in moved for net in (base_owner.get(pin), new_owner.get(pin)) if net is not None})
    print(f"nets whose connections differ: {len(changed_nets)}")
    for net in changed_nets:
        before = set(base["nets"].get(net, ()))
        after = set(new["nets"].get(net, ()))
        state = "added" if net not in base["nets"] else "removed" if net not in new["nets"] else f"{len(before)} -> {len(after)} pins"
        print(f"  net {net} ({state})")
        print(f"    before:  {listing(before, limit)}")
        print(f"    after:   {listing(after, limit)}")
        print(f"    removed: {listing(before - after, limit * 10)}")
        print(f"    added:   {listing(after - before, limit * 10)}")
    for pin in sorted(moved):
        if is_spare(pin):
            continue
        if base_owner.get(pin) in touched or new_owner.get(pin) in touched:
            continue
        problems.append(f"pin {pin_text(pin)} moved from net {base_owner.get(pin) or '(none)'} to "
                        f"{new_owner.get(pin) or '(none)'}, and no spare cell pin changed on either net")

    # WIRING
    rerouted = sorted(net for net in base["wiring"].keys() & new["wiring"].keys()
                      if base["wiring"][net] != new["wiring"][net])
    print(f"nets whose wiring differs: {len(rerouted)}" + (f" ({' '.join(rerouted[:limit])}"
          + (" ..." if len(rerouted) > limit else "") + ")" if rerouted else ""))

    # The router may move a neighbour's wires to make room; its pins stay.
    neighbours = [net for net in rerouted if net not in changed_nets]
    print(f"nets rerouted with their pins unchanged: {len(neighbours)}" +
          (f" ({' '.join(neighbours[:limit])}" + (" ..." if len(neighbours) > limit else "") + ")" if neighbours else ""))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check that a DEF differs from its base by metal and spare cells alone.")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--spare", default=r"spare_\d+_\d+", help="regular expression for spare instance names")
    parser.add_argument("--show", type=int, default=20, help="pins or nets listed in full per line")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        base, new = read_both(arguments.base, arguments.new)
        print(f"read both in {time.monotonic() - started:.1f} s")
        problems = compare(base, new, re.compile(arguments.spare), arguments.show)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR {error}")
        return 2
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"compared in {time.monotonic() - started:.1f} s")
    if problems:
        print(f"problems: {len(problems)}")
        print("result: FAIL")
        return 1
    print("result: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
