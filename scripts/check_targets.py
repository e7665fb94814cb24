#!/usr/bin/env python3
import argparse
import copy
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# PLAN TARGETS
PLAN = {
    "utilization": {"tmu_tile": 0.63, "tmu_norm": 0.64},
    "channels": {"plain_um": 12.0, "crossbar_um": 36.0, "crossbar_tiles": ["u_tile0", "u_tile2"]},
    "outline": {"aspect": 1.6},
    "cells": {"slvt_share": 0.35, "spare_share": [0.008, 0.012]},
    "scan": {"chain_length": 350},
    "bist": {"active_macros": 12, "backgrounds": 2, "operations_per_word": 10,
             "groups": [[12, 256], [12, 256], [8, 256], [10, 64]]},
    "ir": {"top_pct": 2.2, "partition_pct": 0.8, "total_pct": 3.0},
}
TOP = "palisade_tmu"
LAYOUT_ITEMS_PARTITION = ["utilization/floorplan", "utilization/final", "channels/plain", "cells/slvt",
                          "cells/spares", "scan/length", "scan/partitions"]
LAYOUT_ITEMS_TOP = ["channels/plain", "channels/crossbar", "outline/aspect", "cells/slvt", "cells/slvt_chip",
                    "cells/spares", "scan/length", "scan/partitions"]

results = []


def verdict(ok, item, text):
    results.append((ok, item, text))


def unmeasured(item, reason):
    verdict(False, item, f"not measured: {reason}")


def merge(base, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        else:
            base[key] = value


# LAYOUT DUMP
def read_dump(path):
    layout = {"cells": {}, "hard": [], "chains": [], "through": [], "scan_flops": 0}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        tag = fields[0]
        if tag in ("die", "core"):
            layout[tag] = [int(v) for v in fields[1:5]]
        elif tag == "site":
            layout["site"] = [int(v) for v in fields[1:3]]
        elif tag == "dbu":
            layout["dbu"] = int(fields[1])
        elif tag == "design":
            layout["design"] = fields[1]
        elif tag == "cells":
            layout["cells"][(fields[1], fields[2])] = (int(fields[3]), float(fields[4]))
        elif tag == "hard":
            name, master, kind = fields[1:4]
            box = [int(v) for v in fields[5:9]]
            layout["hard"].append({"name": name, "master": master, "kind": kind, "box": box})
        elif tag == "chain":
            crossed = [c for c in fields[5].split(",") if c] if len(fields) > 5 else []
            layout["chains"].append({"bit": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                                     "status": fields[4], "crossed": crossed})
        elif tag == "through":
            entered = [c for c in fields[4].split(",") if c] if len(fields) > 4 else []
            layout["through"].append({"bit": int(fields[1]), "flops": int(fields[2]), "status": fields[3],
                                      "entered": entered})
        elif tag == "scan_flops":
            layout["scan_flops"] = int(fields[1])
    for key in ("die", "core", "site", "dbu"):
        if key not in layout:
            raise SystemExit(f"check_targets: {path} has no {key} record")
    return layout


def um(layout, value):
    return value / layout["dbu"]


def size_um(layout, box):
    return um(layout, box[2] - box[0]), um(layout, box[3] - box[1])


def area_um2(layout, kind, vt=None):
    scale = layout["dbu"] ** 2
    return sum(area for (k, v), (count, area) in layout["cells"].items()
               if k == kind and (vt is None or v == vt)) / scale


def count(layout, kind, vt=None):
    return sum(n for (k, v), (n, area) in layout["cells"].items() if k == kind and (vt is None or v == vt))


# UTILIZATION
def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2:
            values[fields[0]] = [float(v) for v in fields[1:] if re.fullmatch(r"[-\d.]+", v)]
    return values


def check_utilization(level, layout, outline_path, plan):
    target = plan["utilization"].get(level)
    if target is None:
        return
    core_w, core_h = size_um(layout, layout["core"])
    site_w = um(layout, layout["site"][0])
    final = (area_um2(layout, "logic") + area_um2(layout, "spare") + area_um2(layout, "sram")) / (core_w * core_h)

    if not outline_path or not Path(outline_path).is_file():
        unmeasured("utilization/floorplan", f"no floorplan outline report ({outline_path})")
        verdict(False, "utilization/final",
                f"{final:.1%} of the core at final, but no floorplan report to hold it to")
        return
    outline = read_outline(outline_path)
    try:
        start_w, start_h = outline["core_um"][:2]
        used = outline["cell_area_um2"][0] + outline["scan_growth_um2"][0] + outline["macro_area_um2"][0]
    except (KeyError, IndexError):
        unmeasured("utilization/floorplan", f"{outline_path} lacks core_um or the area lines")
        verdict(False, "utilization/final", f"{final:.1%} of the core at final, floorplan figure unknown")
        return

    # The floorplan rounds the core width up to whole sites, so the start figure lies
    # at the target or below it by at most one site of width.
    start = used / (start_w * start_h)
    low = target * (1 - site_w / start_w)
    verdict(low - 5e-5 <= start <= target + 5e-5, "utilization/floorplan",
            f"{start:.2%} at the floorplan, scan flops counted; plan {target:.0%}, "
            f"at least {low:.2%} after rounding the width to sites")

    same = abs(start_w - core_w) < 0.0015 and abs(start_h - core_h) < 0.0015
    verdict(same, "utilization/final",
            f"{final:.1%} at final, fill and taps left out ({100 * (final - start):+.1f} points for the tree, "
            f"repair and buffers), no limit in the plan; "
            f"core {core_w:.3f} x {core_h:.3f} um, floorplan {start_w:.3f} x {start_h:.3f} um")


# CHANNELS AND OUTLINE
def neighbours(hard):
    for inst in hard:
        box = inst["box"]
        for direction in ("west", "east", "south", "north"):
            nearest = None
            for other in hard:
                if other is inst:
                    continue
                obox = other["box"]
                if direction in ("west", "east"):
                    if obox[3] <= box[1] or obox[1] >= box[3]:
                        continue
                    gap = box[0] - obox[2] if direction == "west" else obox[0] - box[2]
                else:
                    if obox[2] <= box[0] or obox[0] >= box[2]:
                        continue
                    gap = box[1] - obox[3] if direction == "south" else obox[1] - box[3]
                if gap >= 0 and (nearest is None or gap < nearest[0]):
                    nearest = (gap, other)
            if nearest:
                yield inst, direction, nearest[1], nearest[0]


def check_channels(level, layout, plan):
    limit = plan["channels"]["plain_um"]
    crossbar_tiles = plan["channels"]["crossbar_tiles"] if level == TOP else []
    slack = 1.0 / layout["dbu"]
    plain = []
    crossbar = {}
    for inst, direction, other, gap in neighbours(layout["hard"]):
        width = um(layout, gap)
        if direction == "west" and inst["name"] in crossbar_tiles and other["kind"] == "sram":
            crossbar[inst["name"]] = width
        elif direction == "east" and inst["kind"] == "sram" and other["name"] in crossbar_tiles:
            continue
        else:
            plain.append((width, inst["name"], direction, other["name"]))
    if not layout["hard"]:
        verdict(True, "channels/plain", "no macros or partitions, so no channels")
    elif not plain:
        verdict(True, "channels/plain", f"{len(layout['hard'])} macros and partitions, none facing another")
    else:
        widest = max(plain)
        wide = [p for p in plain if p[0] > limit + slack]
        listed = ", ".join(f"{a}:{d}:{w:.3f}" for w, a, d, b in sorted(wide, reverse=True)[:4])
        verdict(not wide, "channels/plain",
                f"widest {widest[0]:.3f} um ({widest[1]} {widest[2]} to {widest[3]}), "
                f"{len(wide)} of {len(plain)} over {limit:g} um{' ' + listed if listed else ''}")

    if level != TOP:
        return
    target = plan["channels"]["crossbar_um"]
    site_w = um(layout, layout["site"][0])
    missing = [name for name in crossbar_tiles if name not in crossbar]
    if missing:
        verdict(False, "channels/crossbar", f"no operand-store SRAM west of {', '.join(missing)}")
        return
    off = {name: width for name, width in crossbar.items() if not target - site_w - slack <= width <= target + slack}
    widths = ", ".join(f"{name} {width:.3f}" for name, width in crossbar.items())
    verdict(not off, "channels/crossbar",
            f"region west of {widths} um; plan {target:g} um, one site ({site_w:.3f} um) narrower at most")


def check_outline(level, layout, plan):
    if level != TOP:
        return
    target = plan["outline"]["aspect"]
    width, height = size_um(layout, layout["die"])
    site_w = um(layout, layout["site"][0])
    # The die width is rounded to whole sites from 1.6 times the height.
    off = abs(width - target * height)
    verdict(off <= site_w + 1.0 / layout["dbu"], "outline/aspect",
            f"{width / height:.4f} ({width:.3f} x {height:.3f} um), {off:.3f} um of width off {target:g}:1; "
            f"plan within one site ({site_w:.3f} um)")


# THRESHOLD MIX
def slvt_text(cells, slvt, area, slvt_area, limit):
    return (f"{slvt:,} of {cells:,} logic cells SLVT ({slvt / cells:.1%}), {slvt_area / area:.1%} of their area; "
            f"limit {limit:.0%} of cells")


def check_slvt(level, layout, partitions, plan):
    limit = plan["cells"]["slvt_share"]
    cells = count(layout, "logic")
    slvt = count(layout, "logic", "SL")
    if cells == 0:
        unmeasured("cells/slvt", "no logic cells in the layout")
        return
    area = area_um2(layout, "logic")
    slvt_area = area_um2(layout, "logic", "SL")
    verdict(slvt / cells <= limit, "cells/slvt", slvt_text(cells, slvt, area, slvt_area, limit))

    if level != TOP:
        return
    instances = [inst for inst in layout["hard"] if inst["kind"] == "partition"]
    absent = sorted({inst["master"] for inst in instances if inst["master"] not in partitions})
    if absent:
        unmeasured("cells/slvt_chip", f"no layout dump of {', '.join(absent)}")
        return
    for inst in instances:
        part = partitions[inst["master"]]
        cells += count(part, "logic")
        slvt += count(part, "logic", "SL")
        area += area_um2(part, "logic")
        slvt_area += area_um2(part, "logic", "SL")
    verdict(slvt / cells <= limit, "cells/slvt_chip",
            f"top and {len(instances)} partition instances: " + slvt_text(cells, slvt, area, slvt_area, limit))


# SCAN CHAINS
# Spare cells are counted apart from the logic, so that the cell counts stay
# comparable with the plan's estimates.
def check_spares(level, layout, plan):
    low, high = plan["cells"]["spare_share"]
    logic = count(layout, "logic")
    spares = count(layout, "spare")
    share = spares / logic if logic else 0.0
    verdict(low <= share <= high, "cells/spares",
            f"{spares:,} spare cells beside {logic:,} logic cells ({share:.2%}); plan {low:.1%} to {high:.1%}")


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3 and fields[1].isdigit():
            chains[int(fields[1])] = int(fields[2])
    return chains


def count_netlist_scan_flops(path):
    # A spare flop counts once a change has connected its output
    text = Path(path).read_text()
    flops = re.findall(r"^\s*SDF\w*\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.S)
    return sum(1 for name, pins in flops
               if not re.fullmatch(r"\\?spare_\d+_\d+", name) or re.search(r"\.QN?\(\s*[^\s)]", pins))


def check_scan(level, layout, chains_path, netlist_path, plan):
    limit = plan["scan"]["chain_length"]
    chains = layout["chains"]
    if not chains:
        unmeasured("scan/length", "the layout has no scan groups to trace")
        return
    closed = [c for c in chains if c["status"] == "closed"]
    broken = [c for c in chains if c["status"] != "closed"]
    listed = " ".join(f"{c['bit']}:{c['status']}" for c in broken[:6])
    verdict(not broken, "scan/connected",
            f"{len(closed)} of {len(chains)} chains traced from scan_in to scan_out{'; ' + listed if listed else ''}")

    longest = max(c["length"] for c in chains)
    long = [c for c in chains if c["length"] > limit]
    verdict(not long and not broken, "scan/length",
            f"longest {longest} flops, {len(long)} chains over {limit}" +
            (f", {len(broken)} not traced" if broken else ""))

    crossing = [f"{c['bit']}:{cell}" for c in chains for cell in c["crossed"]]
    text = f"{len(crossing)} chains of this level run into a partition or macro"
    bad_through = []
    if layout["through"]:
        for t in layout["through"]:
            blocks = {e.split("/")[0] for e in t["entered"]}
            if t["status"] != "closed" or t["flops"] or len(blocks) != 1:
                bad_through.append(f"{t['bit']}:{t['status']}")
        owners = {}
        for t in layout["through"]:
            for entry in t["entered"]:
                owners.setdefault(entry.split("/")[0], 0)
                owners[entry.split("/")[0]] += 1
        shares = ", ".join(f"{name} {n}" for name, n in sorted(owners.items()))
        text += (f"; {len(layout['through']) - len(bad_through)} of {len(layout['through'])} partition chains "
                 f"go straight from port to one partition and back ({shares})")
    if crossing or bad_through:
        text += " " + " ".join((crossing + bad_through)[:4])
    verdict(not crossing and not bad_through, "scan/partitions", text)

    traced = {c["bit"]: c["length"] for c in chains}
    if not chains_path or not Path(chains_path).is_file():
        unmeasured("scan/report", f"no chain report ({chains_path})")
    else:
        reported = read_chains(chains_path)
        differ = [f"{bit}:{reported.get(bit, '-')}/{traced.get(bit, '-')}"
                  for bit in sorted(set(reported) | set(traced)) if reported.get(bit) != traced.get(bit)]
        verdict(not differ, "scan/report",
                f"{len(reported)} chains reported, {sum(reported.values())} flops, longest "
                f"{max(reported.values(), default=0)}; {len(differ)} differ from the layout (report/layout)"
                f"{' ' + ' '.join(differ[:4]) if differ else ''}")

    on_chains = sum(traced.values())
    if not netlist_path or not Path(netlist_path).is_file():
        unmeasured("scan/netlist", f"no final netlist ({netlist_path})")
    else:
        in_netlist = count_netlist_scan_flops(netlist_path)
        ok = in_netlist == layout["scan_flops"] == on_chains
        verdict(ok, "scan/netlist",
                f"{in_netlist} scan flops in the final netlist, {layout['scan_flops']} in the layout, "
                f"{on_chains} on the chains")


# BIST CONCURRENCY
def check_bist(level, log_path, rtl_path, plan):
    if level != TOP:
        return
    limit = plan["bist"]["active_macros"]
    groups = plan["bist"]["groups"]
    macros = sum(n for n, words in groups)
    operations = plan["bist"]["backgrounds"] * plan["bist"]["operations_per_word"] * \
        sum(n * words for n, words in groups)

    if not log_path or not Path(log_path).is_file():
        unmeasured("bist/concurrency", f"no BIST activity log ({log_path})")
    else:
        log = Path(log_path).read_text()
        figures = dict(re.findall(r"^FIGURE (bist_\w+) (\d+)", log, re.MULTILINE))
        status = re.search(r"^simulator exit (\d+)", log, re.MULTILINE)
        needed = ("bist_active_macros", "bist_macros_tested", "bist_macro_operations")
        if not all(name in figures for name in needed):
            unmeasured("bist/concurrency", f"{log_path} lacks the activity figures (the run did not finish)")
        else:
            active = int(figures["bist_active_macros"])
            tested = int(figures["bist_macros_tested"])
            done = int(figures["bist_macro_operations"])
            # A run that stopped early could show few macros at once, so the whole
            # March must have reached the SRAM pins.
            whole = tested == macros and done == operations
            verdict(active <= limit and whole, "bist/concurrency",
                    f"at most {active} SRAMs enabled in one cycle of a full RTL run, counted at the SRAM pins; "
                    f"limit {limit}; {tested} of {macros} macros ran {done:,} of {operations:,} operations" +
                    (f" (the bench itself exited {status.group(1)})" if status and status.group(1) != "0" else ""))

    if not rtl_path or not Path(rtl_path).is_file():
        unmeasured("bist/groups", f"no BIST controller source ({rtl_path})")
        return
    masks = [int(value.replace("_", ""), 16) for value in
             re.findall(r"localparam\s+logic\s*\[41:0\]\s*GROUP\d_MACROS\s*=\s*42'h([0-9A-Fa-f_]+)",
                        Path(rtl_path).read_text())]
    if not masks:
        unmeasured("bist/groups", f"no group masks in {rtl_path}")
        return
    sizes = [bin(mask).count("1") for mask in masks]
    union = 0
    overlap = False
    for mask in masks:
        overlap |= bool(union & mask)
        union |= mask
    every = union == (1 << macros) - 1
    verdict(max(sizes) <= limit and every and not overlap, "bist/groups",
            f"controller groups of {', '.join(map(str, sizes))} macros, "
            f"{'disjoint' if not overlap else 'overlapping'}, {bin(union).count('1')} of {macros} covered; "
            f"limit {limit}")


# IR DROP
def read_ir(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        return None, f"no report.json in {folder}"
    check = json.loads(report.read_text()).get("checks", {}).get("ir")
    if not check:
        return None, f"{report} has no ir check (it did not run)"
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and found:
            drops[item["name"].split("/", 1)[1]] = float(found.group(1))
    if not drops:
        return None, f"ir in {report} gave no drop ({check.get('status')})"
    return drops, ""


# The solver's voltage at each instance's supply terminal. A ground net's drop is its
# rise above 0 V, taken as a share of the power net's supply.
def read_pin_drops(folder, instances):
    ir = Path(folder) / "ir"
    supplies = {}
    for log in ir.glob("*.log"):
        found = re.search(r"Supply voltage\s*:\s*([-\d.eE+]+)", log.read_text())
        if found:
            supplies[log.stem] = float(found.group(1))
    supply = max(supplies.values(), default=0.0)
    drops = {}
    if supply <= 0:
        return drops
    for net, volts in supplies.items():
        table = ir / f"{net}.voltage.csv"
        if not table.is_file():
            continue
        with table.open(newline="") as stream:
            for row in csv.DictReader(stream):
                name = row["Instance"].replace("\\", "")
                if name not in instances:
                    continue
                voltage = float(row["Voltage"])
                drop = 100 * ((volts - voltage) if volts > 0 else voltage) / supply
                drops[(name, net)] = max(drop, drops.get((name, net), 0.0))
    return drops


def check_ir(level, layout, signoff_dir, partition_signoff, plan):
    own_limit = plan["ir"]["top_pct"] if level == TOP else plan["ir"]["partition_pct"]
    drops, reason = read_ir(signoff_dir) if signoff_dir else (None, "no sign-off folder given")
    if drops is None:
        unmeasured("ir/level", reason)
    else:
        nets = ", ".join(f"{net} {pct:.3f}%" for net, pct in sorted(drops.items()))
        verdict(max(drops.values()) <= own_limit, "ir/level", f"{nets} of the supply; limit {own_limit:g}%")
    if level != TOP:
        return

    total = plan["ir"]["total_pct"]
    if drops is None:
        unmeasured("ir/total", "no drop figures at the top")
        return
    if layout is None:
        unmeasured("ir/total", "no final layout to name the partition instances")
        return
    instances = {inst["name"]: inst["master"] for inst in layout["hard"] if inst["kind"] == "partition"}
    own = {}
    for master in sorted(set(instances.values())):
        if master not in partition_signoff:
            unmeasured("ir/total", f"no sign-off folder of {master}")
            return
        own[master], reason = read_ir(partition_signoff[master])
        if own[master] is None:
            unmeasured("ir/total", f"{master}: {reason}")
            return

    # Where the solver gave no voltage at a partition's pins, the top's worst drop on
    # the net stands in for it, which can only overstate the sum.
    at_pins = read_pin_drops(signoff_dir, instances)
    sums = []
    bounded = 0
    for name, master in sorted(instances.items()):
        for net, pct in own[master].items():
            top = at_pins.get((name, net))
            where = "at its pins"
            if top is None:
                top = drops.get(net, max(drops.values()))
                where = "worst on the net"
                bounded += 1
            sums.append((top + pct, name, net, top, where, pct))
    worst = max(sums)
    text = (f"worst {worst[0]:.3f}% at {worst[1]} {worst[2]} (top {worst[3]:.3f}% {worst[4]}, "
            f"own {worst[5]:.3f}%), {len(sums)} partition nets; limit {total:g}%")
    if bounded:
        text += f"; {bounded} took the top's worst drop, with no voltage at their pins"
    verdict(worst[0] <= total, "ir/total", text)


def main():
    parser = argparse.ArgumentParser(description="Targets of the plan that sign-off does not measure.")
    parser.add_argument("level")
    parser.add_argument("--layout", required=True, help="dump of the final layout (scripts/dump_layout.tcl)")
    parser.add_argument("--outline", help="floorplan outline report")
    parser.add_argument("--chains", help="scan chain report")
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--signoff", help="sign-off output folder of the level")
    parser.add_argument("--bist-log", help="log of the BIST activity run")
    parser.add_argument("--bist-rtl", help="BIST controller source")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DUMP",
                        help="layout dump of a partition, at the top")
    parser.add_argument("--partition-signoff", action="append", default=[], metavar="NAME=DIR",
                        help="sign-off output folder of a partition, at the top")
    parser.add_argument("--settings", help="TOML file that overrides targets of the plan")
    parser.add_argument("--without-ir", action="store_true",
                        help="leave out the drop shares, which need a whole sign-off run; they print as NOT RUN")
    args = parser.parse_args()

    plan = copy.deepcopy(PLAN)
    if args.settings:
        merge(plan, tomllib.loads(Path(args.settings).read_text()))

    partitions = {}
    for entry in args.partition:
        name, path = entry.split("=", 1)
        if Path(path).is_file():
            partitions[name] = read_dump(path)
    partition_signoff = dict(entry.split("=", 1) for entry in args.partition_signoff)

    if Path(args.layout).is_file():
        layout = read_dump(args.layout)
        if layout.get("design") != args.level:
            raise SystemExit(f"check_targets: {args.layout} holds {layout.get('design')}, not {args.level}")
        check_utilization(args.level, layout, args.outline, plan)
        check_channels(args.level, layout, plan)
        check_outline(args.level, layout, plan)
        check_slvt(args.level, layout, partitions, plan)
        check_spares(args.level, layout, plan)
        check_scan(args.level, layout, args.chains, args.netlist, plan)
    else:
        layout = None
        items = LAYOUT_ITEMS_TOP if args.level == TOP else LAYOUT_ITEMS_PARTITION
        for item in items:
            unmeasured(item, f"no dump of the final layout ({args.layout})")
    check_bist(args.level, args.bist_log, args.bist_rtl, plan)
    if args.without_ir:
        print(f"{'NOT RUN':<7} ir/*{'':<18} drop shares left out: they read a whole sign-off run's ir reports")
    else:
        check_ir(args.level, layout, args.signoff, partition_signoff, plan)

    for ok, item, text in results:
        print(f"{'PASS' if ok else 'FAIL':<4} {item:<22} {text}")
    failed = sum(1 for ok, item, text in results if not ok)
    left = " (drop shares not run)" if args.without_ir else ""
    print(f"check_targets {args.level}: {f'{failed} failed' if failed else 'all passed'}{left}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
