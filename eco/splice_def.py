#!/usr/bin/env python3
"""Put the routes of the ECO's changed nets into the ECO's DEF.

The scratch DEF holds the changed nets as routed by eco/eco_route.tcl, every
other signal net as a special net. Each changed net's entry in the NETS
section of the ECO's DEF is replaced by its routed entry, whose connections
must be the same; every other line stays as it is.
Usage: splice_def.py ECO_DEF SCRATCH_DEF CHANGED_NETS OUT_DEF
"""

import re
import sys


def fail(message):
    print(f"splice: error: {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(lines, path):
    """Index of the NETS section's first and last line, and its entries by name."""
    start = next((index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        fail(f"{path}: no NETS section")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            fail(f"{path}:{index + 1}: unparsed line in NETS: {line[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index)
        order.append(match.group(1))
        index += 1
    return start, end, entries, order


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    text = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    eco_path, scratch_path, changed_path, out_path = sys.argv[1:]
    eco = open(eco_path).read().split("\n")
    scratch = open(scratch_path).read().split("\n")
    changed = [line.strip() for line in open(changed_path) if line.strip()]

    eco_start, eco_end, eco_nets, eco_order = nets_section(eco, eco_path)
    _, _, scratch_nets, _ = nets_section(scratch, scratch_path)

    replace = {}
    unrouted = []
    for name in changed:
        if name not in eco_nets:
            fail(f"changed net {name} is not in {eco_path}")
        if name not in scratch_nets:
            fail(f"changed net {name} is not in the NETS section of {scratch_path}")
        if connections(eco, eco_nets[name]) != connections(scratch, scratch_nets[name]):
            fail(f"net {name} has other connections in {scratch_path}")
        first, last = scratch_nets[name]
        entry = scratch[first:last + 1]
        pins = len(connections(scratch, scratch_nets[name]))
        if pins > 1 and not any("ROUTED" in line for line in entry):
            unrouted.append(name)
        replace[name] = entry
    if unrouted:
        fail(f"{len(unrouted)} changed nets are not routed: {unrouted[:10]}")

    out = eco[:eco_start + 1]
    for name in eco_order:
        first, last = eco_nets[name]
        out.extend(replace.get(name, eco[first:last + 1]))
    out.extend(eco[eco_end:])
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(replace)} routed nets put into {len(eco_order)} nets of {eco_path}, written to {out_path}")


if __name__ == "__main__":
    main()
