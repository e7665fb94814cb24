#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
import tomllib
from pathlib import Path

# Commands of a written SDC that hold nothing about port budgets
IGNORED = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
           "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
           "set_multicycle_path", "set_clock_groups", "set_clock_latency", "set_clock_transition",
           "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing"}

PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
NUMBER = re.compile(r"^\s*\S+\s+(-?[\d.]+)")


class InputError(Exception):
    pass


def glob_regex(pattern):
    parts = (".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.compile("".join(parts) + r"\Z")


def bus_of(port):
    found = re.match(r"(.*)\[(\d+)\]$", port)
    return (found.group(1), int(found.group(2))) if found else (port, None)


# PORTS
# Names and directions from the level's abstract, supply pins aside.
def read_lef_ports(path):
    ports = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            ports[name] = words[1].lower()
        elif name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            ports.pop(name, None)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    if not ports:
        raise InputError(f"{path}: no pins")
    return ports


# RESOLVED SDC
def read_sdc(path):
    clocks = {}
    delays = {}
    drivers = {}
    loads = {}
    cases = set()
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        command = line.split()[0]
        ports = [p for group in PORTS.findall(line) for p in group.split()]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period ([\d.]+)", line)
            if not (name and period):
                raise InputError(f"{path}:{number}: unparsed clock: {line}")
            clocks[name.group(1)] = float(period.group(1))
        elif command in ("set_input_delay", "set_output_delay"):
            value = NUMBER.match(line)
            clock = CLOCK.search(line)
            if not (value and clock and ports):
                raise InputError(f"{path}:{number}: unparsed delay: {line}")
            sides = [s for s in ("min", "max") if f" -{s}" in line] or ["min", "max"]
            for port in ports:
                for side in sides:
                    entry = delays.setdefault((port, side), {"clock": clock.group(1), "values": set()})
                    entry["values"].add(float(value.group(1)))
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", line)
            if not (cell and ports):
                raise InputError(f"{path}:{number}: unparsed driver: {line}")
            for port in ports:
                drivers[port] = cell.group(1)
        elif command == "set_load":
            value = re.search(r"(-?[\d.]+) \[get_ports", line)
            if not (value and ports):
                raise InputError(f"{path}:{number}: unparsed load: {line}")
            for port in ports:
                loads[port] = float(value.group(1))
        elif command == "set_case_analysis":
            cases.update(ports)
        elif command not in IGNORED:
            raise InputError(f"{path}:{number}: unknown command {command}")
    if not clocks:
        raise InputError(f"{path}: no clock")
    return {"clocks": clocks, "delays": delays, "drivers": drivers, "loads": loads, "cases": cases}


# SIGN-OFF LIMITS
# For each key the first entry whose name and mode match binds, as in the
# sign-off configuration.
def read_entries(path):
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    known = {"name", "modes", "input_ns", "output_ns", "input_pct", "output_pct", "driver", "load_ff",
             "against", "both_edges", "optional"}
    for entry in entries:
        unknown = set(entry) - known
        if unknown or "name" not in entry:
            raise InputError(f"{path}: [[timing.port]] {entry.get('name')} has keys this table does not read: "
                             f"{', '.join(sorted(unknown)) or 'no name'}")
        entry["regex"] = glob_regex(entry["name"])
    return entries


def limit(entries, port, direction, mode, period):
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not entry["regex"].match(port):
            continue
        if f"{direction}_ns" in entry:
            low, high = entry[f"{direction}_ns"]
            return f"{1000 * low:g} / {1000 * high:g}"
        if f"{direction}_pct" in entry:
            low, high = entry[f"{direction}_pct"]
            return f"{low:g}% / {high:g}% ({period * high / 100:.1f})"
    return "none"


def first_key(entries, port, key):
    for entry in entries:
        if key in entry and entry["regex"].match(port):
            return entry[key]
    return None


# TABLES
def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:g}" if low == high else f"{low:g} to {high:g}"


def rows(ports, sdc, entries, mode):
    groups = {}
    for port, direction in ports.items():
        base, index = bus_of(port)
        group = groups.setdefault((base, direction), {"indices": [], "bits": []})
        if index is not None:
            group["indices"].append(index)
        group["bits"].append(port)
    table = []
    for (base, direction), group in sorted(groups.items()):
        name = f"{base}[{max(group['indices'])}:{min(group['indices'])}]" if group["indices"] else base
        bits = group["bits"]
        if base in sdc["clocks"]:
            table.append((name, direction, len(bits), "clock", f"period {sdc['clocks'][base]:g}", ""))
            continue
        found = [sdc["delays"].get((bit, side)) for bit in bits for side in ("max", "min")]
        clocks = sorted({entry["clock"] for entry in found if entry})
        maxima = {v for bit in bits for v in sdc["delays"].get((bit, "max"), {"values": set()})["values"]}
        minima = {v for bit in bits for v in sdc["delays"].get((bit, "min"), {"values": set()})["values"]}
        if not clocks:
            held = all(bit in sdc["cases"] for bit in bits)
            table.append((name, direction, len(bits), "none", "case analysis" if held else "no delay", ""))
            continue
        period = sdc["clocks"][clocks[0]]
        limits = sorted({limit(entries, bit, direction, mode, period) for bit in bits})
        table.append((name, direction, len(bits), f"{span(minima)} / {span(maxima)}", ", ".join(clocks),
                      "; ".join(limits)))
    return table


def wrap(text):
    return textwrap.wrap(text, 88, break_on_hyphens=False) + [""]


def rst_table(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Port budgets of a partition, by mode, from its sign-off "
                                     "configuration and its resolved constraints.")
    parser.add_argument("partition")
    parser.add_argument("--toml", required=True, help="sign-off configuration with [[timing.port]] entries")
    parser.add_argument("--lef", required=True, help="abstract of the partition, for its ports")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE", help="resolved SDC of one mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports = read_lef_ports(args.lef)
        entries = read_entries(args.toml)
        modes = [spec.split("=", 1) for spec in args.sdc]
        resolved = {mode: read_sdc(path) for mode, path in modes}
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"port_budgets: {error}")

    title = f"{args.partition} port budgets"
    lines = [title, "=" * len(title), ""]
    lines += wrap(f"Read from {args.toml}, {args.lef} and the resolved constraints "
                  f"{', '.join(path for _, path in modes)}.")
    lines += wrap("Delays are in ps from the mean clock arrival at the partition's registers (the reference "
                  "pin of each delay), as min / max. The limit is the sign-off configuration's entry for the "
                  "port: the SDC's -min must be at most its first figure and its -max at least its second.")

    # Modes whose tables are alike share one section.
    driver = first_key(entries, "*", "driver")
    load = first_key(entries, "*", "load_ff")
    sections = []
    for mode, sdc in resolved.items():
        sdc_drivers = ", ".join(sorted(set(sdc["drivers"].values()))) or "no cell"
        sdc_loads = ", ".join(f"{v:g}" for v in sorted(set(sdc["loads"].values()))) or "no"
        clocks = ", ".join(f"{name} {period:g} ps" for name, period in sdc["clocks"].items())
        heading = (f"Clocks: {clocks}. The SDC drives the inputs with {sdc_drivers} and loads the outputs "
                   f"with {sdc_loads} fF; the configuration gives {driver or 'no driver'} and "
                   f"{load if load is not None else 'no'} fF.")
        body = rows(ports, sdc, entries, mode)
        for section in sections:
            if section["heading"] == heading and section["body"] == body:
                section["modes"].append(mode)
                break
        else:
            sections.append({"modes": [mode], "heading": heading, "body": body})
    for section in sections:
        names = section["modes"]
        name = (" and ".join(names) if len(names) < 3 else ", ".join(names[:-1]) + " and " + names[-1])
        name = name.capitalize() + (" modes" if len(names) > 1 else " mode")
        lines += [name, "-" * len(name), ""]
        lines += wrap(section["heading"])
        lines += rst_table(("port", "dir", "bits", "delay min / max", "clock", "limit min / max"), section["body"])
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print(f"port_budgets: {args.partition}, {len(ports)} ports, modes {', '.join(resolved)}: {args.out}")


if __name__ == "__main__":
    main()
