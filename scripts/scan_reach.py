#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter

import liberty_cells
import scan_chains


class ReachError(Exception):
    pass


# CHAIN REPORT
# A strict reading: the header, then one row a chain. Anything else stops the run.
def read_report(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:5] != ["clock", "port", "length", "first", "last"]:
        raise ReachError(f"{path}: not a chain report (no 'clock port length first last' header)")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[1].isdigit() or not fields[2].isdigit():
            raise ReachError(f"{path}:{number}: cannot read '{line.strip()}'")
        clock, port, length, first, last = fields
        unescape = lambda text: re.sub(r"\\(.)", r"\1", text)
        if int(port) in rows:
            raise ReachError(f"{path}:{number}: chain {port} appears twice")
        rows[int(port)] = {"clock": clock, "length": int(length),
                           "first": unescape(first), "last": unescape(last)}
    if not rows:
        raise ReachError(f"{path}: no chain rows")
    return rows


# REASONS
# One line a pattern: LEVEL REGEX REASON. The pattern must match a whole flop name.
def read_reasons(path, level):
    reasons = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                raise ReachError(f"{path}:{number}: expected LEVEL PATTERN REASON")
            if fields[0] != level:
                continue
            try:
                pattern = re.compile(fields[1])
            except re.error as error:
                raise ReachError(f"{path}:{number}: bad pattern {fields[1]}: {error}")
            reasons.append({"line": number, "pattern": pattern, "text": fields[2], "count": 0})
    return reasons


# MAIN
def main():
    parser = argparse.ArgumentParser(description="List every flop of a level with its scan chain or the reason it has none.")
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its partitions'")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--report", required=True, help="the level's chain report")
    parser.add_argument("--reasons", required=True, help="patterns of off-chain flops with their reasons")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    started = time.time()

    cells = liberty_cells.read_all(args.liberty)
    modules = {}
    for path in args.netlists:
        scan_chains.read_netlist(path, modules)
    if args.level not in modules:
        raise ReachError(f"{args.netlists[0]} holds no module {args.level}")
    module = modules[args.level]
    report = read_report(args.report)
    reasons = read_reasons(args.reasons, args.level)
    print(f"{args.level}: read {', '.join(args.netlists)}, {args.report}, {args.reasons} "
          f"({len(reasons)} patterns for this level) and {len(args.liberty)} Liberty files")
    problems = []

    # SEQUENTIAL CELLS
    # Clock gates hold a latch but are no flops: they are counted apart. SRAMs are left out.
    flops, gates = [], []
    for master, name, pins in module.instances:
        if master in modules:
            continue
        cell = cells.get(master)
        if cell is None:
            if pins:
                problems.append(f"{name}: no library cell {master}")
            continue
        if cell.kind in ("flop", "latch", "state"):
            flops.append((name, master))
        elif cell.kind == "clock_gate":
            gates.append(name)

    # NETLIST TRACE
    design = scan_chains.Design(modules, args.level)
    chains, used = design.trace()
    for chain in chains:
        for problem in chain["problems"]:
            problems.append(f"chain {chain['bit']}: {problem}")
    for module_name in sorted(design.views):
        problems.extend(f"{module_name}: {m}" for m in design.views[module_name].mismatches)
    place = {}
    for chain in chains:
        own = [f for f in chain["flops"] if f["context"] == ""]
        for position, flop in enumerate(own):
            place[flop["name"]] = (chain["bit"], position)

    # AGAINST THE REPORT
    disagreements = scan_chains.check_against_report(chains, report, args.level)
    problems.extend(disagreements[:10])
    if len(disagreements) > 10:
        problems.append(f"{len(disagreements) - 10} more disagreements with the report")
    if disagreements:
        stamp = lambda path: time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        problems.append(f"{len(disagreements)} of {len(report)} chains disagree with the report "
                        f"(report written {stamp(args.report)}, netlist {stamp(args.netlists[0])})")
    reported = sum(row["length"] for row in report.values())
    if reported != len(place):
        problems.append(f"the report holds {reported} flops on chains, the trace {len(place)}")

    # EACH FLOP
    rows = []
    uncovered = []
    for name, master in flops:
        if name in place:
            bit, position = place[name]
            clock = report.get(bit, {}).get("clock", "")
            rows.append([name, master, bit, clock, position, ""])
            continue
        matching = [r for r in reasons if r["pattern"].fullmatch(name)]
        if not matching:
            uncovered.append(name)
            rows.append([name, master, "", "", "", ""])
            continue
        matching[0]["count"] += 1
        rows.append([name, master, "", "", "", matching[0]["text"]])
    stray = [n for n in place if n not in {name for name, _ in flops}]
    for name in stray:
        problems.append(f"{name} is on chain {place[name][0]} but is no flop of the level")

    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["flop", "cell", "chain", "clock", "position", "reason"])
        writer.writerows(rows)

    # SUMMARY
    on_chain = len(flops) - len([r for r in rows if r[2] == ""])
    off_chain = len(flops) - on_chain
    clocks = Counter(r[3] for r in rows if r[2] != "")
    per_clock = ", ".join(f"{n} on {c}" for c, n in sorted(clocks.items()))
    print(f"{args.level}: {len(flops)} flops, {on_chain} on {len(report)} chains ({per_clock or 'none'}), "
          f"{off_chain} off every chain; {len(gates)} clock gates, not counted as flops")
    for reason in reasons:
        print(f"  {reason['count']:>6}  {reason['text']} (line {reason['line']}: {reason['pattern'].pattern})")
    if uncovered:
        print(f"  {len(uncovered):>6}  no reason")
    for name in uncovered[:50]:
        problems.append(f"{name} is off every chain and no reason covers it")
    if len(uncovered) > 50:
        problems.append(f"{len(uncovered) - 50} more flops off every chain without a reason")
    for reason in reasons:
        if reason["count"] == 0:
            problems.append(f"reason on line {reason['line']} ({reason['pattern'].pattern}) covers no flop")
    for problem in problems:
        print(f"  FAIL {problem}")
    print(f"{args.level}: scan reach {'FAIL' if problems else 'pass'}, list in {args.csv} "
          f"({time.time() - started:.1f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReachError, scan_chains.NetlistError, OSError) as error:
        print(f"scan_reach: {error}")
        sys.exit(2)
