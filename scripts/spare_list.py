#!/usr/bin/env python3
"""Spare cell list of a base, with the spares that a change connected."""

import argparse
import hashlib
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

SPARE = re.compile(r"spare_(\d+)_([a-z0-9_]+)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"spare_list: FAIL, {message}")
    sys.exit(1)


def say(message):
    print(f"spare_list: {message}")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, "rb") as handle:
        data = handle.read()
    return data.decode(), hashlib.sha256(data).hexdigest()


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(2)


def units(text, path):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path} gives no distance units")
    return int(match.group(1))


def spare_components(text, path):
    """Spare cells of a DEF by instance name: cluster, kind, cell and origin in um."""
    dbu = units(text, path)
    body = section(text, "COMPONENTS", path)
    spares = {}
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+)([^;]*);", body, re.M):
        name, cell, rest = match.groups()
        parts = SPARE.fullmatch(name)
        if not parts:
            fail(f"{path}: spare cell {name} is named outside the spare_NN_kind form")
        place = PLACEMENT.search(rest)
        if not place:
            fail(f"{path}: spare cell {name} has no placement: {rest.strip()}")
        spares[name] = {
            "cluster": int(parts.group(1)),
            "kind": parts.group(2),
            "cell": cell,
            "x": int(place.group(2)) / dbu,
            "y": int(place.group(3)) / dbu,
        }
    return spares


def spare_connections(text, path, names):
    """Net of each pin of the named cells, and every pin of those nets."""
    body = section(text, "NETS", path)
    pin_net = {}
    net_pins = {}
    net = None
    open_connections = False
    pins = []

    # Take the connections of each net, which come before its first '+' and end at ';' at the latest
    for line in body.splitlines():
        stripped = line.lstrip()
        if stripped.startswith("- "):
            if net is not None and open_connections:
                fail(f"{path}: net {net} does not end before the next one")
            fields = stripped.split(None, 2)
            if len(fields) < 2:
                fail(f"{path}: unparsed net line: {stripped}")
            net = fields[1]
            pins = []
            open_connections = True
            stripped = fields[2] if len(fields) > 2 else ""
        elif not open_connections:
            continue
        head = re.split(r"(?:^|\s)\+|;", stripped, maxsplit=1)[0]
        pins.extend(CONNECTION.findall(head))
        if head != stripped:
            open_connections = False
            if any(inst in names for inst, _ in pins):
                net_pins[net] = pins
                for inst, pin in pins:
                    if inst in names:
                        if pin_net.get((inst, pin), net) != net:
                            fail(f"{path}: {inst}/{pin} is on both {pin_net[(inst, pin)]} and {net}")
                        pin_net[(inst, pin)] = net
    if open_connections:
        fail(f"{path}: net {net} does not end")
    return pin_net, net_pins


def used_spares(spares, pin_net, net_pins, base_pin_net, base_net_pins):
    """Spares that a layout connected beyond their ties, by instance name."""
    used = set()
    pins_of = defaultdict(list)
    for inst, pin in pin_net:
        pins_of[inst].append(pin)
    for name, spare in spares.items():
        if spare["kind"] == "tie":
            continue
        ties = {f"spare_{spare['cluster']:02d}_zero", f"spare_{spare['cluster']:02d}_one"}

        # The clock, scan enable and scan chain of a flop come with the base, so its D, reset and added loads count
        if spare["kind"] == "flop":
            for pin in ("D", "RESET_B"):
                if (pin == "D" or (name, pin) in base_pin_net) and pin_net.get((name, pin)) not in ties:
                    used.add(name)
            net = pin_net.get((name, "Q"))
            if net is not None and set(net_pins[net]) - set(base_net_pins.get(net, [])):
                used.add(name)
            continue

        for pin in pins_of[name]:
            net = pin_net[(name, pin)]
            if pin in OUTPUT_PINS or net not in ties:
                used.add(name)
    return used


def check_mix(spares, path):
    """Kinds and cells of each cluster, which must be the same in every cluster."""
    clusters = defaultdict(dict)
    for spare in spares.values():
        clusters[spare["cluster"]][spare["kind"]] = spare["cell"]
    mixes = Counter(tuple(sorted(members.items())) for members in clusters.values())
    mix, count = mixes.most_common(1)[0]
    if len(mixes) > 1:
        odd = sorted(number for number, members in clusters.items() if tuple(sorted(members.items())) != mix)
        expected = dict(mix)
        found = clusters[odd[0]]
        differences = [f"{kind} {found.get(kind, 'missing')} where the others have {expected.get(kind, 'none')}"
                       for kind in sorted(set(found) | set(expected)) if found.get(kind) != expected.get(kind)]
        fail(f"{path}: {len(odd)} of {len(clusters)} clusters differ from the mix of the other {count}, such as "
             f"spare_{odd[0]:02d} with {', '.join(differences)}")
    return clusters, dict(mix)


def table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final DEF of the base")
    parser.add_argument("--changed", help="final DEF of a metal-only change on that base")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    # Read the base's spares and check their mix
    say(f"reading {args.base}")
    base_text, base_digest = read_def(args.base)
    spares = spare_components(base_text, args.base)
    if not spares:
        fail(f"{args.base} holds no spare cells")
    clusters, mix = check_mix(spares, args.base)
    if "tie" not in mix:
        fail(f"{args.base}: the clusters have no tie cell")
    spare_kinds = sorted(kind for kind in mix if kind != "tie")
    say(f"{len(spares)} cells in {len(clusters)} clusters of {len(spare_kinds)} spares and a tie cell")

    # Every spare of the base must still be tied off there
    base_pin_net, base_net_pins = spare_connections(base_text, args.base, set(spares))
    connected = used_spares(spares, base_pin_net, base_net_pins, base_pin_net, base_net_pins)
    if connected:
        fail(f"{args.base} is no base: {len(connected)} spares are connected, such as {sorted(connected)[:3]}")

    # Find the spares that the change connected, in a layout that kept every spare where it was
    used = set()
    changed_digest = None
    if args.changed:
        say(f"reading {args.changed}")
        changed_text, changed_digest = read_def(args.changed)
        changed_spares = spare_components(changed_text, args.changed)
        if changed_spares != spares:
            differing = sorted(set(spares) ^ set(changed_spares)
                               | {name for name in spares if changed_spares.get(name, spares[name]) != spares[name]})
            fail(f"{args.changed} added, dropped, moved or resized {len(differing)} spare cells, such as "
                 f"{differing[:3]}")
        pin_net, net_pins = spare_connections(changed_text, args.changed, set(spares))
        used = used_spares(spares, pin_net, net_pins, base_pin_net, base_net_pins)
        del changed_text
        say(f"{len(used)} spares connected by the change in {len({spares[name]['cluster'] for name in used})} "
            f"clusters")

    # Summarize each cluster
    summary = []
    for number in sorted(clusters):
        names = [f"spare_{number:02d}_{kind}" for kind in spare_kinds]
        x = sum(spares[name]["x"] for name in names) / len(names)
        y = sum(spares[name]["y"] for name in names) / len(names)
        row = [f"{number:02d}", f"{x:.2f}", f"{y:.2f}"]
        if args.changed:
            taken = [spares[name]["kind"] for name in names if name in used]
            row += [str(len(taken)), str(len(names) - len(taken)), ", ".join(taken)]
        summary.append(row)

    # List every spare
    cells = []
    for number in sorted(clusters):
        for kind in spare_kinds:
            name = f"spare_{number:02d}_{kind}"
            spare = spares[name]
            row = [f"{number:02d}", kind, f"``{spare['cell']}``", f"``{name}``", f"{spare['x']:.2f}", f"{spare['y']:.2f}"]
            if args.changed:
                row.append("yes" if name in used else "no")
            cells.append(row)

    lines = [
        ".. Generated by scripts/spare_list.py from the base's final DEF (make spare-list). Do not edit this file.",
        "",
        "=======================",
        "Mitosis-CRE spare cells",
        "=======================",
        "",
        f"The base holds {len(clusters) * len(spare_kinds)} spare cells in {len(clusters)} clusters. Each cluster "
        f"has the same {len(spare_kinds)} spares and a tie cell of its own "
        f"(``spare_NN_tie``, {mix['tie']}), whose LO net ``spare_NN_zero`` and HI net ``spare_NN_one`` hold the "
        "spares' inputs. Positions are the lower-left corner of each cell in um.",
        "",
        f"The list was read from a final DEF whose SHA-256 begins with {base_digest[:16]}.",
    ]
    if args.changed:
        lines[-1] += (
            f" The Used column comes from the final DEF of a change on that base, whose SHA-256 begins with "
            f"{changed_digest[:16]}. A spare counts as used when an input is on a net other than its "
            "cluster's two tie nets or an output is on a net. For a spare flop only D and RESET_B are "
            "judged on their inputs, and its output counts when its net has gained a load, because its clock, "
            "scan enable and scan chain come with the base.")
        lines += ["", f"{len(used)} of {len(spares) - len(clusters)} spares are used, in "
                  f"{len({spares[name]['cluster'] for name in used})} clusters."]
    lines += ["", "Clusters", "========", ""]
    header = ["Cluster", "Mean x (um)", "Mean y (um)"]
    widths = [10, 15, 15]
    if args.changed:
        header += ["Used", "Free", "Used kinds"]
        widths += [8, 8, 44]
    lines += table("Spare clusters", widths, header, summary)
    lines += ["Spare cells", "===========", ""]
    header = ["Cluster", "Kind", "Cell", "Instance", "x (um)", "y (um)"]
    widths = [9, 10, 30, 21, 10, 10]
    if args.changed:
        header.append("Used")
        widths.append(7)
    lines += table("Spare cells of the base", widths, header, cells)

    # Wrap the prose, leaving the comment line and the tables as they are
    text = "\n".join(textwrap.fill(line, 79) if line and line[0].isalnum() else line for line in lines)
    with open(args.out, "w") as handle:
        handle.write(text.rstrip("\n") + "\n")
    say(f"{len(cells)} spares and {len(summary)} clusters written to {args.out}")


if __name__ == "__main__":
    main()
