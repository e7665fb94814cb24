import argparse
import re
import sys

STATEMENT = re.compile(r"^(\s*\w+\s+)(\\\S+\s|\w+)(\s*\()", re.M)


def report_registers(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = lines[0].split() if lines else []
    if header[:3] != ["function", "master", "spare"] or "register" not in header:
        sys.exit(f"{path}: not a change report with registers")
    column = header.index("register")
    pairs = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) > column and fields[column] != "-":
            pairs[fields[2]] = fields[column]
    return pairs


def synthesis_names(path):
    names = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                names[fields[0]] = fields[2]
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with the spare cells that a change made registers named as synthesis names them.")
    parser.add_argument("--report", required=True, help="change report (function, master, spare, ..., register)")
    parser.add_argument("--registers", required=True, help="synthesis register record of the changed RTL")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    pairs = report_registers(args.report)
    names = synthesis_names(args.registers)
    with open(args.netlist) as source:
        text = source.read()
    for spare, register in sorted(pairs.items()):
        if register not in names:
            sys.exit(f"{args.registers}: synthesis kept no register {register}")
        new = "\\" + names[register] + " "
        found = [m for m in STATEMENT.finditer(text) if m.group(2).lstrip("\\").strip() == spare]
        if len(found) != 1:
            sys.exit(f"{len(found)} instances named {spare}")
        match = found[0]
        text = text[:match.start(2)] + new + text[match.end(2):]
        print(f"{spare} named {names[register]} ({register})")
    with open(args.copy, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
