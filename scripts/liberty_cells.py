#!/usr/bin/env python3

import gzip
import re

STATEMENT = re.compile(
    r"(\{)"
    r"|(\})"
    r"|\b(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)"
    r"|\bclock_gating_integrated_cell\s*:\s*\"?(\w+)"
    r"|\bfunction\s*:\s*\"([^\"]*)\""
    r"|\bclock\s*:\s*(true)"
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.kind = "logic"          # logic, flop, latch, clock_gate, memory

    @property
    def sequential(self):
        return self.kind != "logic"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    # Tables make up most of a library, so only lines that can matter are scanned.
    lines = [line for line in text.split("\n")
             if "{" in line or "}" in line or "direction" in line or "function" in line
             or "clock" in line]
    text = "\n".join(lines)
    stack = []
    cell = None
    pin = None
    pending = None
    for match in STATEMENT.finditer(text):
        opening, closing, group, argument, direction, gating, function, clock = match.groups()
        if opening:
            stack.append(pending)
            pending = None
            continue
        if closing:
            if stack:
                finished = stack.pop()
                if finished is not None and finished[0] == "cell":
                    cell = None
                elif finished is not None and finished[0] in ("pin", "bus") and finished[2]:
                    pin = None
            continue
        if group:
            # Groups inside timing and power tables do not matter here.
            if group == "cell":
                cell = cells.setdefault(argument, Cell(argument))
                pending = ("cell", argument, False)
            elif cell is not None and group in ("pin", "bus"):
                outer = pin is not None
                if not outer:
                    pin = argument
                pending = (group, argument, not outer)
            elif cell is not None and group in ("ff", "statetable") and cell.kind == "logic":
                cell.kind = "flop" if group == "ff" else "state"
                pending = (group, argument, False)
            elif cell is not None and group == "latch" and cell.kind == "logic":
                cell.kind = "latch"
                pending = (group, argument, False)
            elif cell is not None and group == "memory":
                cell.kind = "memory"
                pending = (group, argument, False)
            else:
                pending = (group, argument, False)
            continue
        if cell is None:
            continue
        if gating:
            cell.kind = "clock_gate"
        elif pin is not None and direction:
            if direction == "input":
                cell.inputs.add(pin)
            elif direction in ("output", "inout"):
                cell.outputs.add(pin)
        elif pin is not None and function is not None:
            cell.functions[pin] = function
        elif pin is not None and clock:
            cell.clocks.add(pin)
    return cells


def read_all(paths):
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    return cells
