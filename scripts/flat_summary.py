#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

CHECKS = ("slack", "boundary", "budget", "inside")


def glob_regex(pattern):
    parts = (".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.compile("".join(parts) + r"\Z")


def read_figures(folder):
    with open(folder / "figures.csv", newline="") as handle:
        return {row["key"]: row["value"] for row in csv.DictReader(handle)}


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def number(text):
    return float(text) if text else None


# PENDING
# Rows of signoff/pending whose key starts with "flat/". Keys with a colon belong to
# the sign-off command. A budget row is also covered port by port, by keys of the
# form flat/budget/INSTANCE/PORT/MODE.
class Pending:
    def __init__(self, path):
        self.rows = []
        self.used = set()
        if path and Path(path).exists():
            for line in Path(path).read_text().splitlines():
                key = line.split(maxsplit=1)[0] if line.strip() else ""
                if key.startswith("flat:"):
                    raise SystemExit(f"flat_summary: {key} has a colon; write flat/CHECK/ITEM")
                if key.startswith("flat/"):
                    self.rows.append((key, glob_regex(key)))

    def covers(self, key):
        for pattern, regex in self.rows:
            if regex.match(key):
                self.used.add(pattern)
                return True
        return False

    def unused(self):
        return [pattern for pattern, _ in self.rows if pattern not in self.used]


def status(key, failed, pending):
    if not failed:
        return "pass"
    return "pending" if pending.covers(key) else "FAIL"


# PORT BUDGETS
# For each key the first entry whose name and mode match binds, as in the
# sign-off configuration. Budgets are in ps.
def load_budgets(specs):
    budgets = {}
    for spec in specs:
        module, _, path = spec.rpartition("=")
        path = Path(path)
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("timing", {}).get("port", [])
        budgets[module or path.stem] = [dict(entry, regex=glob_regex(entry["name"])) for entry in entries]
    return budgets


def port_budget(entries, port, direction, mode, period, end=1):
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not entry["regex"].match(port):
            continue
        if f"{direction}_ns" in entry:
            return 1000.0 * entry[f"{direction}_ns"][end]
        if f"{direction}_pct" in entry:
            return period * entry[f"{direction}_pct"][end] / 100.0
    return None


# An input's earliest arrival after the partition's mean clock, in a hold run,
# against the budget's lower end
def min_budget_rows(folder, figures, budgets, mode, pending):
    if not (folder / "ports.csv").exists():
        yield f"flat/budget/*/min/{mode}", None, None, None, f"no ports.csv in {folder}", "FAIL"
        return
    period = float(figures["period_ps"])
    groups = {}
    for row in read_rows(folder / "ports.csv"):
        if row["partition"] not in budgets:
            continue
        budget = port_budget(budgets[row["partition"]], row["port"], "input", mode, period, end=0)
        if budget is None:
            continue
        group = groups.setdefault(row["instance"], {"ports": [], "untimed": 0})
        if not row["arrival_min_ps"]:
            group["untimed"] += 1
            continue
        used = float(row["arrival_min_ps"]) - float(figures[f"mean_clock_ps/{row['instance']}"])
        group["ports"].append((used - budget, row["port"], used, budget))

    for instance, group in sorted(groups.items()):
        key = f"flat/budget/{instance}/input_min/{mode}"
        ports = sorted(group["ports"])
        if not ports:
            yield key, None, None, 0, f"no timed port, {group['untimed']} untimed", status(key, True, pending)
            continue
        misses = [entry for entry in ports if entry[0] < 0]
        margin, port, used, budget = ports[0]
        detail = f"{port} {used:.1f} after the mean clock, at least {budget:.0f}; {len(ports)} timed, {group['untimed']} untimed"
        yield key, margin, None, len(misses), detail, status(key, bool(misses), pending)


# An input uses its arrival after the partition's mean clock. An output uses what
# the top leaves of the period after its required time, less the uncertainty,
# which is the output delay that the partition's SDC states.
def budget_rows(folder, figures, budgets, mode, pending):
    if not (folder / "ports.csv").exists():
        yield f"flat/budget/*/{mode}", None, None, None, f"no ports.csv in {folder}", "FAIL"
        return
    period = float(figures["period_ps"])
    uncertainty = number(figures.get("setup_uncertainty_ps"))
    groups = {}
    for row in read_rows(folder / "ports.csv"):
        if row["partition"] not in budgets:
            continue
        instance, port, direction = row["instance"], row["port"], row["direction"]
        budget = port_budget(budgets[row["partition"]], port, direction, mode, period)
        if budget is None:
            continue
        group = groups.setdefault((instance, direction), {"ports": [], "untimed": 0})
        mean = float(figures[f"mean_clock_ps/{instance}"])
        if direction == "input" and row["arrival_ps"]:
            used = float(row["arrival_ps"]) - mean
        elif direction == "output" and row["required_ps"] and uncertainty is not None:
            used = period + mean - uncertainty - float(row["required_ps"])
        else:
            group["untimed"] += 1
            continue
        group["ports"].append((budget - used, port, used, budget))

    for (instance, direction), group in sorted(groups.items()):
        key = f"flat/budget/{instance}/{direction}/{mode}"
        ports = sorted(group["ports"])
        if not ports:
            yield key, None, None, 0, f"no timed port, {group['untimed']} untimed", status(key, True, pending)
            continue
        misses = [entry for entry in ports if entry[0] < 0]
        open_misses = [entry for entry in misses
                       if not pending.covers(f"flat/budget/{instance}/{entry[1]}/{mode}")]
        margin, port, used, budget = (open_misses or ports)[0]
        detail = f"{port} {used:.1f} of {budget:.0f}; {len(ports)} timed, {group['untimed']} untimed"
        state = status(key, bool(open_misses), pending)
        if misses and not open_misses:
            state = "pending"
        yield key, ports[0][0], None, len(misses), detail, state


# RUNS
def worst_path(path):
    rows = read_rows(path) if path.exists() else []
    return f"{rows[0]['startpoint']} -> {rows[0]['endpoint']}" if rows else ""


def run_rows(build, run, checks, budgets, pending):
    folder = build / run
    mode, corner = run.rsplit("-", 1)
    try:
        figures = read_figures(folder)
    except FileNotFoundError:
        key = f"flat/run/{mode}/{corner}"
        yield key, None, None, None, f"no figures in {folder}", status(key, True, pending)
        return
    check = figures["check"]

    if "slack" in checks:
        key = f"flat/slack/{check}/{mode}/{corner}"
        wns = float(figures["wns_ps"])
        yield (key, wns, float(figures["tns_ps"]), int(figures["violators"]), worst_path(folder / "worst.csv"),
               status(key, wns < 0, pending))

    if "boundary" in checks and "boundary_wns_ps" in figures:
        key = f"flat/boundary/{check}/{mode}/{corner}"
        boundary = number(figures["boundary_wns_ps"])
        yield (key, boundary, None, None, worst_path(folder / "boundary.csv"),
               status(key, boundary is not None and boundary < 0, pending))

    if "budget" in checks and check == "setup":
        yield from budget_rows(folder, figures, budgets, mode, pending)
    if "budget" in checks and check == "hold":
        yield from min_budget_rows(folder, figures, budgets, mode, pending)

    # Hold inside each copy against its partition timed alone in the same mode
    if "inside" in checks and check == "hold":
        for name, value in figures.items():
            if not name.startswith("inside_ps/"):
                continue
            instance = name.split("/", 1)[1]
            partition = figures.get(f"instance/{instance}")
            flat = float(value)
            try:
                alone = float(read_figures(build / f"alone-{partition}-{mode}")[f"inside_ps/{partition}"])
                detail = f"alone {alone:.1f}, flat {flat - alone:+.1f}"
            except (FileNotFoundError, KeyError):
                detail = f"no run alone-{partition}-{mode}"
            key = f"flat/inside/hold/{instance}/{mode}"
            yield key, flat, None, None, detail, status(key, flat < 0, pending)


def cell(value):
    if value is None:
        return ""
    return f"{value:.1f}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build/flat"))
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--runs", nargs="+", help="MODE-CORNER folders; default every mode at slow and fast")
    parser.add_argument("--budget", action="append", default=[], help="MODULE=FILE.toml with [[timing.port]]")
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--pending")
    args = parser.parse_args()

    checks = set(args.checks.split(","))
    budgets = load_budgets(args.budget)
    pending = Pending(args.pending)
    runs = args.runs or [f"{mode}-{corner}" for mode in args.modes for corner in ("slow", "fast")]

    table = []
    for run in runs:
        for key, worst, tns, count, detail, state in run_rows(args.build, run, checks, budgets, pending):
            table.append((key, cell(worst), cell(tns), cell(count), state, detail))

    header = ("key", "worst_ps", "tns_ps", "count", "status", "detail")
    widths = [max(len(row[i]) for row in table + [header]) for i in range(5)]
    for row in [header] + table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)) + "  " + row[5])

    for key in pending.unused():
        print(f"note: pending row {key} matches no failure and should be removed")
    failures = sum(row[4] == "FAIL" for row in table)
    listed = sum(row[4] == "pending" for row in table)
    print(f"{len(table) - failures - listed} passed, {listed} pending (failing, listed in signoff/pending), {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
