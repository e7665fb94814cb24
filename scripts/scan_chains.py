#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\\\S+"                      # escaped identifier, up to the next blank
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\S",
    re.S,
)

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ICG)")
# Spare cells for metal-only changes (flow/spares.tcl). One whose output a change
# has connected is a register like any other.
SPARE = re.compile(r"^\\?spare_\d+_\d+$")
SPARE_OUTPUTS = ("Q", "QN")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


# PARSER
def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def read_netlist(path, modules):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' near token {position}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def number():
        return int(take())

    def reference(module):
        # One operand of a connection: a net, a bit or part of a bus, a constant or a concatenation
        token = take()
        if token == "{":
            bits = []
            while peek() != "}":
                bits.extend(reference(module))
                if peek() == ",":
                    take()
            take("}")
            return bits
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            count = int(width) if width else 32
            if any(c in "xXzZ?" for c in digits):
                return ["1'bx"] * count
            as_int = int(digits, base)
            return [f"1'b{(as_int >> i) & 1}" for i in range(count - 1, -1, -1)]
        if token[0].isdigit():
            raise NetlistError(f"{path}: unsized constant {token} in a connection")
        net = name(token)
        if peek() == "[":
            take()
            high = number()
            low = high
            if peek() == ":":
                take()
                low = number()
            take("]")
            step = -1 if high >= low else 1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        return module.bits(net)

    def declaration(module, kind):
        span = None
        if peek() == "[":
            take()
            msb = number()
            take(":")
            lsb = number()
            take("]")
            span = (msb, lsb)
        while True:
            net = name(take())
            if span is not None:
                module.ranges[net] = span
            if kind in ("input", "output", "inout"):
                module.direction[net] = kind
            if peek() == ",":
                take()
                continue
            take(";")
            return

    while position < len(stream):
        token = take()
        if token != "module":
            raise NetlistError(f"{path}: expected a module, found '{token}'")
        module = Module(name(take()))
        if peek() == "(":
            take()
            while peek() != ")":
                module.ports.append(name(take()))
                if peek() == ",":
                    take()
            take(")")
        take(";")

        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declaration(module, token)
                continue
            if token == "assign":
                target = reference(module)
                take("=")
                source = reference(module)
                take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
                continue

            # Instance: MASTER [#(...)] NAME (.PIN(expr), ...);
            master = name(token)
            if peek() == "#":
                take()
                depth = 0
                while True:
                    token = take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            instance = name(take())
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = name(take())
                take("(")
                pins[pin] = reference(module) if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            module.instances.append((master, instance, pins))
        modules[module.name] = module
    return modules


# CONNECTIVITY
class View:

    def __init__(self, module, modules):
        self.module = module
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for target, source in module.assigns:
            a, b = find(target), find(source)
            if a != b:
                parent[a] = b
        self.find = find

        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.clock_loads = defaultdict(list)
        self.mismatches = []
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    self.outputs[find(bit)].append(bit)
        for index, (master, instance, pins) in enumerate(module.instances):
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        self.mismatches.append(f"{instance}.{pin}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    if child.direction.get(pin) == "input":
                        # Verilog lines up the least significant bits when the widths differ.
                        for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                            self.loads[find(bit)].append((index, port_bit))
                    continue
                if pin == "CLK" and SCAN_FLOP.match(master):
                    self.clock_loads[find(bits[0])].append(index)
                if (pin == "SI" and SCAN_FLOP.match(master)) or (
                        pin == "A" and (BUFFER.match(master) or INVERTER.match(master))):
                    self.loads[find(bits[0])].append((index, pin))


class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlists")
        self.modules = modules
        self.top = top
        self.views = {}
        self.out_port = "scan_out"

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self.modules[name], self.modules)
        return self.views[name]

    def child_output_net(self, view, index, port_bit):
        master, instance, pins = view.module.instances[index]
        child = self.modules[master]
        match = re.match(r"(.*)\[(\d+)\]$", port_bit)
        base = match.group(1) if match and match.group(1) in child.ranges else port_bit
        if base not in pins:
            return None
        port_bits = child.bits(base)
        from_lsb = len(port_bits) - 1 - port_bits.index(port_bit)
        connected = pins[base]
        if from_lsb >= len(connected):
            return None
        return view.find(connected[len(connected) - 1 - from_lsb])

    def child_input_net(self, master, port_bit):
        return self.view(master).find(port_bit)

    # Endpoints reached from a net through buffers, inverters and partition ports: the
    # SI pin of a flop, or a scan output of the top. The stack holds one entry a level
    # below the top, as (module, instance index, parent module).
    def follow(self, stack, net, parity, seen):
        module_name = stack[-1][0] if stack else self.top
        view = self.view(module_name)
        key = (tuple(stack), net)
        if key in seen:
            return [("loop", net, parity)]
        seen.add(key)
        found = []
        for index, pin in view.loads.get(net, []):
            master, instance, pins = view.module.instances[index]
            if master in self.modules:
                inner = stack + [(master, index, module_name)]
                found.extend(self.follow(inner, self.child_input_net(master, pin), parity, seen))
            elif pin == "SI":
                found.append(("flop", list(stack), index, parity))
            else:
                output = pins.get("Y")
                if not output:
                    continue
                flip = 1 if INVERTER.match(master) else 0
                found.extend(self.follow(stack, view.find(output[0]), parity ^ flip, seen))
        for port_bit in view.outputs.get(net, []):
            if not stack:
                # Functional outputs are often driven through an inverter from a chain flop.
                if port_bit.split("[")[0] == self.out_port:
                    found.append(("out", port_bit, parity))
                continue
            master, index, parent_name = stack[-1]
            outer = stack[:-1]
            parent = self.view(parent_name)
            parent_net = self.child_output_net(parent, index, port_bit)
            if parent_net is not None:
                found.extend(self.follow(outer, parent_net, parity, seen))
        return found

    def instance_path(self, stack, index):
        names = []
        for master, child_index, parent_name in stack:
            names.append(self.modules[parent_name].instances[child_index][1])
        module_name = stack[-1][0] if stack else self.top
        names.append(self.modules[module_name].instances[index][1])
        return ".".join(names)

    def trace(self, port="scan_in", out_port="scan_out"):
        top = self.modules[self.top]
        if port not in top.direction:
            raise NetlistError(f"{self.top} has no port {port}")
        view = self.view(self.top)
        self.out_port = out_port
        chains = []
        used = {}
        for start in top.bits(port):
            bit = int(re.search(r"\[(\d+)\]$", start).group(1)) if "[" in start else 0
            chain = {"bit": bit, "flops": [], "inverters": 0, "problems": [], "end": None}
            stack = []
            net = view.find(start)
            visited = set()
            while True:
                reached = self.follow(stack, net, 0, set())
                real = [r for r in reached if r[0] != "loop"]
                if any(r[0] == "loop" for r in reached):
                    chain["problems"].append(f"combinational loop after {len(chain['flops'])} flops")
                if not real:
                    chain["problems"].append(
                        f"open after {len(chain['flops'])} flops: the net reaches no SI pin and no {out_port}")
                    break
                if len(real) > 1:
                    chain["problems"].append(
                        f"fork after {len(chain['flops'])} flops: {len(real)} endpoints")
                    break
                kind = real[0][0]
                if kind == "out":
                    _, port_bit, link_parity = real[0]
                    chain["inverters"] += link_parity
                    chain["end"] = port_bit
                    if port_bit != f"{out_port}[{bit}]" and port_bit != out_port:
                        chain["problems"].append(f"enters {start} and leaves {port_bit}")
                    break
                _, flop_stack, index, link_parity = real[0]
                chain["inverters"] += link_parity
                module_name = flop_stack[-1][0] if flop_stack else self.top
                flop_view = self.view(module_name)
                master, instance, pins = flop_view.module.instances[index]
                path = self.instance_path(flop_stack, index)
                if (tuple((s[0], s[1]) for s in flop_stack), index) in visited:
                    chain["problems"].append(f"{path} reached twice")
                    break
                visited.add((tuple((s[0], s[1]) for s in flop_stack), index))
                if "QN" in pins:
                    output, inverting = pins["QN"], True
                elif "Q" in pins:
                    output, inverting = pins["Q"], False
                else:
                    chain["problems"].append(f"{path} has no Q or QN connected")
                    break
                context = ".".join(self.modules[p].instances[i][1] for _, i, p in flop_stack)
                chain["flops"].append({"path": path, "master": master, "inverting": inverting,
                                       "context": context, "module": module_name,
                                       "name": instance})
                if path in used:
                    chain["problems"].append(f"{path} is also in chain {used[path]}")
                used[path] = bit
                stack = list(flop_stack)
                net = flop_view.find(output[0])
            chain["length"] = len(chain["flops"])
            chain["inversions"] = chain["inverters"] + sum(f["inverting"] for f in chain["flops"])
            chains.append(chain)
        chains.sort(key=lambda c: c["bit"])
        return chains, used

    def scan_flops(self):
        scan, other, spares = [], [], []

        def walk(module_name, prefix):
            for master, instance, pins in self.modules[module_name].instances:
                if master in self.modules:
                    walk(master, prefix + instance + ".")
                elif SPARE.match(instance) and (SCAN_FLOP.match(master) or PLAIN_SEQUENTIAL.match(master)) \
                        and not any(pins.get(pin) for pin in SPARE_OUTPUTS):
                    spares.append(prefix + instance)
                elif SCAN_FLOP.match(master):
                    scan.append(prefix + instance)
                elif PLAIN_SEQUENTIAL.match(master):
                    other.append((prefix + instance, master))

        walk(self.top, "")
        return scan, other, spares

    def clock_gates(self):
        gates = []

        def walk(module_name, prefix):
            view = self.view(module_name)
            for index, (master, instance, pins) in enumerate(view.module.instances):
                if master in self.modules:
                    walk(master, prefix + [instance])
                elif master.startswith("ICG"):
                    enable = pins.get("ENA", [None])[0]
                    gated = self.clocked_flops(view, pins.get("GCLK", [None])[0])
                    gates.append({"path": prefix + [instance], "master": master, "enable": enable,
                                  "module": module_name,
                                  "flops": [".".join(prefix + [view.module.instances[i][1]]) for i in gated]})

        walk(self.top, [])
        return gates

    def clocked_flops(self, view, net):
        if net is None:
            return []
        flops, pending, seen = [], [view.find(net)], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            flops.extend(view.clock_loads.get(current, []))
            for index, pin in view.loads.get(current, []):
                master, _, pins = view.module.instances[index]
                if pin == "A" and "Y" in pins:
                    pending.append(view.find(pins["Y"][0]))
        return flops


# CHAIN REPORTS
def read_report(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            fields = line.split()
            if len(fields) < 5:
                continue
            clock, port, length, first, last = fields[:5]
            unescape = lambda text: re.sub(r"\\(.)", r"\1", text)
            rows[int(port)] = {"clock": clock, "length": int(length),
                               "first": unescape(first), "last": unescape(last)}
    if header[:3] != ["clock", "port", "length"]:
        raise NetlistError(f"{path}: not a chain report")
    return rows


# Only the flops that a chain holds in the module itself count, partitions apart.
def check_against_report(chains, report, label):
    problems = []
    traced = {}
    for chain in chains:
        own = [f["name"] for f in chain["flops"] if f["context"] == ""]
        traced[chain["bit"]] = own
    for port, row in sorted(report.items()):
        own = traced.get(port)
        if own is None:
            problems.append(f"{label}: report names chain {port}, which is not traced")
            continue
        if len(own) != row["length"]:
            problems.append(f"{label}: chain {port} is {len(own)} flops, the report has {row['length']}")
            continue
        if own and (own[0] != row["first"] or own[-1] != row["last"]):
            problems.append(f"{label}: chain {port} runs {own[0]} to {own[-1]}, "
                            f"the report {row['first']} to {row['last']}")
    for port, own in traced.items():
        if port not in report and own:
            problems.append(f"{label}: chain {port} ({len(own)} flops) is not in the report")
    return problems


# Runs of consecutive flops in one instance, as (context, module, count, first, last)
def segments(chain):
    runs = []
    for flop in chain["flops"]:
        if runs and runs[-1][0] == flop["context"]:
            runs[-1][2] += 1
            runs[-1][4] = flop["name"]
        else:
            runs.append([flop["context"], flop["module"], 1, flop["name"], flop["name"]])
    return runs


def compress(bits):
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in runs)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="chain report of a module")
    parser.add_argument("--limit", type=int, default=350, help="longest chain allowed")
    parser.add_argument("--json", help="write the chains, ports and clock gates here")
    parser.add_argument("--table", help="write a table of the chains here")
    parser.add_argument("--members", help="write every chain's flops here, one a line")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    design = Design(modules, args.top)
    problems = []

    # FLAT CHAINS OF THE TOP
    chains, used = design.trace()
    for chain in chains:
        for problem in chain["problems"]:
            problems.append(f"{args.top}: chain {chain['bit']}: {problem}")
        if chain["length"] == 0 and not chain["problems"]:
            problems.append(f"{args.top}: chain {chain['bit']} holds no flop")

    over = [c for c in chains if c["length"] > args.limit]
    if over:
        problems.append(f"{args.top}: {len(over)} chains over {args.limit} flops, the longest "
                        f"{max(c['length'] for c in over)}: {compress([c['bit'] for c in over])}")

    for module_name in sorted(design.views):
        for mismatch in design.views[module_name].mismatches:
            problems.append(f"{module_name}: {mismatch}")

    scan, other, spares = design.scan_flops()
    unchained = [name for name in scan if name not in used]
    for name in unchained[:20]:
        problems.append(f"{args.top}: scan flop {name} is in no chain")
    if len(unchained) > 20:
        problems.append(f"{args.top}: {len(unchained) - 20} more scan flops in no chain")

    # EACH MODULE AGAINST ITS OWN REPORT
    reports = {}
    for item in args.report:
        module_name, path = item.split("=", 1)
        if not os.path.isfile(path):
            problems.append(f"no chain report {path} for {module_name}")
            continue
        reports[module_name] = read_report(path)
    for module_name, report in reports.items():
        if module_name not in modules:
            problems.append(f"report given for {module_name}, which no netlist holds")
            continue
        if module_name == args.top:
            problems.extend(check_against_report(chains, report, module_name))
            continue
        alone, _ = Design(modules, module_name).trace()
        problems.extend(check_against_report(alone, report, module_name))
        for chain in alone:
            for problem in chain["problems"]:
                problems.append(f"{module_name} alone: chain {chain['bit']}: {problem}")

    # FLAT SEGMENTS AGAINST THE PARTITION REPORTS
    for chain in chains:
        runs = segments(chain)
        chain["segments"] = [{"context": r[0], "module": r[1], "length": r[2]} for r in runs]
        for context, module_name, count, first, last in runs:
            report = reports.get(module_name)
            if report is None or module_name == args.top:
                continue
            match = [p for p, row in report.items() if row["first"] == first and row["last"] == last]
            if not match:
                problems.append(f"{args.top}: chain {chain['bit']} runs {count} flops through "
                                f"{context} from {first} to {last}, which no {module_name} chain does")
            elif report[match[0]]["length"] != count:
                problems.append(f"{args.top}: chain {chain['bit']} has {count} flops in {context}, "
                                f"its chain {match[0]} {report[match[0]]['length']}")

    # CLOCK GATES
    gates = design.clock_gates()
    for gate in gates:
        view = design.view(gate["module"])
        gate["enable_on_chain"] = False
        if gate["enable"] is not None:
            enable = view.find(gate["enable"])
            for index, pin in view.loads.get(enable, []):
                master = view.module.instances[index][0]
                if pin == "SI" or master in modules:
                    gate["enable_on_chain"] = True
    gated = {name for gate in gates for name in gate["flops"]}
    for chain in chains:
        chain["gated"] = sum(f["path"] in gated for f in chain["flops"])

    top = modules[args.top]
    ports = [{"name": p, "direction": top.direction.get(p, "input"), "range": top.ranges.get(p)}
             for p in top.ports]
    masters = sorted({m for module in modules.values() for m, _, _ in module.instances
                      if m not in modules})
    connected = {m for module in modules.values() for m, _, pins in module.instances if pins}
    pinless = [m for m in masters if m not in connected]
    lengths = [c["length"] for c in chains]
    summary = {
        "top": args.top,
        "chains": len(chains),
        "flops": sum(lengths),
        "shortest": min(lengths) if lengths else 0,
        "longest": max(lengths) if lengths else 0,
        "odd_inversions": sum(c["inversions"] % 2 for c in chains),
        "inverters_on_links": sum(c["inverters"] for c in chains),
        "scan_flops": len(scan),
        "unchained": len(unchained),
        "other_sequential": len(other),
        "spare_flops": len(spares),
        "clock_gates": len(gates),
        "gated_flops": len(gated),
        "gated_on_chains": sum(c["gated"] for c in chains),
    }

    if args.json:
        with open(args.json, "w") as handle:
            listed = [{key: value for key, value in gate.items() if key != "flops"} | {"flops": len(gate["flops"])}
                      for gate in gates]
            json.dump({"summary": summary, "ports": ports, "masters": masters, "pinless": pinless,
                       "clock_gates": listed,
                       "other_sequential": other, "problems": problems,
                       "chains": [{"bit": c["bit"], "length": c["length"], "inversions": c["inversions"],
                                   "inverters": c["inverters"], "gated": c["gated"], "end": c["end"],
                                   "segments": c["segments"], "problems": c["problems"]}
                                  for c in chains]}, handle, indent=1)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"{'bit':>4} {'length':>6} {'inversions':>10} {'inverters':>9} {'gated':>5}  segments\n")
            for c in chains:
                through = " ".join(f"{s['context'] or args.top}:{s['length']}" for s in c["segments"])
                handle.write(f"{c['bit']:>4} {c['length']:>6} {c['inversions']:>10} {c['inverters']:>9} "
                             f"{c['gated']:>5}  {through}\n")
    if args.members:
        with open(args.members, "w") as handle:
            for c in chains:
                for position, flop in enumerate(c["flops"]):
                    handle.write(f"{c['bit']} {position} {flop['path']}\n")

    print(f"{args.top}: {summary['chains']} chains, {summary['flops']} flops, "
          f"{summary['shortest']} to {summary['longest']} a chain (limit {args.limit}), "
          f"{summary['odd_inversions']} chains with an odd inversion count, "
          f"{summary['inverters_on_links']} inverters on links, {summary['clock_gates']} clock gates "
          f"with {summary['gated_on_chains']} of their {summary['gated_flops']} flops on chains, "
          f"{summary['spare_flops']} spare flops left off")
    for problem in problems:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"scan_chains: {error}")
        sys.exit(2)
