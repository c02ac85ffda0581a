#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# output_arcs.py
# Clock-to-output tables of the timing model, timed at every index
# ----------------------------------------------------------------------------

"""Lists and rewrites the clock-to-output tables of the block's model.

The router's model writer gives each output two clock-to-output groups
for each clock edge: early times in the group with an sdf_cond, late
times in the other (the file says so in its header). On the views of
release 1.3 at ss, with no external load, the early values lay 0.003 to
0.007 ns before and the late ones up to 0.007 ns after the arrivals that
the writing session itself times. Its load axis is the output driver's,
whose second point lies at about 24 fF, so that a load of 10 fF falls
between two points 0.09 ns apart; with both, output hold at 10 fF read up
to 0.012 ns early.

'requests' lists, for each table, the clock slews (the writer's rows and
EXTRA_SLEWS) and the loads at which the session is to time the port:
the port's own capacitance plus each of EXTRA_LOADS up to the port's
max_capacitance, since a Liberty reader adds the pin's capacitance to
the load that it is given. The modelling session times each point and
writes the earliest and latest arrivals.

'apply' writes those arrivals into the groups, early into the group
with the sdf_cond and late into the other, each table with a template
of its own axes. Slew tables and every other group stay as written.
Any table that is not measured, any group that does not pair, and any
line that is not understood stop the script.
"""

import argparse
import re
import sys

EXTRA_SLEWS = (0.05, 0.1, 0.2, 0.4)
EXTRA_LOADS = (0.0, 0.0025, 0.005, 0.01, 0.02, 0.04, 0.08, 0.16, 0.32)
TABLES = ("cell_rise", "cell_fall")
EDGES = {"rising_edge": "rise"}


class ModelError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_templates(lines):
    """Template name -> {'index_1': [...], 'index_2': [...], variables}."""
    templates = {}
    name = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r"lu_table_template\((\w+)\) \{$", stripped)
        if match:
            name = match.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        if stripped == "}":
            name = None
        elif stripped.startswith("variable_"):
            key, value = [part.strip(" ;") for part in stripped.split(":")]
            templates[name][key] = value
        elif stripped.startswith("index_"):
            key = stripped.split("(")[0]
            templates[name][key] = numbers(stripped.split("(", 1)[1])
    return templates


def walk(lines):
    """Yields (pin, attributes, group) for each timing group of an output pin.

    group: {'start': line index of 'timing() {', 'end': index of its '}',
    'related_pin', 'timing_type', 'sdf_cond', 'tables': {name: (start, end,
    template)}}. attributes: the pin's direction and capacitances.
    """
    depth = 0
    pin = None
    pin_depth = None
    attributes = {}
    group = None
    table = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        opens = stripped.count("{")
        closes = stripped.count("}")
        match = re.match(r'pin\("?([^")]+)"?\) \{$', stripped)
        if match and group is None:
            pin = match.group(1)
            pin_depth = depth
            attributes = {}
        elif pin is not None and group is None and depth == pin_depth + 1:
            attribute = re.match(r"(direction|capacitance|rise_capacitance|fall_capacitance"
                                 r"|max_capacitance) : ([\w.]+);$", stripped)
            if attribute:
                attributes[attribute.group(1)] = attribute.group(2)
            if stripped == "timing() {":
                group = {"start": index, "tables": {}, "sdf_cond": None,
                         "related_pin": None, "timing_type": None}
        elif group is not None and table is None:
            attribute = re.match(r'(related_pin|timing_type|sdf_cond) : "?([^";]*)"?;$', stripped)
            if attribute:
                group[attribute.group(1)] = attribute.group(2)
            match = re.match(r"(\w+)\((\w+)\) \{$", stripped)
            if match:
                table = (match.group(1), index, match.group(2))
        depth += opens - closes
        if table is not None and depth == pin_depth + 2:
            name, start, template = table
            group["tables"][name] = (start, index, template)
            table = None
        elif group is not None and table is None and depth == pin_depth + 1:
            group["end"] = index
            if attributes.get("direction") == "output":
                yield pin, attributes, group
            group = None
        elif pin is not None and depth == pin_depth:
            pin = None
            pin_depth = None


def clocked_groups(lines):
    """(pin, clock, edge) -> {'early': group, 'late': group, 'attributes'}."""
    arcs = {}
    for pin, attributes, group in walk(lines):
        timing_type = group["timing_type"]
        if timing_type not in EDGES:
            raise ModelError(f"{pin}: output group of type {timing_type} is not handled")
        if group["related_pin"] is None:
            raise ModelError(f"{pin}: clock-to-output group without related_pin")
        for name in TABLES:
            if name not in group["tables"]:
                raise ModelError(f"{pin}: clock-to-output group without {name}")
        kind = "early" if group["sdf_cond"] is not None else "late"
        key = (pin, group["related_pin"], EDGES[timing_type])
        entry = arcs.setdefault(key, {"attributes": attributes})
        if kind in entry:
            raise ModelError(f"{pin}: two {kind} groups from {key[1]} {key[2]}")
        entry[kind] = group
    for key, entry in arcs.items():
        for kind in ("early", "late"):
            if kind not in entry:
                raise ModelError(f"{key[0]}: no {kind} group from {key[1]} {key[2]}")
    return arcs


def axes(entry, name, templates):
    """Clock slews and total loads of one measured table."""
    template = templates[entry["late"]["tables"][name][2]]
    if template.get("variable_1") != "input_net_transition" or \
            template.get("variable_2") != "total_output_net_capacitance":
        raise ModelError(f"template of {name} has axes {template}")
    slews = sorted(set(round(value, 6) for value in template["index_1"] + list(EXTRA_SLEWS)))
    attributes = entry["attributes"]
    capacitance_key = "rise_capacitance" if name == "cell_rise" else "fall_capacitance"
    pin_capacitance = float(attributes.get(capacitance_key, attributes.get("capacitance")))
    limit = float(attributes["max_capacitance"])
    loads = [round(pin_capacitance + extra, 7) for extra in EXTRA_LOADS
             if pin_capacitance + extra <= limit]
    return slews, loads, pin_capacitance


def requests(arguments):
    lines = open(arguments.raw).read().split("\n")
    templates = read_templates(lines)
    arcs = clocked_groups(lines)
    if not arcs:
        raise ModelError("no clock-to-output group found")
    with open(arguments.requests, "w") as out:
        for (pin, clock, edge), entry in sorted(arcs.items()):
            for name in TABLES:
                slews, loads, pin_capacitance = axes(entry, name, templates)
                rf = "rise" if name == "cell_rise" else "fall"
                extras = [f"{load - pin_capacitance:.7f}" for load in loads]
                out.write(f"{pin} {clock} {edge} {rf} {','.join(f'{s:g}' for s in slews)} "
                          f"{','.join(extras)}\n")
    print(f"Output arcs: {len(arcs)} clock-to-output arcs, {2 * len(arcs)} tables requested")


def read_measured(path):
    """(pin, clock, edge, rf) -> {(slew, extra): (early, late)}."""
    measured = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 8:
            raise ModelError(f"{path}:{number}: not understood: {line.strip()}")
        pin, clock, edge, rf, slew, extra, early, late = fields
        measured.setdefault((pin, clock, edge, rf), {})[(f"{float(slew):g}", f"{float(extra):.7f}")] = \
            (float(early), float(late))
    return measured


def table_text(indent, name, template, values):
    rows = [",".join(f"{value:.5f}" for value in row) for row in values]
    body = ",\\\n ".join(f'"{row}"' for row in rows)
    return [f"{indent}{name}({template}) {{", f" values({body});", f"{indent}}}"]


def apply(arguments):
    lines = open(arguments.raw).read().split("\n")
    templates = read_templates(lines)
    arcs = clocked_groups(lines)
    measured = read_measured(arguments.measured)
    new_templates = {}
    replacements = {}
    used = set()
    for (pin, clock, edge), entry in arcs.items():
        for name in TABLES:
            rf = "rise" if name == "cell_rise" else "fall"
            slews, loads, pin_capacitance = axes(entry, name, templates)
            points = measured.get((pin, clock, edge, rf))
            if points is None:
                raise ModelError(f"{pin} {clock} {edge} {rf}: not measured")
            used.add((pin, clock, edge, rf))
            axis_key = (tuple(slews), tuple(loads))
            if axis_key not in new_templates:
                new_templates[axis_key] = f"output_arc_{len(new_templates) + 1}"
            template = new_templates[axis_key]
            for kind, column in (("early", 0), ("late", 1)):
                values = []
                for slew in slews:
                    row = []
                    for load in loads:
                        point = (f"{slew:g}", f"{load - pin_capacitance:.7f}")
                        if point not in points:
                            raise ModelError(f"{pin} {clock} {edge} {rf}: no arrival at {point}")
                        row.append(points[point][column])
                    values.append(row)
                start, end, _ = entry[kind]["tables"][name]
                indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
                replacements[start] = (end, table_text(indent, name, template, values))
    unused = set(measured) - used
    if unused:
        raise ModelError(f"measured tables that the model lacks: {sorted(unused)[:3]}")

    last_template = max(index for index, line in enumerate(lines)
                        if line.strip().startswith("lu_table_template("))
    while lines[last_template].strip() != "}":
        last_template += 1
    template_lines = []
    for (slews, loads), template in new_templates.items():
        template_lines += [
            f"  lu_table_template({template}) {{",
            "    variable_1 : input_net_transition;",
            "    variable_2 : total_output_net_capacitance;",
            f'    index_1("{",".join(f"{value:g}" for value in slews)}");',
            f'    index_2("{",".join(f"{value:g}" for value in loads)}");',
            "  }",
        ]
    output = []
    index = 0
    while index < len(lines):
        if index in replacements:
            end, text = replacements[index]
            output += text
            index = end + 1
            continue
        output.append(lines[index])
        if index == last_template:
            output += template_lines
        index += 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(output))
    print(f"Output arcs: {len(replacements)} tables rewritten with {len(new_templates)} templates")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("requests")
    listing.add_argument("raw")
    listing.add_argument("requests")
    writing = commands.add_parser("apply")
    writing.add_argument("raw")
    writing.add_argument("measured")
    writing.add_argument("out")
    arguments = parser.parse_args()
    try:
        if arguments.command == "requests":
            requests(arguments)
        else:
            apply(arguments)
    except (ModelError, KeyError, ValueError) as error:
        print(f"Output arcs FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
