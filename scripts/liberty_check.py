#!/usr/bin/env python3
"""Block timing model check: compare each port arc of a hand-off Liberty model with flat timing."""

import argparse
import os
import re
import subprocess
import sys

TOLERANCE_NS = 0.020
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}

# Arcs whose model differs from flat timing for a known reason, with the largest pessimistic difference allowed
# The model's writer (the router's timer) gives the a22o_1 at the end of the 31-load net of cap_valid's
# inverter 29 ps less delay than OpenSTA, which the sign-off uses. The model's hold arc is therefore larger,
# so it errs on the safe side at the top.
EXPLAINED_PS = {("cap_valid", "hold"): 40.0}


def parse_liberty(path):
    """Give the Liberty file as nested groups: (kind, name, attributes, children)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2  # name and "("
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes, children = {}, []
        if tokens[position] == ";":
            position += 1
            return kind, arguments, attributes, children
        if tokens[position] != "{":
            raise ValueError(f"{path}: expected '{{' after {kind}, found {tokens[position]!r}")
        position += 1
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                end = position + 2
                while tokens[end] != ")":
                    end += 1
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    children.append(group())
                else:
                    attributes.setdefault(name, []).append(
                        [token.strip('"') for token in tokens[position + 2:end] if token != ","])
                    position = end + 1
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: can't read {name!r} near token {position}")
        position += 1
        return kind, arguments, attributes, children

    return group()


def numbers(entries):
    return [[float(value) for value in entry.split(",")] for entry in entries]


def read_model(path):
    """Give the templates, pins and port arcs of a block model."""
    library = parse_liberty(path)
    templates = {}
    cells = []
    for kind, arguments, attributes, children in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = {
                "variables": [attributes.get("variable_1"), attributes.get("variable_2")],
                "index": [numbers(attributes[f"index_{n}"][0])[0] if f"index_{n}" in attributes else []
                          for n in (1, 2)],
            }
        elif kind == "cell":
            cells.append((arguments[0], children))
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    members = []
    for kind, arguments, attributes, children in cells[0][1]:
        if kind == "pin":
            members.append((arguments[0], attributes, children))
        elif kind == "bus":
            for member_kind, member_arguments, member_attributes, member_children in children:
                if member_kind == "pin":
                    inherited = {"direction": attributes.get("direction"), **member_attributes}
                    members.append((member_arguments[0], inherited, member_children))
    pins, arcs = {}, []
    for name, attributes, children in members:
        pins[name] = {
            "direction": attributes.get("direction"),
            "capacitance": float(attributes.get("capacitance", "nan")),
            "max_transition": float(attributes.get("max_transition", "nan")),
            "max_capacitance": float(attributes.get("max_capacitance", "nan")),
        }
        for timing_kind, _, timing, tables in children:
            if timing_kind != "timing":
                continue
            timing_type = timing.get("timing_type", "combinational")
            for table_kind, table_arguments, table, _ in tables:
                template = templates.get(table_arguments[0], {"variables": [None, None], "index": [[], []]})
                index = [numbers(table[f"index_{n}"][0])[0] if f"index_{n}" in table else template["index"][n - 1]
                         for n in (1, 2)]
                arcs.append({
                    "pin": name,
                    "related": timing.get("related_pin"),
                    "type": timing_type,
                    "early": "sdf_cond" in timing,
                    "table": table_kind,
                    "variables": template["variables"],
                    "index": index,
                    "values": numbers(table["values"][0]) if "values" in table else [],
                })
    return templates, pins, arcs


def bracket(index, value):
    """Give the two index positions around a value and the weight of the upper one."""
    if len(index) == 1:
        return 0, 0, 0.0
    upper = next((position for position, point in enumerate(index) if point >= value), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def lookup(arc, point):
    """Give the table value at a point, by variable name, interpolated between index points as a timer does."""
    spans = []
    for axis, variable in enumerate(arc["variables"]):
        if variable is None:
            spans.append((0, 0, 0.0))
            continue
        spans.append(bracket(arc["index"][axis], point[variable]))
    (row_low, row_high, row_weight), (col_low, col_high, col_weight) = spans
    values = arc["values"]
    if arc["variables"][1] is None:
        line = values[0] if len(values) == 1 else [row[0] for row in values]
        return line[row_low] + row_weight * (line[row_high] - line[row_low])
    low = values[row_low][col_low] + col_weight * (values[row_low][col_high] - values[row_low][col_low])
    high = values[row_high][col_low] + col_weight * (values[row_high][col_high] - values[row_high][col_low])
    return low + row_weight * (high - low)


def common_slew(templates):
    """Give the smallest non-zero slew that every slew index of the model holds, else the one most of them hold."""
    common = None
    counts = {}
    for template in templates.values():
        for variable, index in zip(template["variables"], template["index"]):
            if variable in SLEW_VARIABLES and index:
                values = {round(value, 6) for value in index}
                common = values if common is None else common & values
                for value in values:
                    counts[value] = counts.get(value, 0) + 1
    choices = sorted(value for value in (common or set()) if value > 0)
    if choices:
        return choices[0]
    shared = sorted((value for value in counts if value > 0), key=lambda value: (-counts[value], value))
    if not shared:
        raise ValueError("the model has no non-zero slew index point")
    return shared[0]


def cell_derates(path):
    """Give the design-wide early and late cell-delay derates of an SDC, which the top applies to the block."""
    derates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set_timing_derate"):
                continue
            words = line.split()
            if "[get_lib_cells" in line or "[get_cells" in line:
                continue
            flags = {word for word in words[1:] if word.startswith("-")}
            values = [word for word in words[1:] if not word.startswith("-")]
            sides = flags & {"-early", "-late"}
            kinds = flags & {"-cell_delay", "-net_delay", "-cell_check"}
            if len(values) != 1 or len(sides) != 1 or flags - {"-early", "-late", "-cell_delay", "-net_delay",
                                                                 "-cell_check", "-rise", "-fall"}:
                raise ValueError(f"{path}:{number}: can't read the derate '{line.strip()}'")
            if kinds and "-cell_delay" not in kinds:
                continue
            side = sides.pop().lstrip("-")
            value = float(values[0])
            if derates.get(side, value) != value:
                raise ValueError(f"{path}:{number}: a second {side} cell derate, {value}")
            derates[side] = value
    if set(derates) != {"early", "late"}:
        raise ValueError(f"{path} sets no design-wide early and late cell derate")
    return derates


def port_arcs(arcs):
    """Give the arcs to compare: checks of inputs and late and early clock to output."""
    selected = []
    for arc in arcs:
        if arc["type"] in CHECK_KINDS and arc["table"] in ("rise_constraint", "fall_constraint"):
            kind = CHECK_KINDS[arc["type"]]
        elif arc["type"] == "rising_edge" and arc["table"] in ("cell_rise", "cell_fall"):
            kind = "output_min" if arc["early"] else "output_max"
        else:
            continue
        edge = "rise" if arc["table"] in ("rise_constraint", "cell_rise") else "fall"
        selected.append(dict(arc, kind=kind, edge=edge))
    return selected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, help="ss, tt or ff")
    parser.add_argument("--model", required=True, help="the corner's block model")
    parser.add_argument("--work", required=True, help="folder for the session's files")
    parser.add_argument("--slew", type=float, help="input and clock slew, a point of every slew index")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the flat session")
    parser.add_argument("--sta", default="sta", help="timing tool")
    parser.add_argument("--handoff", default=os.environ.get("HANDOFF_DIR", "build/handoff"),
                        help="hand-off folder with the netlist, parasitics and the models' constraints")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    tag = f"liberty-check {args.corner}:"

    print(f"{tag} reading {args.model}", flush=True)
    templates, pins, arcs = read_model(args.model)
    selected = port_arcs(arcs)
    kinds = sorted({arc["kind"] for arc in selected})
    if not {"setup", "hold", "output_max"} <= set(kinds):
        print(f"{tag} FAIL, the model has arcs of {kinds} only")
        return 1
    slew = common_slew(templates) if args.slew is None else args.slew

    # Put the model on the top's footing: its clock-to-output arcs take the design-wide cell derate, as the
    # block's instance does at the top, and its setup and hold arcs stay as they are, because a cell-delay
    # derate leaves checks alone
    constraints = os.path.join(args.handoff, "mitosis_cre_model.sdc")
    try:
        derates = cell_derates(constraints)
    except (OSError, ValueError) as error:
        print(f"{tag} FAIL, {error}")
        return 1
    top_derate = {"setup": 1.0, "hold": 1.0, "output_max": derates["late"], "output_min": derates["early"]}
    print(f"{tag} clock-to-output arcs derated by {derates['late']} late and {derates['early']} early "
          f"at the top, from {constraints}", flush=True)

    # Load each output at the second load point that all its tables share
    shared = {}
    for arc in selected:
        if arc["kind"].startswith("output"):
            index = set(arc["index"][arc["variables"].index("total_output_net_capacitance")])
            shared[arc["pin"]] = shared.get(arc["pin"], index) & index
    loads = {}
    for pin, points in shared.items():
        if not points:
            print(f"{tag} FAIL, the delay tables of {pin} share no load point")
            return 1
        loads[pin] = sorted(points)[min(1, len(points) - 1)]
    print(f"{tag} {len(selected)} arcs on {len({arc['pin'] for arc in selected})} ports, "
          f"input and clock slew {slew} ns, each output at the second load point of its tables", flush=True)

    # Ask the timing tool for the flat figures
    requests = os.path.join(args.work, "requests.tsv")
    results = os.path.join(args.work, "results.tsv")
    with open(requests, "w") as handle:
        for pin in sorted({arc["pin"] for arc in selected}):
            related = {arc["related"] for arc in selected if arc["pin"] == pin}
            if len(related) != 1:
                print(f"{tag} FAIL, {pin} has arcs to {sorted(related)}")
                return 1
            # The model's load index counts the port's own net, given as the output pin's capacitance
            outside = loads[pin] - pins[pin]["capacitance"] if pin in loads else 0
            handle.write(f"{pin}\t{pins[pin]['direction']}\t{related.pop()}\t{outside:.7f}\n")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, HANDOFF_DIR=args.handoff, LIBERTY_CORNER=args.corner, LIBERTY_MODEL=args.model,
                       LIBERTY_SLEW=str(slew), LIBERTY_REQUESTS=requests, LIBERTY_RESULTS=results,
                       LIBERTY_WORK=args.work)
    command = [args.sta, "-no_init", "-threads", "4", "-exit", "scripts/liberty_check.tcl"]
    try:
        session = subprocess.run(command, env=environment, timeout=args.timeout, text=True,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        print(f"{tag} FAIL, the flat session ran over {args.timeout} s")
        return 1
    with open(os.path.join(args.work, "session.log"), "w") as handle:
        handle.write(session.stdout)
    for line in session.stdout.splitlines():
        if line.startswith("liberty-check"):
            print(line, flush=True)
    if session.returncode != 0 or not os.path.exists(results):
        print(f"{tag} FAIL, the flat session ended with {session.returncode}, see {args.work}/session.log")
        return 1

    # Read the flat figures: pin, kind, edge, with the derates, without them
    flat = {}
    with open(results) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print(f"{tag} FAIL, can't read line {number} of {results}: {line.strip()}")
                return 1
            flat[tuple(fields[:3])] = fields[3:]

    # Compare every arc at the chosen point on the top's footing with flat timing with the derates, and show
    # the bare model against flat timing without them
    tolerance = TOLERANCE_NS * 1000
    failures = 0
    bounded = []
    worst = {}
    table = [("port", "arc", "edge", "model", "model_at_top", "flat_derated", "flat_plain", "diff_derated_ps",
              "diff_plain_ps", "verdict")]
    for arc in selected:
        point = {"input_net_transition": slew, "related_pin_transition": slew,
                 "constrained_pin_transition": slew, "total_output_net_capacitance": loads.get(arc["pin"])}
        model_value = lookup(arc, point)
        at_top = model_value * top_derate[arc["kind"]]
        measured = flat.get((arc["pin"], arc["kind"], arc["edge"]), ["none", "none"])
        differences = [None, None]
        if "none" in measured:
            verdict = "FAIL no flat path"
        elif "exception" in measured:
            verdict = "bounded by set_max_delay"
            bounded.append(arc["pin"])
        else:
            differences = [(at_top - float(measured[0])) * 1000, (model_value - float(measured[1])) * 1000]
            explained = EXPLAINED_PS.get((arc["pin"], arc["kind"]))
            if abs(differences[0]) <= tolerance:
                verdict = "ok"
            elif explained is not None and arc["kind"] == "hold" and 0 < differences[0] <= explained:
                verdict = "explained"
            else:
                verdict = "FAIL"
        if verdict.startswith("FAIL"):
            failures += 1
        for side, difference in enumerate(differences):
            key = (arc["kind"], side)
            if difference is not None and abs(difference) >= abs(worst.get(key, (0, ""))[0]):
                worst[key] = (difference, f"{arc['pin']} {arc['edge']}")
        table.append((arc["pin"], arc["kind"], arc["edge"], f"{model_value:.4f}", f"{at_top:.4f}", *measured,
                      *("-" if difference is None else f"{difference:+.1f}" for difference in differences), verdict))
    with open(os.path.join(args.work, "arcs.tsv"), "w") as handle:
        handle.writelines("\t".join(row) + "\n" for row in table)
    for row in table[1:]:
        if row[-1].startswith("FAIL"):
            print(f"{tag} {' '.join(row)}")
    print(f"{tag} {'arc':<10} {'count':>5} {'largest at top - flat, derated':>36} {'largest model - flat, no derate':>36}")
    for kind in kinds:
        count = sum(1 for arc in selected if arc["kind"] == kind)
        shown = []
        for side in (0, 1):
            difference, where = worst.get((kind, side), (None, "no path"))
            shown.append("-" if difference is None else f"{difference:+7.1f} ps at {where}")
        print(f"{tag} {kind:<10} {count:5d} {shown[0]:>36} {shown[1]:>36}")
    explained_rows = [row for row in table[1:] if row[-1] == "explained"]
    for row in explained_rows:
        print(f"{tag} {row[0]} {row[1]} {row[2]} is {row[7]} ps above flat timing, within the "
              f"{EXPLAINED_PS[(row[0], row[1])]:.0f} ps allowed: the model's writer times the a22o_1 at the end of "
              "the port's 31-load net faster than OpenSTA, so the model's hold arc errs on the safe side")
    if bounded:
        print(f"{tag} {len(bounded)} arcs of {', '.join(sorted(set(bounded)))} are not compared. Their flat paths "
              "end on the set_max_delay of an asynchronous input, which has no capture edge, and the model gives "
              "them as plain setup arcs.")

    # List the ports' loads and limits, bus by bus
    buses = {}
    for name, pin in pins.items():
        if pin["direction"] in ("input", "output", "inout"):
            buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(pin)
    with open(os.path.join(args.work, "pins.tsv"), "w") as handle:
        handle.write("port\tdirection\tcapacitance_pf\tmax_transition_ns\tmax_capacitance_pf\n")
        for name, pin in sorted(pins.items()):
            if pin["direction"] in ("input", "output", "inout"):
                handle.write(f"{name}\t{pin['direction']}\t{pin['capacitance']}\t{pin['max_transition']}"
                             f"\t{pin['max_capacitance']}\n")
    print(f"{tag} {'port':<16} {'dir':<6} {'bits':>4} {'cap pF':>15} {'max tran ns':>15}")
    for bus, members in sorted(buses.items()):
        caps = [pin["capacitance"] for pin in members]
        transitions = [pin["max_transition"] for pin in members]
        print(f"{tag} {bus:<16} {members[0]['direction']:<6} {len(members):4d} "
              f"{min(caps):7.4f}-{max(caps):<7.4f} {min(transitions):7.4f}-{max(transitions):<7.4f}")

    if failures:
        print(f"{tag} FAIL, {failures} of {len(selected)} arcs differ from flat timing by more than "
              f"{tolerance:.0f} ps or have no flat path")
        return 1
    print(f"{tag} PASS, {len(selected) - len(bounded) - len(explained_rows)} arcs within {tolerance:.0f} ps of "
          f"flat timing, {len(explained_rows)} explained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
