#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "bist", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views_of(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", "notes.rst"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return [f"{level}/{name}" for name in names]


# Hashes of a stage's inputs as the flow records them: sha256sum lines, then the settings.
def read_record(path):
    record = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and len(words[0]) == 64:
            record[words[1]] = words[0]
    return record


class Check:
    def __init__(self, root):
        self.root = root
        self.failed = []
        self.passed = 0

    def verdict(self, good, item, text):
        print(f"{'ok' if good else 'FAIL':<5} {item:<44} {text}")
        if good:
            self.passed += 1
        else:
            self.failed.append(item)

    # A view must be a file with something in it; a link counts by its target.
    def view(self, name):
        path = self.root / name
        if not path.exists():
            self.verdict(False, f"view:{name}", "missing")
        elif not path.is_file():
            self.verdict(False, f"view:{name}", "not a file")
        elif path.stat().st_size == 0:
            self.verdict(False, f"view:{name}", "empty")
        else:
            self.verdict(True, f"view:{name}", f"{path.stat().st_size} bytes")

    def some(self, pattern):
        found = sorted(self.root.glob(pattern))
        if not found:
            self.verdict(False, f"view:{pattern}", "no file")
        for path in found:
            self.view(str(path.relative_to(self.root)))

    # The file must be the one that the record names by its file name.
    def recorded(self, item, path, record_path, basename):
        if not record_path.is_file():
            self.verdict(False, item, f"no record {record_path}")
            return
        record = read_record(record_path)
        matches = [(name, digest) for name, digest in record.items() if Path(name).name == basename]
        if not matches:
            self.verdict(False, item, f"{record_path} names no {basename}")
        elif not path.is_file():
            self.verdict(False, item, f"no {path}")
        else:
            digest = sha256(path)
            names = ", ".join(name for name, _ in matches)
            if all(expected == digest for _, expected in matches):
                self.verdict(True, item, f"as the layout read it ({names} in {record_path})")
            else:
                self.verdict(False, item, f"differs from {names} in {record_path}")


def main():
    parser = argparse.ArgumentParser(description="Completeness of the hand-off, and its views against what each "
                                     "layout was built from; writes the manifest when every item passes.")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="the level that holds the others")
    parser.add_argument("--partitions", nargs="*", default=[], help="levels placed in the top")
    parser.add_argument("--manifest", help="written only when every item passes, removed otherwise")
    args = parser.parse_args()

    root = Path(args.root)
    work = root / "work"
    check = Check(root)
    print(f"handoff_check: {root}, levels {' '.join(args.levels)}")

    # VIEWS
    for level in args.levels:
        for name in views_of(level):
            check.view(name)
        if level == args.top:
            for partition in args.partitions:
                check.view(f"{level}/budgets/{partition}.rst")
            check.view(f"{level}/pins.rst")
            check.some(f"{level}/bist/*.log")

    # WHAT EACH LAYOUT WAS BUILT FROM
    # The constraints that were resolved must be those of the level's final stage, and
    # a partition's views those that the top's final stage read.
    for level in args.levels:
        check.recorded(f"record:{level}/constraints", work / level / "constraints.sdc",
                       work / level / "built_from.sha", f"{level}.sdc")
        if level in args.partitions:
            for name in [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]:
                check.recorded(f"record:{level}/{name}", root / level / name,
                               work / args.top / "built_from.sha", name)

    # MANIFEST
    manifest = Path(args.manifest) if args.manifest else None
    if check.failed:
        if manifest and manifest.exists():
            manifest.unlink()
        print(f"handoff_check: {len(check.failed)} failed, {check.passed} passed; no manifest written")
        sys.exit(1)
    if manifest:
        rows = []
        for level in args.levels:
            for path in sorted(p for p in (root / level).rglob("*") if p.is_file()):
                rows.append(f"{path.relative_to(root)}  {path.stat().st_size}  {sha256(path)}")
        manifest.write_text("file  size  sha256\n" + "\n".join(rows) + "\n")
        print(f"handoff_check: {check.passed} passed; manifest of {len(rows)} files in {manifest}")
    else:
        print(f"handoff_check: {check.passed} passed; no manifest asked for")


if __name__ == "__main__":
    main()
