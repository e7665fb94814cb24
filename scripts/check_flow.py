#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ITEM_LINE = re.compile(r"^(ok|FAIL)\s+(\S+)(?:\s+(.*))?$")
CHECK = "flow"


class ReportError(Exception):
    pass


def read_report(path):
    items = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = ITEM_LINE.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: not an item line: {line}")
        verdict, item, detail = match.groups()
        items.append((verdict == "ok", item, detail or ""))
    if not items:
        raise ReportError(f"{path}: no items")
    return items


# Rows are KEY and reason. This script's keys are flow/LEVEL/ITEM, without a colon,
# because keys with colons belong to the sign-off command and are left to it.
def read_pending(path):
    rows = []
    if not Path(path).exists():
        return rows
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if fields[0].startswith(f"{CHECK}:"):
            raise ReportError(f"{path}:{number}: {fields[0]} has a colon; write {CHECK}/LEVEL/ITEM")
        parts = fields[0].split("/", 2)
        if len(parts) < 2 or parts[0] != CHECK:
            continue
        if len(fields) < 2:
            raise ReportError(f"{path}:{number}: {fields[0]} has no reason")
        name = parts[1]
        item = parts[2] if len(parts) == 3 else "*"
        rows.append({"key": fields[0], "name": name, "item": item, "reason": fields[1], "used": False})
    return rows


def covers(row, level, item):
    return fnmatch.fnmatchcase(level, row["name"]) and fnmatch.fnmatchcase(item, row["item"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"),
                        help="a level and the layout check's report on it; may be repeated")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
        reports = [(level, read_report(path)) for level, path in args.report]
    except (OSError, ReportError) as error:
        print(f"check_flow: {error}", file=sys.stderr)
        return 2

    failed = 0
    for level, items in reports:
        for ok, item, detail in items:
            if ok:
                continue
            listed = [row for row in rows if covers(row, level, item)]
            for row in listed:
                row["used"] = True
            if listed:
                print(f"pending  {CHECK}/{level}/{item}  {detail}  [{listed[0]['reason']}]")
            else:
                print(f"FAIL     {CHECK}/{level}/{item}  {detail}")
                failed += 1
        passed = sum(1 for ok, _, _ in items if ok)
        print(f"{level}: {passed} of {len(items)} items passed")

    # A row can only be judged on a level whose report was read.
    levels = [level for level, _ in reports]
    stale = [row for row in rows if not row["used"] and any(fnmatch.fnmatchcase(level, row["name"]) for level in levels)]
    for row in stale:
        print(f"STALE    {row['key']}  nothing fails under it; remove the row from {args.pending}")

    if failed or stale:
        print(f"check_flow: {failed} failures not pending, {len(stale)} stale rows")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
