import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def spare_for(report, function):
    with open(report) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split()[:3] != ["function", "master", "spare"]:
        sys.exit(f"{report}: not a change report")
    for line in lines[1:]:
        fields = line.split()
        if fields and fields[0] == function:
            return fields[2]
    sys.exit(f"{report}: no function {function}")


def hold(text, instance, pin, value):
    for statement in STATEMENT.finditer(text):
        kind, name, pins = statement.groups()
        if name.lstrip("\\").strip() != instance:
            continue
        nets = dict(PIN.findall(pins))
        net = nets.get(pin, "")
        if not net:
            sys.exit(f"{instance} ({kind}) has no net on {pin}")
        end = text.rindex("endmodule")
        tie = f"  assign {net} = 1'b{value};\n"
        held = text[:statement.start()] + text[statement.end():end] + tie + text[end:]
        return held, kind, net
    sys.exit(f"no instance {instance}")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with one register of a change taken out and its output held.")
    parser.add_argument("--report", required=True, help="change report that maps functions to spare cells")
    parser.add_argument("--function", required=True, help="register's name in the patch netlist")
    parser.add_argument("--pin", default="QN")
    parser.add_argument("--value", choices=["0", "1"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    instance = spare_for(args.report, args.function)
    with open(args.netlist) as source:
        text = source.read()
    text, kind, net = hold(text, instance, args.pin, args.value)
    with open(args.copy, "w") as target:
        target.write(text)
    print(f"{args.function} ({instance}, {kind}) taken out, {net} held at {args.value}")


if __name__ == "__main__":
    main()
