#!/usr/bin/env python3
# Abstract comparison of two implementations

import argparse
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NAME = "abstract-compare"
GRID = Decimal("0.001")

MACRO_IGNORED = {"SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "DENSITY"}
PIN_IGNORED = {"SHAPE", "PROPERTY", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, path):
        self.lines = []
        self.path = path

    def say(self, message):
        line = f"{NAME}: {message}"
        self.lines.append(line)
        print(line, flush=True)

    def write(self):
        if not self.path:
            return
        try:
            with open(self.path, "w") as output:
                output.write("\n".join(self.lines) + "\n")
        except OSError as error:
            print(f"{NAME}: ERROR, cannot write the report: {error}", flush=True)
            sys.exit(2)


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: {text!r} is not a number")
    if not value.is_finite():
        raise Unreadable(f"{where}: {text!r} is not a number")
    return value


def microns(value):
    if value == value.quantize(GRID):
        return f"{value.quantize(GRID)}"
    return f"{value.normalize()}"


def shape_text(layer, shape):
    kind, points = shape
    values = " ".join(microns(value) for point in points for value in point)
    return f"{layer} {kind.lower()} ({values})"


def normal_polygon(points):
    # Start at the lowest point and walk one fixed way round, so that the same outline always compares equal
    starts = []
    for order in (points, points[::-1]):
        first = order.index(min(order))
        starts.append(tuple(order[first:] + order[:first]))
    return min(starts)


def read_shape(words, where):
    kind = words[0]
    values = words[1:-1]
    mask = None
    if values[:1] == ["MASK"]:
        if len(values) < 2:
            raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
        mask = values[1]
        values = values[2:]
    if "ITERATE" in values or len(values) % 2 or len(values) < 4 or (kind == "RECT" and len(values) != 4):
        raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
    numbers = [number(value, where) for value in values]
    points = [(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
    xs, ys = {x for x, _ in points}, {y for _, y in points}
    if kind == "POLYGON" and len(points) == 4 and len(xs) == 2 and len(ys) == 2 and len(set(points)) == 4:
        kind = "RECT"
    if kind == "RECT":
        points = ((min(xs), min(ys)), (max(xs), max(ys)))
    else:
        points = normal_polygon(points)
    return mask, (kind, tuple(points))


def statements(path):
    # Join a statement that runs over several lines up to its semicolon
    with open(path) as text:
        pending = []
        start = None
        for count, raw in enumerate(text, 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if pending:
                pending.extend(words)
            elif words[0] in ("RECT", "POLYGON") and words[-1] != ";":
                pending, start = list(words), count
                continue
            else:
                yield count, words
                continue
            if words[-1] == ";":
                yield start, pending
                pending = []
        if pending:
            raise Unreadable(f"{path}:{start}: statement without its semicolon")


def read_lef(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no LEF at {path}")
    lef = {"path": path, "macro": None, "class": None, "size": None, "origin": (Decimal(0), Decimal(0)),
           "foreign": None, "database": None, "pins": {}, "obs": set()}
    context = ["top"]
    pin = port = layer = None
    try:
        for count, words in statements(path):
            where = f"{path}:{count}"
            here = context[-1]
            head = words[0]
            line = " ".join(words)
            if here == "top":
                if head in HEADER and words[-1] == ";":
                    continue
                if words == ["UNITS"]:
                    context.append("units")
                    continue
                if head == "MACRO" and len(words) == 2:
                    if lef["macro"] is not None:
                        raise Unreadable(f"{where}: a second macro {words[1]}")
                    lef["macro"] = words[1]
                    context.append("macro")
                    continue
                if words == ["END", "LIBRARY"]:
                    context.append("done")
                    continue
            elif here == "units":
                if head == "DATABASE" and len(words) == 4 and words[1] == "MICRONS" and words[3] == ";":
                    lef["database"] = number(words[2], where)
                    continue
                if words == ["END", "UNITS"]:
                    context.pop()
                    continue
            elif here == "macro":
                if head == "CLASS" and words[-1] == ";" and len(words) >= 3:
                    lef["class"] = " ".join(words[1:-1])
                    continue
                if head == "FOREIGN" and words[-1] == ";" and len(words) in (3, 5, 6):
                    point = (Decimal(0), Decimal(0))
                    if len(words) >= 5:
                        point = (number(words[2], where), number(words[3], where))
                    lef["foreign"] = (words[1], point)
                    continue
                if head == "ORIGIN" and len(words) == 4 and words[3] == ";":
                    lef["origin"] = (number(words[1], where), number(words[2], where))
                    continue
                if head == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                    lef["size"] = (number(words[1], where), number(words[3], where))
                    continue
                if head in MACRO_IGNORED and words[-1] == ";":
                    continue
                if head == "PIN" and len(words) == 2:
                    if words[1] in lef["pins"]:
                        raise Unreadable(f"{where}: pin {words[1]} is given twice")
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": [], "line": count}
                    lef["pins"][pin["name"]] = pin
                    context.append("pin")
                    continue
                if words == ["OBS"]:
                    layer = None
                    context.append("obs")
                    continue
                if words == ["END", lef["macro"]]:
                    context.pop()
                    continue
            elif here == "pin":
                if head == "DIRECTION" and len(words) >= 3 and words[-1] == ";":
                    pin["direction"] = " ".join(words[1:-1])
                    continue
                if head == "USE" and len(words) == 3 and words[2] == ";":
                    pin["use"] = words[1]
                    continue
                if (head in PIN_IGNORED or head.startswith("ANTENNA")) and words[-1] == ";":
                    continue
                if words == ["PORT"]:
                    port = []
                    pin["ports"].append(port)
                    layer = None
                    context.append("port")
                    continue
                if words == ["END", pin["name"]]:
                    context.pop()
                    continue
            elif here in ("port", "obs"):
                if head == "LAYER" and len(words) >= 3 and words[-1] == ";":
                    layer = words[1]
                    if here == "obs":
                        lef["obs"].add(layer)
                    continue
                if head in ("RECT", "POLYGON") and words[-1] == ";" and layer is not None:
                    mask, shape = read_shape(words, where)
                    if here == "port":
                        port.append((layer if mask is None else f"{layer} mask {mask}", shape))
                    continue
                if head == "CLASS" and here == "port" and len(words) == 3 and words[2] == ";":
                    continue
                if head == "VIA" and here == "obs" and words[-1] == ";":
                    continue
                if words == ["END"]:
                    context.pop()
                    continue
            raise Unreadable(f"{where}: unparsed line in the {here} section: {line}")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if context == ["top"]:
        raise Unreadable(f"{path} has no END LIBRARY")
    if context != ["top", "done"]:
        raise Unreadable(f"{path} ends inside the {context[-1]} section")
    if lef["macro"] is None or lef["size"] is None:
        raise Unreadable(f"{path} has no macro with a SIZE")
    for name, found in lef["pins"].items():
        if not any(found["ports"]):
            raise Unreadable(f"{path}:{found['line']}: pin {name} has no port shape")
    return lef


def shapes_of(pin):
    return sorted(shape for port in pin["ports"] for shape in port)


def geometry(shapes):
    return sorted(shape for _, shape in shapes)


def offset_between(grade, reference):
    # Find one shift that carries every reference shape onto the grade's, or None
    if len(grade) != len(reference) or not grade:
        return None
    (x0, y0), (x1, y1) = reference[0][1][0], grade[0][1][0]
    dx, dy = x1 - x0, y1 - y0
    for (kind, points), (other_kind, other_points) in zip(reference, grade):
        moved = tuple((x + dx, y + dy) for x, y in points)
        if kind != other_kind or moved != other_points:
            return None
    return dx, dy


def move_text(dx, dy):
    parts = []
    if dx:
        parts.append(f"{microns(abs(dx))} um {'east' if dx > 0 else 'west'}")
    if dy:
        parts.append(f"{microns(abs(dy))} um {'north' if dy > 0 else 'south'}")
    return " and ".join(parts)


def extent(shape):
    xs = [x for x, _ in shape[1]]
    ys = [y for _, y in shape[1]]
    return max(xs) - min(xs), max(ys) - min(ys)


def compare_position(grade, reference):
    grade_shapes, reference_shapes = geometry(grade), geometry(reference)
    if grade_shapes == reference_shapes:
        return None
    shift = offset_between(grade_shapes, reference_shapes)
    if shift is not None:
        detail = f"moved {move_text(*shift)}"
        if len(grade) == 1:
            detail += f", {shape_text(grade[0][0], grade[0][1])} against {shape_text(*reference[0])} in the reference"
        else:
            detail += f", all {len(grade)} shapes"
        return detail
    grade_sizes, reference_sizes = sorted(map(extent, grade_shapes)), sorted(map(extent, reference_shapes))
    only_grade = Counter(grade_shapes) - Counter(reference_shapes)
    only_reference = Counter(reference_shapes) - Counter(grade_shapes)
    first_grade = next((shape for shape in grade if shape[1] in only_grade), None)
    first_reference = next((shape for shape in reference if shape[1] in only_reference), None)
    if len(grade_shapes) != len(reference_shapes):
        detail = f"other shapes, {len(grade_shapes)} in the grade and {len(reference_shapes)} in the reference"
        if first_grade:
            detail += f", first only in the grade {shape_text(*first_grade)}"
        if first_reference:
            detail += f", first only in the reference {shape_text(*first_reference)}"
    elif grade_sizes != reference_sizes:
        detail = (f"other size, {shape_text(*first_grade)} in the grade against {shape_text(*first_reference)} "
                  f"in the reference")
    else:
        detail = (f"moved, {sum(only_grade.values())} of {len(grade_shapes)} shapes at other positions, first "
                  f"{shape_text(*first_grade)} in the grade against {shape_text(*first_reference)} in the reference")
    return detail


def layer_names(shapes):
    return sorted({layer for layer, _ in shapes})


def main():
    parser = argparse.ArgumentParser(description="Compare a hand-off abstract with a reference abstract")
    parser.add_argument("--lef", required=True, help="abstract of the grade")
    parser.add_argument("--reference", required=True, help="abstract that the grade must match")
    parser.add_argument("--report", help="file that receives the printed lines")
    args = parser.parse_args()
    report = Report(args.report)

    # Read both abstracts
    try:
        grade = read_lef(args.lef)
        reference = read_lef(args.reference)
    except Unreadable as error:
        report.say(f"ERROR, {error}")
        report.write()
        sys.exit(2)
    for role, lef in (("grade", grade), ("reference", reference)):
        database = lef["database"] if lef["database"] is not None else "no"
        report.say(f"{role} {lef['path']}: macro {lef['macro']}, class {lef['class']}, {len(lef['pins'])} pins, "
                   f"{database} database units per um")
    faults = Counter()

    def fail(group, message):
        faults[group] += 1
        report.say(f"FAIL {message}")

    # Compare the outline and the origin
    size = " x ".join(microns(value) for value in grade["size"])
    reference_size = " x ".join(microns(value) for value in reference["size"])
    if grade["size"] == reference["size"]:
        report.say(f"size {size} um, same")
    else:
        fail("size", f"size {size} um in the grade, {reference_size} um in the reference, other size")
    placement = {role: (lef["origin"], lef["foreign"][1] if lef["foreign"] else None)
                 for role, lef in (("grade", grade), ("reference", reference))}
    origin_text = {role: f"origin {' '.join(map(microns, origin))}, foreign point "
                         f"{' '.join(map(microns, foreign)) if foreign else 'none'}"
                   for role, (origin, foreign) in placement.items()}
    if placement["grade"] == placement["reference"]:
        report.say(f"{origin_text['grade']}, same")
    else:
        fail("origin", f"{origin_text['grade']} in the grade, {origin_text['reference']} in the reference")
    if grade["class"] == reference["class"]:
        report.say(f"class {grade['class']}, same")
    else:
        fail("class", f"class {grade['class']} in the grade, {reference['class']} in the reference")
    if grade["macro"] != reference["macro"]:
        report.say(f"note: macro names differ ({grade['macro']} against {reference['macro']}), so an instance must "
                   f"be renamed to swap them")
    if grade["database"] != reference["database"]:
        report.say(f"note: database units differ ({grade['database']} against {reference['database']} per um), "
                   f"so positions are compared in um")

    # Compare the pin names
    missing = sorted(set(reference["pins"]) - set(grade["pins"]))
    extra = sorted(set(grade["pins"]) - set(reference["pins"]))
    for name in missing:
        fail("names", f"pin {name}: missing, the reference has it and the grade does not")
    for name in extra:
        fail("names", f"pin {name}: extra, the grade has it and the reference does not")
    common = sorted(set(grade["pins"]) & set(reference["pins"]))
    if missing or extra:
        report.say(f"pin names: {len(common)} in both, {len(missing)} missing, {len(extra)} extra")
    else:
        report.say(f"pin names: {len(common)} in both, same")

    # Compare direction and use of each pin
    before = faults["direction"]
    for name in common:
        ours, theirs = grade["pins"][name], reference["pins"][name]
        if ours["direction"] != theirs["direction"]:
            fail("direction", f"pin {name}: other direction, {ours['direction']} in the grade, "
                              f"{theirs['direction']} in the reference")
        if ours["use"] != theirs["use"]:
            fail("direction", f"pin {name}: other use, {ours['use']} in the grade, {theirs['use']} in the reference")
    changed = faults["direction"] - before
    report.say(f"directions and uses of {len(common)} pins, " + (f"{changed} differences" if changed else "same"))

    # Compare the layers of each pin's shapes
    before = faults["layer"]
    for name in common:
        ours, theirs = shapes_of(grade["pins"][name]), shapes_of(reference["pins"][name])
        grade_layers, reference_layers = layer_names(ours), layer_names(theirs)
        if grade_layers != reference_layers:
            fail("layer", f"pin {name}: other layer, {' '.join(grade_layers)} in the grade, "
                          f"{' '.join(reference_layers)} in the reference")
        elif geometry(ours) == geometry(theirs) and ours != theirs:
            swapped = sum((Counter(ours) - Counter(theirs)).values())
            fail("layer", f"pin {name}: other layer for {swapped} of {len(ours)} shapes, "
                          f"layers {' '.join(grade_layers)} in both")
    changed = faults["layer"] - before
    report.say(f"layers of {len(common)} pins, " + (f"{changed} of {len(common)} differ" if changed else "same"))

    # Compare the position and size of each pin's shapes, and their grouping in ports
    before = faults["position"]
    count = 0
    for name in common:
        ours, theirs = grade["pins"][name], reference["pins"][name]
        count += len(shapes_of(theirs))
        detail = compare_position(shapes_of(ours), shapes_of(theirs))
        if detail is not None:
            fail("position", f"pin {name}: {detail}")
            continue
        grade_ports = sorted(tuple(sorted(shape for _, shape in port)) for port in ours["ports"])
        reference_ports = sorted(tuple(sorted(shape for _, shape in port)) for port in theirs["ports"])
        if grade_ports != reference_ports:
            fail("position", f"pin {name}: other ports, the same shapes grouped into {len(grade_ports)} ports in "
                             f"the grade and {len(reference_ports)} in the reference, but not alike")
    changed = faults["position"] - before
    report.say(f"positions of {count} port shapes in {len(common)} pins, " +
               (f"{changed} of {len(common)} pins differ" if changed else "same"))

    # Leave out what follows the routing inside the block
    report.say(f"note: obstructions not compared, because they follow each implementation's own routing "
               f"(grade on {' '.join(sorted(grade['obs'])) or 'no layer'}, reference on "
               f"{' '.join(sorted(reference['obs'])) or 'no layer'})")
    report.say("note: antenna figures not compared, because they follow the routing as well")

    # Summarize
    total = sum(faults.values())
    if total:
        groups = ", ".join(f"{value} {key}" for key, value in sorted(faults.items()))
        report.say(f"FAIL, {total} difference{'s' if total > 1 else ''} ({groups})")
        report.write()
        sys.exit(1)
    report.say("PASS, the grade's abstract matches the reference in outline and pins")
    report.write()


if __name__ == "__main__":
    main()
