#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

from flat_summary import Pending, glob_regex, load_budgets, port_budget, read_figures, run_rows

MODES = ("func", "bist", "shift")
COLUMNS = {
    "slow": ["instance", "partition", "port", "direction", "arrival_ps", "required_ps"],
    "fast": ["instance", "partition", "port", "direction", "arrival_min_ps"],
}


class InputError(Exception):
    pass


# PORT GROUPS
# The rows of the plan's budget table. A port belongs to the first group whose
# partition and direction are its own, whose modes hold the run's mode and one of
# whose names matches it as a glob. Control and data share a prefix, so data
# comes first. Norm's groups name its ports' prefixes, as its budget file does,
# so that a renamed port matches nothing.
GROUPS = [
    ("tile ``bc_in_data``", "tmu_tile", "input", MODES, ["bc_in_data*"]),
    ("tile ``ld_in_data``", "tmu_tile", "input", MODES, ["ld_in_data*"]),
    ("tile ``bc_in_``, ``ld_in_`` control", "tmu_tile", "input", MODES, ["bc_in_*", "ld_in_*"]),
    ("tile ``bist_`` inputs, ``rst``", "tmu_tile", "input", MODES, ["bist_*", "rst"]),
    ("tile ``bc_out_``, ``ld_out_``", "tmu_tile", "output", MODES, ["bc_out_*", "ld_out_*"]),
    ("tile ``res_``", "tmu_tile", "output", MODES, ["res_*"]),
    ("tile ``bist_fail``", "tmu_tile", "output", MODES, ["bist_fail*"]),
    ("tile ``scan_in``, func", "tmu_tile", "input", ("func", "bist"), ["scan_in*"]),
    ("tile ``scan_out``, func", "tmu_tile", "output", ("func", "bist"), ["scan_out*"]),
    ("tile ``scan_in``, shift", "tmu_tile", "input", ("shift",), ["scan_in*"]),
    ("tile ``scan_out``, shift", "tmu_tile", "output", ("shift",), ["scan_out*"]),
    ("norm inputs", "tmu_norm", "input", MODES, ["raw_*", "gate_*", "cfg_*", "bist_*", "rst"]),
    ("norm outputs", "tmu_norm", "output", MODES, ["raw_*", "gate_*", "out_*", "cfg_*", "bist_*"]),
    ("norm ``scan_in``, func", "tmu_norm", "input", ("func", "bist"), ["scan_in*"]),
    ("norm ``scan_out``, func", "tmu_norm", "output", ("func", "bist"), ["scan_out*"]),
    ("norm ``scan_in``, shift", "tmu_norm", "input", ("shift",), ["scan_in*"]),
    ("norm ``scan_out``, shift", "tmu_norm", "output", ("shift",), ["scan_out*"]),
]

# Inputs outside the table. They must carry no figure in any run, or they would
# need a row of their own.
UNTIMED = {
    "tmu_tile": ["scan_en", "test_mode", "tile_id*", "fwd_en"],
    "tmu_norm": ["scan_en", "test_mode"],
}


def group_of(partition, port, direction, mode):
    for index, (_, group_partition, group_direction, modes, names) in enumerate(GROUPS):
        if (group_partition, group_direction) == (partition, direction) and mode in modes \
                and any(glob_regex(name).match(port) for name in names):
            return index
    if direction == "input" and any(glob_regex(name).match(port) for name in UNTIMED.get(partition, [])):
        return None
    raise InputError(f"{partition} {direction} {port} in {mode} matches no port group")


# RUNS
def figure(figures, key, where):
    if key not in figures:
        raise InputError(f"no {key} in {where}/figures.csv")
    try:
        return float(figures[key])
    except ValueError:
        raise InputError(f"unparsed {key} in {where}/figures.csv: {figures[key]!r}")


def value(row, key, path, line):
    try:
        return float(row[key]) if row[key] else None
    except ValueError:
        raise InputError(f"{path}:{line}: unparsed {key} {row[key]!r}")


# Margins of every timed port of every copy in one run, in the summary's terms:
# the upper end at slow, the lower end of the inputs at fast.
def run_margins(build, mode, corner, budgets):
    folder = build / f"{mode}-{corner}"
    try:
        figures = read_figures(folder)
    except (FileNotFoundError, KeyError) as error:
        raise InputError(f"cannot read {folder}/figures.csv: {error}")
    expected = "setup" if corner == "slow" else "hold"
    if figures.get("check") != expected or figures.get("mode") != mode:
        raise InputError(f"{folder} is not a {expected} run in {mode}")
    period = figure(figures, "period_ps", folder)
    uncertainty = figure(figures, "setup_uncertainty_ps", folder) if corner == "slow" else None

    path = folder / "ports.csv"
    margins = []
    untimed = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS[corner]:
            raise InputError(f"{path}: header {reader.fieldnames} is not {COLUMNS[corner]}")
        for row in reader:
            line = reader.line_num
            if None in row or None in row.values():
                raise InputError(f"{path}:{line}: expected {len(COLUMNS[corner])} fields")
            instance, partition, port, direction = row["instance"], row["partition"], row["port"], row["direction"]
            if partition not in budgets:
                raise InputError(f"{path}:{line}: no budget file for {partition}")
            if figures.get(f"instance/{instance}") != partition:
                raise InputError(f"{path}:{line}: {instance} is not a copy of {partition} in {folder}/figures.csv")
            if direction not in ("input", "output") or (corner == "fast" and direction != "input"):
                raise InputError(f"{path}:{line}: unexpected direction {direction!r}")
            mean = figure(figures, f"mean_clock_ps/{instance}", folder)
            group = group_of(partition, port, direction, mode)

            if corner == "slow" and direction == "input":
                arrival = value(row, "arrival_ps", path, line)
                used = None if arrival is None else arrival - mean
            elif corner == "slow":
                required = value(row, "required_ps", path, line)
                used = None if required is None else period + mean - uncertainty - required
            else:
                arrival = value(row, "arrival_min_ps", path, line)
                used = None if arrival is None else arrival - mean

            if group is None:
                if used is not None:
                    raise InputError(f"{path}:{line}: {instance}/{port} is timed but in no port group")
                continue
            budget = port_budget(budgets[partition], port, direction, mode, period, end=1 if corner == "slow" else 0)
            if budget is None:
                raise InputError(f"{path}:{line}: {partition} {port} has no {direction} budget in {mode}")
            if used is None:
                untimed.append((group, instance, port))
                continue
            margin = budget - used if corner == "slow" else used - budget
            margins.append((group, margin, instance, port, direction, budget))
    return margins, untimed


# The least margin of each copy and direction, as flat_summary.py prints it
def check_summary(build, budgets, margins):
    mine = {}
    for (mode, corner), entries in margins.items():
        for _, margin, instance, _, direction, _ in entries:
            side = direction if corner == "slow" else "input_min"
            key = f"flat/budget/{instance}/{side}/{mode}"
            mine[key] = min(margin, mine.get(key, margin))
    theirs = {}
    for mode, corner in margins:
        for key, worst, _, _, detail, _ in run_rows(build, f"{mode}-{corner}", {"budget"}, budgets, Pending(None)):
            if worst is None:
                raise InputError(f"flat_summary.py has no figure for {key}: {detail}")
            theirs[key] = worst
    if mine != theirs:
        differ = sorted(key for key in mine.keys() | theirs.keys() if mine.get(key) != theirs.get(key))
        raise InputError("least margins differ from flat_summary.py: " +
                         ", ".join(f"{key} {mine.get(key)} against {theirs.get(key)}" for key in differ))
    return len(theirs)


# TABLE
def ps(number):
    text = f"{number:.1f}"
    return text[:-2] if text.endswith(".0") else text


# Margins are compared at the 0.1 ps of the reports. Without that, the same path
# in func and shift differs in the last bits through the period.
def least(entries, group):
    found = [entry for entry in entries if entry[1] == group]
    if not found:
        return "", "", ""
    margin, _, instance, port, _, _ = min(found, key=lambda entry: (round(entry[0], 1), entry[2], entry[3]))
    modes = [mode for mode in MODES if any(entry[2:5] == (instance, port, mode) and
                                           round(entry[0], 1) == round(margin, 1) for entry in found)]
    budgets = "/".join(ps(value) for value in sorted({entry[5] for entry in found}))
    return budgets, f"{margin:.1f}", f"{instance} {port} ({', '.join(modes)})"


def table(margins, untimed):
    upper = [(margin, group, instance, port, mode, budget)
             for (mode, corner), entries in margins.items() if corner == "slow"
             for group, margin, instance, port, _, budget in entries]
    lower = [(margin, group, instance, port, mode, budget)
             for (mode, corner), entries in margins.items() if corner == "fast"
             for group, margin, instance, port, _, budget in entries]
    header = ("port group", "budget ps", "SS margin", "least at", "lower ps", "FF margin", "least at", "untimed")
    rows = []
    for index, group in enumerate(GROUPS):
        budget, slow_margin, slow_at = least(upper, index)
        lower_end, fast_margin, fast_at = least(lower, index)
        pins = {(instance, port) for (mode, corner), entries in untimed.items() if corner == "slow"
                for entry, instance, port in entries if entry == index}
        rows.append((group[0], budget, slow_margin, slow_at, lower_end, fast_margin, fast_at, str(len(pins))))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build/flat"))
    parser.add_argument("--budget", action="append", help="MODULE=FILE.toml with [[timing.port]]")
    args = parser.parse_args()

    specs = args.budget or [f"{name}=signoff/{name}.toml" for name in ("tmu_tile", "tmu_norm")]
    try:
        budgets = load_budgets(specs)
        margins = {}
        untimed = {}
        for mode in MODES:
            for corner in ("slow", "fast"):
                margins[mode, corner], untimed[mode, corner] = run_margins(args.build, mode, corner, budgets)
        copies = check_summary(args.build, budgets, margins)
    except (InputError, OSError) as error:
        print(f"budget_margins: {error}", file=sys.stderr)
        return 1

    print(table(margins, untimed))
    print(f"budget_margins: {copies} least margins per copy agree with flat_summary.py", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
