#!/usr/bin/env python3

import argparse
import itertools
import re
import sys
import time
from collections import defaultdict, namedtuple

import liberty_cells
import scan_chains

# Every collar's BIST select is held at 0, as in the func mode, and each functional
# path into an SRAM input is followed through the cells that still pass it. Buffers
# and inverters never count. Other cells are classed by their side inputs: a merge
# takes BIST data (a BIST bus register other than the select), a gate takes the
# select alone, and a folded cell mixes the select with functional signals.


class CheckError(Exception):
    pass


# CELL FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot read the function '{text}'")
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(1^{primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            result = token
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            raise CheckError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            result = f"(1^{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result}^{primary()})"
        return result

    def conjunction():
        result = exclusive()
        # Liberty also takes a blank between operands as AND.
        while peek() in ("*", "&", "!", "(") or (peek() is not None and re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{conjunction()})"
        return result

    source = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read the function '{text}'")
    evaluate = eval(f"lambda v: {source}")
    table = [evaluate(bits) for bits in itertools.product((0, 1), repeat=len(names))]
    return names, table


class Logic:
    """Truth table of one output of a combinational cell."""

    def __init__(self, names, table):
        self.names = names
        self.table = table
        self.identity = len(names) == 1 and table in ([0, 1], [1, 0])

    def value(self, known):
        # Three-valued: None where an input or the result is unknown.
        free = [i for i, name in enumerate(self.names) if known.get(name) is None]
        results = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = [known.get(name) for name in self.names]
            for i, bit in zip(free, bits):
                values[i] = bit
            results.add(self.table[self.index(values)])
            if len(results) > 1:
                return None
        return results.pop()

    def passes(self, pin, known):
        # True if some value of the unknown side inputs lets the pin reach the output.
        target = self.names.index(pin)
        free = [i for i, name in enumerate(self.names) if i != target and known.get(name) is None]
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = [known.get(name) for name in self.names]
            for i, bit in zip(free, bits):
                values[i] = bit
            values[target] = 0
            low = self.table[self.index(values)]
            values[target] = 1
            if self.table[self.index(values)] != low:
                return True
        return False

    @staticmethod
    def index(values):
        result = 0
        for bit in values:
            result = (result << 1) | bit
        return result


# NETLIST
class Level:
    def __init__(self, module, cells, boxes):
        self.module = module
        self.cells = cells
        self.boxes = boxes
        self.logic = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in module.assigns:
            a, b = find(target), find(source)
            if a != b:
                parent[a] = b
        self.find = find

        self.driver = {}
        self.problems = []
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    self.driver[find(bit)] = ("port", bit)
        for index, (master, name, pins) in enumerate(module.instances):
            cell = cells.get(master)
            if cell is None:
                if pins:
                    raise CheckError(f"{name}: no library cell {master}")
                continue
            for pin, bits in pins.items():
                if pin not in cell.outputs:
                    continue
                for bit in bits:
                    net = find(bit)
                    if net in self.driver and self.driver[net] != ("cell", index, pin):
                        self.problems.append(f"net {net} has two drivers")
                    self.driver[net] = ("cell", index, pin)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.logic:
            cell = self.cells[master]
            text = cell.functions.get(pin)
            if text is None:
                raise CheckError(f"{master} has no function on {pin}")
            self.logic[key] = Logic(*compile_function(text))
        return self.logic[key]

    def input_net(self, pins, pin):
        bits = pins.get(pin)
        if not bits:
            return None
        return self.find(bits[0])


# THE RULE
# One multiplexer level is one merge on every path, with at most one gate ahead of it
# on a data path (the AND half of a two-cell multiplexer). A select path may pass two
# gates: where a functional multiplexer is folded into the collar's, each leg's
# select is gated with the BIST select, and synthesis may derive one leg from the
# other (NOR2 of the gated select and the BIST select). No gate or folded cell may
# follow the merge.
DATA_GATES = 1
SELECT_GATES = 2

Path = namedtuple("Path", "merges decode late kind cells")


def bound(kind):
    return SELECT_GATES if kind == "select" else DATA_GATES


def registers(path):
    return sum(1 for cell in path.cells if cell[2] == "register")


def rank(path):
    return (registers(path), path.merges, path.late, path.decode - bound(path.kind), path.decode, len(path.cells))


def failing(path):
    return registers(path) > 0 or path.merges > 1 or path.late > 0 or path.decode > bound(path.kind)


# TRACE
class Trace:
    def __init__(self, level, select, bist):
        self.level = level
        self.select = select
        self.bist = bist
        self.constant = {}
        self.depends = {}
        self.paths = {}
        self.untraced = []

    def cell_of(self, net):
        entry = self.level.driver.get(net)
        if entry is None or entry[0] == "port":
            return None
        _, index, pin = entry
        master, name, pins = self.level.module.instances[index]
        return master, name, pins, pin, self.level.cells[master]

    # Value in functional mode: the select registers at 0, constants and tie cells.
    def value(self, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.constant:
                continue
            found = self.cell_of(current)
            if found is None:
                self.constant[current] = None
                continue
            master, name, pins, pin, cell = found
            if cell.kind != "logic" or master in self.level.boxes:
                result = None
                if self.select.search(name) and cell.kind == "flop":
                    function = cell.functions.get(pin, "")
                    result = 1 if function.startswith("IQN") or function.startswith("!") else 0
                self.constant[current] = result
                continue
            logic = self.level.function(master, pin)
            if expanded:
                active.discard(current)
                self.constant[current] = logic.value({p: self.known(pins, p) for p in logic.names})
                continue
            if current in active:
                raise CheckError(f"combinational loop through {name}")
            active.add(current)
            stack.append((current, True))
            for p in logic.names:
                n = self.level.input_net(pins, p)
                if n is not None and n not in ("1'b0", "1'b1") and n not in self.constant:
                    stack.append((n, False))
        return self.constant[net]

    def known(self, pins, pin):
        net = self.level.input_net(pins, pin)
        if net is None:
            return None
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        return self.constant.get(net)

    # Which kinds of source a net depends on, structurally: 'select', 'data', 'function'.
    def dependence(self, net):
        if net in self.depends:
            return self.depends[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.depends:
                continue
            found = self.cell_of(current)
            if found is None:
                port = self.level.driver.get(current)
                self.depends[current] = frozenset(["function"] if port else [])
                continue
            master, name, pins, pin, cell = found
            if cell.kind != "logic" or master in self.level.boxes:
                if self.select.search(name):
                    kinds = ["select"]
                elif self.bist.search(name):
                    kinds = ["data"]
                else:
                    kinds = ["function"]
                self.depends[current] = frozenset(kinds)
                continue
            inputs = [self.level.input_net(pins, p) for p in sorted(cell.inputs)]
            inputs = [n for n in inputs if n is not None and n not in ("1'b0", "1'b1")]
            if not expanded:
                if current in active:
                    raise CheckError(f"combinational loop through {name}")
                active.add(current)
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.depends)
                continue
            active.discard(current)
            kinds = set()
            for n in inputs:
                kinds |= self.depends.get(n, frozenset())
            self.depends[current] = frozenset(kinds)
        return self.depends[net]

    # Worst path from every functional source into a net, as a dict of source to Path.
    def worst(self, net, wrapper):
        key = (net, wrapper)
        if key in self.paths:
            return self.paths[key]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if (current, wrapper) in self.paths:
                continue
            if expanded:
                active.discard(current)
                self.paths[(current, wrapper)] = self.combine(current, wrapper)
                continue
            if current in active:
                raise CheckError(f"combinational loop at net {current}")
            found = self.cell_of(current)
            if found is None or found[4].kind != "logic" or found[0] in self.level.boxes:
                self.paths[(current, wrapper)] = self.start(current, wrapper)
                continue
            master, name, pins, pin, cell = found
            logic = self.level.function(master, pin)
            active.add(current)
            stack.append((current, True))
            for p in logic.names:
                n = self.level.input_net(pins, p)
                if n is not None and n not in ("1'b0", "1'b1") and (n, wrapper) not in self.paths:
                    stack.append((n, False))
        return self.paths[key]

    def start(self, net, wrapper):
        if net in ("1'b0", "1'b1"):
            return None
        entry = self.level.driver.get(net)
        if entry is None:
            self.untraced.append(f"net {net} has no driver")
            return None
        if entry[0] == "port":
            return {entry[1]: Path(0, 0, 0, None, ())}
        _, index, pin = entry
        master, name, pins = self.level.module.instances[index]
        cell = self.level.cells[master]
        if self.select.search(name) or self.bist.search(name):
            return None
        if cell.kind == "logic" and master not in self.level.boxes:
            return None
        cells = ()
        if cell.kind in ("flop", "latch", "state") and wrapper and name.startswith(wrapper):
            # A register inside the collar counts as an extra cycle on the pin.
            cells = ((name, master, "register"),)
        return {name: Path(0, 0, 0, None, cells)}

    def role(self, logic, pins, pin):
        if logic.identity:
            return None
        side = set()
        for q in logic.names:
            m = self.level.input_net(pins, q)
            if q != pin and m is not None and m not in ("1'b0", "1'b1"):
                side |= self.dependence(m)
        if "data" in side:
            return "merge"
        if side == {"select"}:
            return "gate"
        if "select" in side:
            return "folded"
        return None

    def combine(self, net, wrapper):
        master, name, pins, pin, cell = self.cell_of(net)
        logic = self.level.function(master, pin)
        known = {p: self.known(pins, p) for p in logic.names}
        for p in logic.names:
            n = self.level.input_net(pins, p)
            if n is not None and n not in self.constant:
                self.value(n)
                known[p] = self.known(pins, p)

        entries = []
        for p in logic.names:
            n = self.level.input_net(pins, p)
            if n is None or n in ("1'b0", "1'b1"):
                continue
            inner = self.paths.get((n, wrapper))
            if inner and logic.passes(p, known):
                entries.append((self.role(logic, pins, p), inner))
        if not entries:
            return None
        if len(entries) == 1 and entries[0][0] is None:
            return entries[0][1]

        # A source that reaches a merge on two or more of its inputs steers the legs,
        # so it is a select of that multiplexer; any other source is its data.
        reach = defaultdict(int)
        for role, inner in entries:
            if role == "merge":
                for source in inner:
                    reach[source] += 1

        best = {}
        for role, inner in entries:
            for source, path in inner.items():
                merges, decode, late, kind, cells = path
                if role == "merge":
                    merges += 1
                    kind = kind or ("select" if reach[source] > 1 else "data")
                elif role == "gate" and merges == 0:
                    decode += 1
                elif role in ("gate", "folded") and merges > 0:
                    late += 1
                if role in ("merge", "gate") or (role == "folded" and merges > 0):
                    cells = cells + ((name, master, role),)
                candidate = Path(merges, decode, late, kind, cells)
                if source not in best or rank(candidate) > rank(best[source]):
                    best[source] = candidate
        return best


# REPORT
def describe(source, path):
    if not path.cells:
        return f"from {source}: no collar cell"
    kind = f" ({path.kind})" if path.kind else ""
    chain = ", ".join(f"{name} ({master}, {role})" for name, master, role in reversed(path.cells))
    return f"from {source}{kind}: {path.merges} merge, {path.decode} gate ahead, {path.late} after: {chain}"


def worst_of(paths, kinds=None):
    chosen = sorted((source, path) for source, path in paths.items() if kinds is None or path.kind in kinds)
    if not chosen:
        return None
    return max(chosen, key=lambda item: (failing(item[1]), rank(item[1])))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Check the BIST collar in front of every SRAM input.")
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--box", action="append", default=[], help="module kept as a black box")
    parser.add_argument("--select", default=r"(^|\.)bist_sel_q(\$|$)",
                        help="register names of the collar select")
    parser.add_argument("--bist", default=r"(^|\.)bist_[a-z]+_q(\[\d+\])*(\$|$)",
                        help="register names of the BIST bus")
    parser.add_argument("--report", help="write every pin's worst path here")
    args = parser.parse_args()
    started = time.time()

    cells = liberty_cells.read_all(args.liberty)
    print(f"{args.level}: read {len(args.liberty)} Liberty files, {len(cells)} cells")
    modules = {}
    scan_chains.read_netlist(args.netlist, modules)
    if args.level not in modules:
        raise CheckError(f"{args.netlist} holds no module {args.level}")
    for box in args.box:
        if box in modules:
            raise CheckError(f"{box} is meant to be a black box, but the netlist defines it")
        if box not in cells:
            raise CheckError(f"no view of the black box {box}")
    level = Level(modules[args.level], cells, set(args.box))
    trace = Trace(level, re.compile(args.select), re.compile(args.bist))

    srams = [(index, instance) for index, instance in enumerate(level.module.instances)
             if cells.get(instance[0]) is not None and cells[instance[0]].kind == "memory"]
    selects = [name for master, name, pins in level.module.instances
               if trace.select.search(name) and cells.get(master) and cells[master].kind == "flop"]
    print(f"{args.level}: {args.netlist}, {len(level.module.instances)} instances, {len(srams)} SRAMs, "
          f"collar select registers: {', '.join(selects) or 'none'}")
    problems = list(level.problems)
    if not srams:
        problems.append("no SRAM in the netlist")
    if not selects:
        problems.append(f"no register matches the select pattern {args.select}")

    results = []
    for index, (master, name, pins) in srams:
        cell = cells[master]
        wrapper = name.rsplit(".", 1)[0] + "." if "." in name else ""
        for pin in sorted(cell.inputs - cell.clocks):
            bits = pins.get(pin)
            if not bits:
                problems.append(f"{name}.{pin} is not connected")
                continue
            for position, bit in enumerate(bits):
                label = f"{name}.{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else f"{name}.{pin}"
                before = len(trace.untraced)
                paths = trace.worst(level.find(bit), wrapper)
                if len(trace.untraced) > before:
                    problems.append(f"{label}: {trace.untraced[-1]}")
                    continue
                if paths is None:
                    problems.append(f"{label}: no functional source reaches the pin")
                    continue
                results.append((label, paths))

    failures = []
    allowed = []
    shapes = defaultdict(int)
    for label, paths in results:
        source, path = worst_of(paths)
        if failing(path):
            failures.append((label, source, path))
        selects = [p for p in paths.values() if p.kind == "select"]
        if not failing(path) and any(p.decode > DATA_GATES for p in selects):
            allowed.append(label)
        data = max((p.decode for p in paths.values() if p.kind != "select"), default=0)
        select = max((p.decode for p in selects), default=0)
        late = max(p.late for p in paths.values())
        shapes[(max(p.merges for p in paths.values()), data, select, late)] += 1

    if args.report:
        with open(args.report, "w") as handle:
            for label, paths in results:
                source, path = worst_of(paths)
                line = f"{label}: {describe(source, path)}"
                decode = worst_of(paths, ("select",))
                if decode is not None and decode[0] != source:
                    line += f"; select {describe(*decode)}"
                handle.write(line + "\n")

    print(f"{args.level}: {len(srams)} SRAMs, {len(results)} pins traced "
          f"(merges, data gates, select gates, cells after the merge):")
    for (merges, data, select, late), count in sorted(shapes.items()):
        print(f"{args.level}:   {count} pins at ({merges}, {data}, {select}, {late})")
    listed = ", ".join(allowed[:8]) + (" ..." if len(allowed) > 8 else "")
    print(f"{args.level}: {len(allowed)} pins accepted under the decode allowance "
          f"({SELECT_GATES} select gates ahead of the merge){': ' + listed if allowed else ''}")
    worst = max(((label, *worst_of(paths)) for label, paths in results),
                key=lambda item: (failing(item[2]), rank(item[2])), default=None)
    if worst is not None:
        print(f"{args.level}: worst pin {worst[0]} {describe(worst[1], worst[2])}")
    for label, source, path in failures:
        print(f"  FAIL {label} {describe(source, path)}")
    for problem in problems:
        print(f"  UNTRACED {problem}")
    verdict = "FAIL" if failures or problems else "pass"
    print(f"{args.level}: collar check {verdict}: {len(failures)} failing pins, {len(problems)} untraced "
          f"({time.time() - started:.1f} s)")
    return 1 if failures or problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, scan_chains.NetlistError, OSError) as error:
        print(f"check_collar: {error}")
        sys.exit(2)
