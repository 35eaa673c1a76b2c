#!/usr/bin/env python3
"""Splice the routed changed nets of a metal-only change into the base DEF."""

import argparse
import re
import sys


def fail(message):
    print(f"splice_def: FAIL, {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body, name):
    """Entries of a section, by name, in order; each runs from '- name' to the line ending in ';'."""
    found = {}
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"unparsed line in {name}: {line.strip()}")
            current = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            if current in found:
                fail(f"{name} entry {current} appears twice")
            found[current] = "".join(lines)
            current = None
    if current is not None:
        fail(f"{name} entry {current} does not end")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True, help="changed net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        fail(f"{args.changed} names no net")

    # Cells, pins and supplies must be those of the base
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(base, name).group(0) != section(routed, name).group(0):
            fail(f"the routed DEF's {name} differ from the base's")
    print("splice_def: components, pins and supply wiring equal the base's")

    base_nets = section(base, "NETS")
    routed_nets = section(routed, "NETS")
    base_entries = entries(base_nets.group(2), "NETS")
    routed_entries = entries(routed_nets.group(2), "NETS")
    escaped = {name.replace("\\", ""): name for name in routed_entries}
    missing = [name for name in changed if name.replace("\\", "") not in escaped]
    if missing:
        fail(f"{len(missing)} changed nets are not in the routed DEF, such as {missing[:3]}")
    changed_keys = {escaped[name.replace("\\", "")] for name in changed}
    for name in changed_keys:
        if "+ ROUTED" not in routed_entries[name] and len(re.findall(r"\( \S+ \S+ \)", routed_entries[name])) > 1:
            fail(f"changed net {name} has no wiring in the routed DEF")
    gone = [name for name in base_entries if name not in routed_entries]
    if gone:
        fail(f"{len(gone)} base nets are gone from the routed DEF, such as {gone[:3]}")

    # Take the base's nets, with the changed ones replaced and the new ones after them
    spliced = []
    for name, text in base_entries.items():
        spliced.append(routed_entries[name] if name in changed_keys else text)
    added = [name for name in routed_entries if name not in base_entries]
    unexpected = [name for name in added if name not in changed_keys]
    if unexpected:
        fail(f"{len(unexpected)} new nets are not listed as changed, such as {unexpected[:3]}")
    spliced.extend(routed_entries[name] for name in added)
    nets = f"NETS {len(spliced)} ;\n" + "".join(spliced) + "END NETS\n"

    # Add the via definitions that the new wiring needs
    base_vias = section(base, "VIAS")
    routed_vias = entries(section(routed, "VIAS").group(2), "VIAS")
    vias = entries(base_vias.group(2), "VIAS")
    new_vias = 0
    for name, text in routed_vias.items():
        if name not in vias:
            vias[name] = text
            new_vias += 1
        elif vias[name] != text:
            fail(f"via {name} differs between the base and the routed DEF")
    via_text = f"VIAS {len(vias)} ;\n" + "".join(vias.values()) + "END VIAS\n"

    result = base[:base_vias.start()] + via_text + base[base_vias.end():base_nets.start()] + nets \
        + base[base_nets.end():]
    with open(args.out, "w") as handle:
        handle.write(result)
    print(f"splice_def: {len(changed_keys)} changed nets, {len(added)} of them new, {new_vias} new vias, "
          f"written to {args.out}")
    print("splice_def: PASS")


if __name__ == "__main__":
    main()
