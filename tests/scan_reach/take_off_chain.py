#!/usr/bin/env python3

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from edit_netlist import pin_span  # noqa: E402


def bypass(text, name):
    # The next flop on the chain takes this flop's scan input, and this flop's is tied low.
    start, end = pin_span(text, name, "SI")
    scan_in = text[start:end].strip()
    try:
        out_start, out_end = pin_span(text, name, "QN")
    except SystemExit:
        out_start, out_end = pin_span(text, name, "Q")
    scan_out = text[out_start:out_end].strip()
    links = list(re.finditer(r"\.SI\(\s*" + re.escape(scan_out) + r"\s*\)", text))
    # Repair may have put hold buffers between the flop and the next scan input.
    seen = set()
    while not links and scan_out not in seen:
        seen.add(scan_out)
        buffer = re.search(r"\bBUFx\w+\s+\S+\s*\(\s*\.A\(\s*" + re.escape(scan_out) + r"\s*\),\s*\.Y\(\s*([^)\s]+)\s*\)", text)
        if not buffer:
            break
        scan_out = buffer.group(1)
        links = list(re.finditer(r"\.SI\(\s*" + re.escape(scan_out) + r"\s*\)", text))
    if len(links) != 1:
        sys.exit(f"take_off_chain: {name} drives {len(links)} scan inputs directly, not one")
    link = links[0]
    text = text[:link.start()] + f".SI({scan_in})" + text[link.end():]
    start, end = pin_span(text, name, "SI")
    return text[:start] + "1'b0" + text[end:]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: take_off_chain.py CASE NETLIST OUT")
    case, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    # A case line is 'bypass FLOP', or 'reason ...' and 'expect ...', which the run
    # script reads.
    edits = 0
    with open(case) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("expect", "reason"):
                continue
            if words[0] == "bypass" and len(words) == 2:
                text = bypass(text, words[1])
            else:
                sys.exit(f"take_off_chain: cannot read '{line.strip()}'")
            edits += 1
    if edits == 0:
        sys.exit(f"take_off_chain: {case} holds no edit")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{case}: {edits} edit{'s' if edits > 1 else ''} applied to {source}")


if __name__ == "__main__":
    main()
