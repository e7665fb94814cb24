#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys
import time

MACROS = 42
CYCLE_LIMIT = 20000
ENABLE_LIMIT = 12
MARCH_OPERATIONS = 10      # March C- operations per word and background
BACKGROUNDS = 2

KINDS = ("stuck-at", "transition", "coupling")

OPSTORE = re.compile(r"u_opstore\.g_half\[(\d)\]\.g_plane\[(\d)\]\.g_bank\[(\d)\]\.u_mem\.u_sram$")
TILE = re.compile(r"u_tile(\d)\.u_buf(\d)\.u_sram$")
NORM = re.compile(r"u_norm\.g_buffer\[(\d)\]\.g_\w+\.u_buf(\d)\.u_sram$")
NETLIST_SRAM = re.compile(r"^\s*(fakeram\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\(", re.M)

RTL_TOP = "tmu_bist_tb.dut"


def plain(name):
    return name.replace("\\", "").replace(" ", "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# Macro number of an SRAM instance path, or None: operand store half h, plane p, bank k
# is 16h + 8p + k, tile t buffer b is 32 + 2t + b and norm buffer b is 40 + b.
def macro_number(path):
    path = plain(path)
    match = OPSTORE.search(path)
    if match:
        half, plane, bank = map(int, match.groups())
        return 16 * half + 8 * plane + bank if half < 2 and plane < 2 and bank < 8 else None
    match = TILE.search(path)
    if match:
        tile, buffer = map(int, match.groups())
        return 32 + 2 * tile + buffer if tile < 4 and buffer < 2 else None
    match = NORM.search(path)
    if match:
        block, buffer = map(int, match.groups())
        return 40 + buffer if block == buffer and buffer < 2 else None
    return None


def group(macro):
    if macro < 32:
        return "operand store bank"
    if macro < 40:
        return f"tile {(macro - 32) // 2} buffer"
    return "norm buffer"


def shape(macro):
    return (256, 64) if macro < 32 else (64, 256)


# FAULT CASE
def read_case(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            try:
                macro, kind, row, column = int(words[0]), words[1], int(words[2]), int(words[3])
            except (IndexError, ValueError):
                sys.exit(f"{where}: expected 'macro kind row bit [options]'")
            options = words[4:]
            fault = {"macro": macro, "kind": kind, "row": row, "bit": column, "value": 1, "aggressor": None}
            while options:
                if options[0] == "value" and len(options) >= 2 and options[1] in ("0", "1"):
                    fault["value"] = int(options[1])
                    options = options[2:]
                elif options[0] == "aggressor" and len(options) >= 3:
                    try:
                        fault["aggressor"] = (int(options[1]), int(options[2]))
                    except ValueError:
                        sys.exit(f"{where}: aggressor takes a row and a bit")
                    options = options[3:]
                else:
                    sys.exit(f"{where}: unknown option '{options[0]}'")
            if not 0 <= macro < MACROS:
                sys.exit(f"{where}: no macro {macro}")
            if kind not in KINDS:
                sys.exit(f"{where}: kind must be one of {', '.join(KINDS)}")
            rows, width = shape(macro)
            cells = [(row, column)] + ([fault["aggressor"]] if fault["aggressor"] else [])
            if any(not (0 <= r < rows and 0 <= c < width) for r, c in cells):
                sys.exit(f"{where}: cell outside the {rows} x {width} macro")
            if (kind == "coupling") != (fault["aggressor"] is not None):
                sys.exit(f"{where}: a coupling fault, and only one, names its aggressor")
            if kind == "coupling" and fault["aggressor"][0] == row:
                sys.exit(f"{where}: aggressor and victim share a word, which a word write hides")
            faults.append(fault)
    if not faults:
        sys.exit(f"{path}: no faults")
    return faults


# SRAM PATHS
def rtl_paths():
    paths = {}
    for macro in range(32):
        paths[macro] = (f"{RTL_TOP}.u_opstore.g_half[{macro // 16}].g_plane[{(macro // 8) % 2}]"
                        f".g_bank[{macro % 8}].u_mem.u_sram")
    for tile in range(4):
        for buffer in range(2):
            paths[32 + 2 * tile + buffer] = f"{RTL_TOP}.u_tile{tile}.u_buf{buffer}.u_sram"
    paths[40] = f"{RTL_TOP}.u_norm.g_buffer[0].g_first.u_buf0.u_sram"
    paths[41] = f"{RTL_TOP}.u_norm.g_buffer[1].g_second.u_buf1.u_sram"
    return paths


def netlist_paths(top, tile, norm):
    paths = {}
    places = [(top, RTL_TOP)] + [(tile, f"{RTL_TOP}.u_tile{t}") for t in range(4)] + [(norm, f"{RTL_TOP}.u_norm")]
    for netlist, scope in places:
        with open(netlist) as handle:
            text = handle.read()
        for _, instance in NETLIST_SRAM.findall(text):
            instance = instance.strip()
            macro = macro_number(f"{plain(scope)}.{plain(instance)}")
            if macro is None:
                sys.exit(f"{netlist}: SRAM instance {instance} has no macro number")
            if macro in paths:
                sys.exit(f"{netlist}: macro {macro} found twice")
            paths[macro] = f"{scope}.{escaped(plain(instance))}"
    missing = sorted(set(range(MACROS)) - set(paths))
    if missing:
        sys.exit(f"netlists hold no SRAM for macros {', '.join(map(str, missing))}")
    return paths


def write_faults(args):
    paths = rtl_paths() if args.level == "rtl" else netlist_paths(*args.netlist)
    faults = read_case(args.case) if args.case else []
    source = f"{args.case} for the {args.level} run" if args.case else "no case, for a clean run"
    lines = [f"// Planted SRAM faults, generated by tests/bist/bist.py from {source}.",
             "module tmu_bist_faults (", "  input logic clk", ");", ""]

    # Storage is written at the falling edge, between the model's clock edges, so every
    # read sees the fault and every write of the cell is seen on the edge after it.
    for index, fault in enumerate(faults):
        memory = f"{paths[fault['macro']]}.mem"
        cell = f"{memory}[{fault['row']}][{fault['bit']}]"
        where = f"row {fault['row']} bit {fault['bit']}"
        if fault["kind"] == "stuck-at":
            lines += [f"  // macro {fault['macro']}: {where} stuck at {fault['value']}",
                      "  always @(negedge clk) begin",
                      f"    {cell} = 1'b{fault['value']};",
                      "  end", ""]
        elif fault["kind"] == "transition":
            lines += [f"  // macro {fault['macro']}: {where} cannot rise",
                      f"  logic seen_{index} = 1'bx;",
                      "  always @(negedge clk) begin",
                      f"    if (seen_{index} === 1'b0 && {cell} === 1'b1) begin",
                      f"      {cell} = 1'b0;",
                      "    end",
                      f"    seen_{index} = {cell};",
                      "  end", ""]
        else:
            aggressor = f"{memory}[{fault['aggressor'][0]}][{fault['aggressor'][1]}]"
            lines += [f"  // macro {fault['macro']}: a rise of row {fault['aggressor'][0]} bit "
                      f"{fault['aggressor'][1]} sets {where} to {fault['value']}",
                      f"  logic seen_{index} = 1'bx;",
                      "  always @(negedge clk) begin",
                      f"    if (seen_{index} === 1'b0 && {aggressor} === 1'b1) begin",
                      f"      {cell} = 1'b{fault['value']};",
                      "    end",
                      f"    seen_{index} = {aggressor};",
                      "  end", ""]
    lines += ["endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.level}: {len(faults)} faults planted ({source})")


# SIMULATION LOG
PATTERNS = {
    "macro": re.compile(r"^MACRO (\S+(?: \S+)*?) first (-?\d+) last (-?\d+) accesses (\d+) unknown (\d+)$"),
    "flags": re.compile(r"^APB (BIST_FAIL[01]) (\S+) pslverr (\S+)$"),
    "status": re.compile(r"^APB STATUS (\S+) pslverr (\S+) after the flags, BIST_FAIL (\S+)$"),
    "apb": re.compile(r"^APB (ID|COMMAND|STATUS) \S+ pslverr \S+( .*)?$"),
    "cycles": re.compile(r"^BIST cycles (\d+)$"),
    "most": re.compile(r"^BIST most_enabled (\d+) cycle (-?\d+)$"),
    "errors": re.compile(r"^BIST errors (\d+)$"),
    "end": re.compile(r"^BIST BENCH END$"),
}


def parse_log(path):
    found = {"macros": [], "flags": {}, "status": None, "cycles": None, "most": None, "errors": None,
             "end": False, "messages": [], "unparsed": []}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("ERROR") or "%Error" in line or line.startswith("Error"):
                found["messages"].append(line)
            if not line.startswith(("MACRO ", "APB ", "BIST ")):
                continue
            kind = next((k for k, p in PATTERNS.items() if p.match(line)), None)
            match = PATTERNS[kind].match(line) if kind else None
            if kind == "macro":
                name, first, last, accesses, unknown = match.groups()
                found["macros"].append((name, int(first), int(last), int(accesses), int(unknown)))
            elif kind == "flags":
                found["flags"][match.group(1)] = (match.group(2), match.group(3))
            elif kind == "status":
                found["status"] = match.groups()
            elif kind == "cycles":
                found["cycles"] = int(match.group(1))
            elif kind == "most":
                found["most"] = (int(match.group(1)), int(match.group(2)))
            elif kind == "errors":
                found["errors"] = int(match.group(1))
            elif kind == "end":
                found["end"] = True
            elif kind is None:
                found["unparsed"].append(line)
    return found


def hex_word(text):
    return int(text, 16) if re.fullmatch(r"[0-9a-fA-F]{8}", text) else None


def check(args):
    problems = []
    found = parse_log(args.sim_log)
    expected = set()
    if args.case:
        expected = {fault["macro"] for fault in read_case(args.case)}

    # SIMULATION
    if args.exit_status != 0:
        problems.append(f"the simulator exited with {args.exit_status}")
    if not found["end"]:
        problems.append("the bench did not reach its end")
    if found["errors"] is None:
        problems.append("no bench error count")
    elif found["errors"]:
        problems.append(f"{found['errors']} bench errors")
    problems += [f"simulator: {message}" for message in found["messages"][:10]]
    problems += [f"unparsed line: {line}" for line in found["unparsed"]]

    # FLAGS OVER APB
    flags = None
    words = []
    for register in ("BIST_FAIL0", "BIST_FAIL1"):
        if register not in found["flags"]:
            problems.append(f"no read of {register}")
            continue
        value, error = found["flags"][register]
        word = hex_word(value)
        if word is None:
            problems.append(f"{register} reads {value}, not a known value")
        if error != "0":
            problems.append(f"{register} read with pslverr {error}")
        words.append(word)
    if len(words) == 2 and None not in words:
        if words[1] >> 10:
            problems.append(f"BIST_FAIL1 bits 31:10 read {words[1] >> 10:x}, not 0")
        flags = words[0] | (words[1] & 0x3FF) << 32
    if found["status"] is None:
        problems.append("no STATUS read after the flags")
    elif flags is not None:
        value, error, bit = found["status"]
        if hex_word(value) is None or error != "0" or bit != str(int(flags != 0)):
            problems.append(f"STATUS {value} (pslverr {error}) has BIST_FAIL {bit} with flags {flags:011x}")

    # MACROS
    rows = {}
    for name, first, last, accesses, unknown in found["macros"]:
        macro = macro_number(re.sub(r"\.u_bist_monitor$", "", plain(name)))
        if macro is None:
            problems.append(f"monitor {name} is on no known macro")
        elif macro in rows:
            problems.append(f"macro {macro} has two monitors")
        else:
            rows[macro] = (re.sub(r"^tmu_bist_tb\.dut\.", "", re.sub(r"\.u_bist_monitor$", "", plain(name))),
                           first, last, accesses, unknown)
    for macro in range(MACROS):
        if macro not in rows:
            problems.append(f"macro {macro}: no monitor")
            continue
        _, first, last, accesses, unknown = rows[macro]
        operations = MARCH_OPERATIONS * BACKGROUNDS * shape(macro)[0]
        if first < 0:
            problems.append(f"macro {macro}: never enabled during BIST")
        elif accesses != operations:
            problems.append(f"macro {macro}: {accesses} enabled cycles, March C- on two backgrounds takes {operations}")
        if unknown:
            problems.append(f"macro {macro}: enable unknown in {unknown} cycles")
        if flags is not None:
            bit = flags >> macro & 1
            if bit != (macro in expected):
                problems.append(f"macro {macro}: fail flag {bit}, expected {int(macro in expected)}")

    # TOTALS
    if found["cycles"] is None:
        problems.append("no BIST cycle count")
    elif found["cycles"] >= CYCLE_LIMIT:
        problems.append(f"BIST took {found['cycles']} cycles, limit {CYCLE_LIMIT}")
    if found["most"] is None:
        problems.append("no count of enabled macros")
    elif found["most"][0] > ENABLE_LIMIT:
        problems.append(f"{found['most'][0]} macros enabled in one cycle, limit {ENABLE_LIMIT}")

    # LOG
    run = f"{len(expected)} planted faults from {args.case}" if args.case else "clean, no planted faults"
    out = [f"BIST over APB, {args.level}, {run}", ""]
    out += [f"simulation log  {args.sim_log}", f"simulator exit  {args.exit_status}"]
    if args.time:
        with open(args.time) as handle:
            out.append(f"run time        {handle.read().strip()}")
    for path in args.netlist:
        if os.path.exists(path):
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()[:12]
            written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
            out.append(f"netlist         {path} (sha256 {digest}, written {written} UTC)")
        else:
            problems.append(f"netlist {path} is gone")
    out += ["", f"{'macro':>5}  {'group':<18}  {'instance':<56}  {'first':>6}  {'last':>6}  {'accesses':>8}  "
            f"{'fail':>4}  {'expected':>8}"]
    for macro in range(MACROS):
        bit = "-" if flags is None else str(flags >> macro & 1)
        if macro in rows:
            instance, first, last, accesses, _ = rows[macro]
            out.append(f"{macro:>5}  {group(macro):<18}  {instance:<56}  {first:>6}  {last:>6}  {accesses:>8}  "
                       f"{bit:>4}  {int(macro in expected):>8}")
        else:
            out.append(f"{macro:>5}  {group(macro):<18}  {'(no monitor)':<56}  {'-':>6}  {'-':>6}  {'-':>8}  "
                       f"{bit:>4}  {int(macro in expected):>8}")
    out.append("")
    for register in ("BIST_FAIL0", "BIST_FAIL1"):
        if register in found["flags"]:
            out.append(f"{register}  {found['flags'][register][0]} (pslverr {found['flags'][register][1]})")
    if found["cycles"] is not None:
        out.append(f"total BIST cycles  {found['cycles']} (limit under {CYCLE_LIMIT}), "
                   "from the COMMAND.BIST setup phase to the STATUS read that returned BIST_DONE")
    exercised = [rows[m] for m in rows if rows[m][1] >= 0]
    if exercised:
        out.append(f"SRAM activity      cycles {min(r[1] for r in exercised)} to {max(r[2] for r in exercised)}")
    if found["most"] is not None:
        out.append(f"most macros enabled in one cycle  {found['most'][0]} (limit {ENABLE_LIMIT}), "
                   f"first at cycle {found['most'][1]}")
    out.append("")
    out += [f"problem: {problem}" for problem in problems]
    verdict = "BIST PASS" if not problems else f"BIST FAIL ({len(problems)} problems)"
    out.append(verdict)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Planted faults and the log of the BIST run.")
    commands = parser.add_subparsers(dest="command", required=True)

    faults = commands.add_parser("faults", help="write the fault module of one run")
    faults.add_argument("--level", choices=("rtl", "netlist"), required=True)
    faults.add_argument("--case", help="fault case; without it the module is empty")
    faults.add_argument("--netlist", nargs=3, metavar=("TOP", "TILE", "NORM"))
    faults.add_argument("--out", required=True)

    log = commands.add_parser("check", help="write the log of one run and judge it")
    log.add_argument("--sim-log", required=True)
    log.add_argument("--exit-status", type=int, required=True)
    log.add_argument("--level", required=True)
    log.add_argument("--case", help="fault case whose macros must fail; without it every flag must read 0")
    log.add_argument("--time", help="file with the simulator's wall time and peak memory")
    log.add_argument("--netlist", action="append", default=[])
    log.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "faults":
        if args.level == "netlist" and not args.netlist:
            sys.exit("bist.py: the netlist run needs --netlist TOP TILE NORM")
        write_faults(args)
        return 0
    problems = check(args)
    for problem in problems[:12]:
        print(f"  {problem}")
    if len(problems) > 12:
        print(f"  ... {len(problems) - 12} more in {args.out}")
    print(f"{args.level}: {'BIST PASS' if not problems else 'BIST FAIL'} ({args.out})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
