#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def paragraph(text):
    return textwrap.fill(text, 88, break_on_hyphens=False) + "\n"


def rst_table(header, body):
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule]) + "\n"


# Report of the SRAM query in the func session: "srams N", then "input N PINS" and "output N PINS".
def read_sram_ports(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] not in ("srams", "input", "output"):
            raise InputError(f"{path}: unparsed line: {line}")
        found[words[0]] = (int(words[1]), words[2:])
    if set(found) != {"srams", "input", "output"}:
        raise InputError(f"{path}: lacks {', '.join(sorted({'srams', 'input', 'output'} - set(found)))}")
    return found


def read_derates(path, macros):
    derates = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set_timing_derate .*-(early|late) ([\d.]+) \[get_lib_cells \{(\S+)/\S+\}\]", line)
        if found and found.group(3) in macros:
            derates.setdefault(found.group(3), {})[found.group(1)] = float(found.group(2))
    return derates


def exceptions_left_out(path):
    count = 0
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", line) and \
                re.search(r" -(to|through) ", line):
            count += 1
    return count


# {macro: (mW, file)} from the configuration and the file it includes
def macro_power(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    power = {name: (value, str(path)) for name, value in config.get("power", {}).get("macro_mw", {}).items()}
    if "include" in config:
        power = {**macro_power(Path(config["include"])), **power}
    return power


def signoff_sentence(report_path, gds, level):
    if not report_path or not Path(report_path).is_file():
        return f"No sign-off report was read for {level} ({report_path or 'none given'})."
    report = json.loads(Path(report_path).read_text())
    verdict = report.get("verdict", "without a verdict")
    key = next((name for name in report.get("inputs", {}) if name.endswith(f"/{level}.gds")), None)
    if key is None:
        return f"The sign-off report {report_path} (SIGNOFF {verdict}) names no GDS of {level}."
    same = report["inputs"][key] == sha256(gds)
    return (f"The sign-off run of {report_path} (SIGNOFF {verdict}) read "
            f"{'this GDS' if same else 'another GDS than this one'} ({key}).")


def main():
    parser = argparse.ArgumentParser(description="Notes of one level's hand-off folder: which views rest on "
                                     "the typical-only SRAM models.")
    parser.add_argument("level")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="SRAMs placed in this level")
    parser.add_argument("--partitions", nargs="*", default=[], help="hardened partitions placed in this level")
    parser.add_argument("--sram-ports", required=True, help="report of the func session's SRAM query")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--signoff", help="report.json of the level's sign-off run")
    args = parser.parse_args()

    level = args.level
    folder = Path(args.folder)
    func_sdc = folder / f"{level}_func.sdc"
    gds = folder / f"{level}.gds"
    try:
        ports = read_sram_ports(args.sram_ports)
        derates = read_derates(func_sdc, args.macros)
        power = macro_power(Path(args.config))
        left_out = exceptions_left_out(func_sdc)
        signed = signoff_sentence(args.signoff, gds, level)
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"handoff_notes: {error}")

    macros = ", ".join(args.macros)
    count = ports["srams"][0]
    title = f"{level} notes"
    text = [title, "=" * len(title), ""]
    text.append(paragraph(
        f"The level holds {count} SRAM{'s' if count != 1 else ''} ({macros}). The kit gives them a typical "
        f"Liberty view only, which every corner's session read, and an abstract without a layout. Every "
        f"figure that rests on that model is an estimate."))
    if args.partitions:
        text.append(paragraph(
            f"The partitions ({', '.join(args.partitions)}) are read as their own views at each corner, and "
            f"these rest on the same kind of model for their own SRAMs. Their notes are in their folders."))

    derate = "; ".join(f"{name} {d.get('early', 1):g} early and {d.get('late', 1):g} late"
                       for name, d in sorted(derates.items())) or "none found"
    body = [
        (f"{level}_slow.lib, {level}_fast.lib", "estimate: the typical SRAM view stood in at SS and FF"),
        (f"{level}_typical.lib", "estimate: typical SRAM view at its own corner"),
        (f"{level}_func.sdc, _bist.sdc, _shift.sdc", f"SRAM cell derate: {derate}"),
        (f"{level}.gds", "SRAM cells are empty: the real macros go in their place"),
        (f"{level}.lef, {level}.v, {level}.spef", "not used: abstract, netlist and wires only"),
    ]
    text.append(rst_table(("view", "SRAM model"), body))

    inputs, input_pins = ports["input"]
    outputs, output_pins = ports["output"]
    if inputs == 0 and outputs == 0:
        text.append(paragraph(
            "No port's path starts or ends at an SRAM without a register between (the func session's "
            "fanout of the inputs and fanin of the outputs, clocks aside and test controls held), so the "
            "port arcs of the Liberty views pass through no SRAM. The SRAM model sets the level's internal "
            "timing, which the views take as met, and the load of the SRAM clock pins on the tree."))
    else:
        shown = ", ".join((input_pins + output_pins)[:8])
        text.append(paragraph(
            f"{inputs} input and {outputs} output paths meet an SRAM pin without a register between "
            f"({shown}{' and more' if inputs + outputs > 8 else ''}). The arcs of these ports in the Liberty "
            f"views rest directly on the SRAM model."))

    watts = ", ".join(f"{name} {power[name][0]:g} mW in {power[name][1]}" for name in args.macros if name in power)
    text.append(paragraph(
        f"Sign-off counts each SRAM at a fixed power ({watts or f'none configured in {args.config}'}), so the "
        f"power figures and the drop that rests on them are estimates too."))
    if left_out:
        text.append(paragraph(
            f"The Liberty views leave out the {left_out} path exceptions of the SDC that end on a clock or "
            f"run through a pin (set_max_delay and set_false_path with -to or -through), so they may be "
            f"tighter than the SDC."))
    text.append(paragraph(signed))
    (folder / "notes.rst").write_text("\n".join(text))
    print(f"handoff_notes: {level}: {folder / 'notes.rst'}")


if __name__ == "__main__":
    main()
