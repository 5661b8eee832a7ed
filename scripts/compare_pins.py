#!/usr/bin/env python3
"""Pin comparison of two macro views.

The LEF pins and the Liberty pins must agree: a pin that moves, changes its shape, direction or another attribute,
or is only in one view, fails the comparison. Loads and limits that a rerouted node may change are listed, and so is
every timing arc whose tables changed, with its largest change in the library's time unit.
"""

import argparse
import gzip
import os
import re
import sys


class Unparsed(Exception):
    """A line that the reader does not understand."""


# LEF

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
             "TAPERRULE", "PROPERTY"}
SHAPE_WORDS = {"RECT", "POLYGON"}


def lef_statements(path):
    """Statements of a LEF file as (line number, words), split at semicolons."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            for part in text.split(";"):
                words = part.split()
                if words:
                    yield number, words


def read_lef(path, macro_name):
    """Outline, pins and obstructions of one macro in a LEF file."""
    macros = {}
    macro = pin = port = None
    layer = None
    in_units = in_obs = False
    for number, words in lef_statements(path):
        head = words[0]
        where = f"{path}:{number}"
        if in_units:
            if head == "END" and words[1:] == ["UNITS"]:
                in_units = False
            elif head != "DATABASE":
                raise Unparsed(f"{where}: {' '.join(words)}")
            continue
        if macro is None:
            if head in LEF_HEADER:
                continue
            if head == "UNITS":
                in_units = True
            elif head == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "attributes": {}, "pins": {}, "obstructions": []}
                macros[words[1]] = macro
            elif words == ["END", "LIBRARY"]:
                break
            else:
                raise Unparsed(f"{where}: {' '.join(words)}")
            continue
        if pin is not None:
            if port is not None:
                if words == ["END"]:
                    pin["ports"].append(sorted(port))
                    port = None
                elif head == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif head in SHAPE_WORDS and layer is not None:
                    port.append((layer, head, tuple(float(value) for value in words[1:])))
                elif head == "CLASS":
                    port.append(("class", head, tuple(words[1:])))
                else:
                    raise Unparsed(f"{where}: {' '.join(words)}")
            elif head == "PORT" and len(words) == 1:
                port = []
                layer = None
            elif head == "END" and words[1:] == [pin["name"]]:
                pin = None
            elif head in PIN_WORDS or head.startswith("ANTENNA"):
                pin["attributes"][head] = " ".join(words[1:])
            else:
                raise Unparsed(f"{where}: {' '.join(words)}")
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            elif head == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif head in SHAPE_WORDS and layer is not None:
                macro["obstructions"].append((layer, head, tuple(float(value) for value in words[1:])))
            else:
                raise Unparsed(f"{where}: {' '.join(words)}")
            continue
        if head == "PIN" and len(words) == 2:
            pin = {"name": words[1], "attributes": {}, "ports": []}
            if words[1] in macro["pins"]:
                raise Unparsed(f"{where}: pin {words[1]} given twice")
            macro["pins"][words[1]] = pin
        elif head == "OBS" and len(words) == 1:
            in_obs = True
            layer = None
        elif head in MACRO_WORDS:
            macro["attributes"][head] = " ".join(words[1:])
        elif head == "END" and words[1:] == [macro["name"]]:
            macro = None
        else:
            raise Unparsed(f"{where}: {' '.join(words)}")
    if macro is not None or pin is not None:
        raise Unparsed(f"{path}: ends inside a macro")
    if macro_name not in macros:
        raise Unparsed(f"{path}: no macro {macro_name}, only {' '.join(macros) or 'none'}")
    return macros[macro_name]


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(f'{value:g}' for value in values)}"


def compare_lef(first, second, names):
    """Every difference in outline, pins and obstructions of two macros."""
    differences = []
    for key in sorted(set(first["attributes"]) | set(second["attributes"])):
        values = [view["attributes"].get(key, "(none)") for view in (first, second)]
        if values[0] != values[1]:
            differences.append(f"macro {key}: {values[0]} in {names[0]}, {values[1]} in {names[1]}")
    for pin in sorted(set(first["pins"]) | set(second["pins"])):
        if pin not in second["pins"]:
            differences.append(f"pin {pin}: only in {names[0]}")
            continue
        if pin not in first["pins"]:
            differences.append(f"pin {pin}: only in {names[1]}")
            continue
        old, new = first["pins"][pin], second["pins"][pin]
        for key in sorted(set(old["attributes"]) | set(new["attributes"])):
            values = [view["attributes"].get(key, "(none)") for view in (old, new)]
            if values[0] != values[1]:
                differences.append(f"pin {pin} {key}: {values[0]} in {names[0]}, {values[1]} in {names[1]}")
        old_shapes = sorted(shape for port in old["ports"] for shape in port)
        new_shapes = sorted(shape for port in new["ports"] for shape in port)
        if len(old["ports"]) != len(new["ports"]):
            differences.append(f"pin {pin}: {len(old['ports'])} ports in {names[0]}, {len(new['ports'])} in {names[1]}")
        for shape in sorted(set(old_shapes) - set(new_shapes)):
            differences.append(f"pin {pin}: {shape_text(shape)} only in {names[0]}")
        for shape in sorted(set(new_shapes) - set(old_shapes)):
            differences.append(f"pin {pin}: {shape_text(shape)} only in {names[1]}")
    for shape in sorted(set(first["obstructions"]) - set(second["obstructions"])):
        differences.append(f"obstruction {shape_text(shape)} only in {names[0]}")
    for shape in sorted(set(second["obstructions"]) - set(first["obstructions"])):
        differences.append(f"obstruction {shape_text(shape)} only in {names[1]}")
    return differences


# Liberty

LABELS = ("the first", "the second")
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)
PIN_ATTRIBUTES = ("direction", "capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
                  "fall_capacitance_range", "max_capacitance", "min_capacitance", "max_transition", "clock",
                  "related_power_pin", "related_ground_pin")


def liberty_tokens(path):
    """Tokens of a Liberty file with their line numbers; anything else stops the reader."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Unparsed(f"{path}:{line}: {text[position:position + 40]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    """The statement tree of a Liberty file: (name, arguments, value, children, line)."""
    tokens = liberty_tokens(path)
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise Unparsed(f"{path}:{line}: {message}")

    def statement():
        nonlocal index
        name, line = tokens[index]
        if not re.match(r"^[A-Za-z_][\w.\[\]]*$", name):
            fail(f"statement name expected, found {name}")
        index += 1
        if index < len(tokens) and tokens[index][0] == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index][0] not in (";", "}"):
                value.append(tokens[index][0])
                index += 1
            if not value:
                fail(f"{name} has no value")
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            return (name, None, " ".join(value).strip('"'), [], line)
        if index >= len(tokens) or tokens[index][0] != "(":
            fail(f"{name} is neither an attribute nor a group")
        index += 1
        arguments = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] != ",":
                arguments.append(tokens[index][0].strip('"'))
            index += 1
        if index >= len(tokens):
            fail(f"{name} is not closed")
        index += 1
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            children = []
            while index < len(tokens) and tokens[index][0] != "}":
                children.append(statement())
            if index >= len(tokens):
                fail(f"group {name} is not closed")
            index += 1
            return (name, arguments, None, children, line)
        if index < len(tokens) and tokens[index][0] == ";":
            index += 1
        return (name, arguments, None, [], line)

    statements = []
    while index < len(tokens):
        statements.append(statement())
    libraries = [item for item in statements if item[0] == "library" and item[3] is not None]
    if len(statements) != 1 or not libraries:
        raise Unparsed(f"{path}: expected one library group")
    return libraries[0]


def liberty_pins(path, cell_name):
    """Attributes of every pin of one cell, bus bits and supply pins included."""
    library = read_liberty(path)
    cells = [item for item in library[3] if item[0] == "cell"]
    found = [item for item in cells if item[1] == [cell_name]]
    if not found:
        raise Unparsed(f"{path}: no cell {cell_name}, only {' '.join(item[1][0] for item in cells) or 'none'}")
    pins = {}

    def attributes(group, inherited):
        values = dict(inherited)
        for child in group[3]:
            if child[0] in PIN_ATTRIBUTES:
                values[child[0]] = child[2] if child[2] is not None else " ".join(child[1])
        return values

    for child in found[0][3]:
        if child[0] == "pg_pin":
            pins[f"pg_pin {child[1][0]}"] = attributes(child, {})
        elif child[0] == "pin":
            for name in child[1]:
                pins[name] = attributes(child, {})
        elif child[0] == "bus":
            shared = attributes(child, {})
            shared.pop("capacitance", None)
            pins[f"bus {child[1][0]}"] = attributes(child, {})
            for bit in child[3]:
                if bit[0] == "pin":
                    for name in bit[1]:
                        pins[name] = attributes(bit, shared)
    return pins


def same_value(first, second, tolerance):
    try:
        return all(abs(float(a) - float(b)) <= tolerance for a, b in zip(first.split(), second.split(), strict=True))
    except ValueError:
        return first == second


# Loads and limits that a rerouted node may change, which the top's timing judges
ELECTRICAL = {"capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
              "fall_capacitance_range", "max_capacitance", "min_capacitance", "max_transition"}


def compare_liberty(first, second, names, tolerance):
    """Every difference in the pins of two timing models, and every change of a load or limit."""
    differences = []
    changes = []
    for pin in sorted(set(first) | set(second)):
        if pin not in second:
            differences.append(f"pin {pin}: only in {names[0]}")
            continue
        if pin not in first:
            differences.append(f"pin {pin}: only in {names[1]}")
            continue
        for key in sorted(set(first[pin]) | set(second[pin])):
            values = [pins[pin].get(key, "(none)") for pins in (first, second)]
            if not same_value(values[0], values[1], tolerance):
                line = f"pin {pin} {key}: {values[0]} in {names[0]}, {values[1]} in {names[1]}"
                (changes if key in ELECTRICAL and "(none)" not in values else differences).append(line)
    return differences, changes


# Timing arcs

TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when")


def numbers(arguments, where):
    """The numbers of a Liberty table argument list, such as values("1, 2", "3, 4")."""
    try:
        return [float(item) for argument in arguments for item in argument.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise Unparsed(f"{where}: a table entry is not a number") from None


def liberty_arcs(path, cell_name):
    """Every timing table of one cell, keyed by its pin, arc and table name: (indices, values)."""
    library = read_liberty(path)
    templates = {}
    for item in library[3]:
        if item[0] == "lu_table_template" and item[1]:
            templates[item[1][0]] = {child[0]: numbers(child[1], f"{path}:{child[4]}")
                                     for child in item[3] if child[0].startswith("index_")}
    units = [item[2] for item in library[3] if item[0] == "time_unit"]
    cells = [item for item in library[3] if item[0] == "cell" and item[1] == [cell_name]]
    if not cells:
        raise Unparsed(f"{path}: no cell {cell_name}")
    arcs = {}

    def add(owner, group):
        seen = {}
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            attributes = {child[0]: child[2] for child in timing[3] if child[2] is not None}
            key = (owner,) + tuple(attributes.get(name, "") for name in ARC_KEYS)
            seen[key] = seen.get(key, 0) + 1
            for table in timing[3]:
                if table[0] not in TABLES:
                    continue
                where = f"{path}:{table[4]}"
                template = table[1][0] if table[1] else ""
                indices = dict(templates.get(template, {}))
                values = None
                for child in table[3]:
                    if child[0].startswith("index_"):
                        indices[child[0]] = numbers(child[1], where)
                    elif child[0] == "values":
                        values = numbers(child[1], where)
                if values is None:
                    raise Unparsed(f"{where}: table {table[0]} has no values")
                if template not in templates and template != "scalar" and not indices:
                    raise Unparsed(f"{where}: table {table[0]} names no known template ({template})")
                arcs[key + (seen[key], table[0])] = (indices, values)

    for child in cells[0][3]:
        if child[0] == "pin":
            for name in child[1]:
                add(name, child)
        elif child[0] == "bus":
            add(f"bus {child[1][0]}", child)
            for bit in child[3]:
                if bit[0] == "pin":
                    for name in bit[1]:
                        add(name, bit)
    return arcs, (units[0] if units else "(no time unit)")


def arc_text(key):
    owner, related, timing_type, sense, when, count, table = key
    text = f"{related or '(no related pin)'} -> {owner} {timing_type or 'combinational'}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    if count > 1:
        text += f" #{count}"
    return f"{text} {table}"


def interpolate(points, values, x):
    """Linear interpolation over sorted breakpoints, extended along the end segments as a timer does."""
    if len(points) == 1:
        return values[0]
    position = 1
    while position < len(points) - 1 and x > points[position]:
        position += 1
    x0, x1 = points[position - 1], points[position]
    y0, y1 = values[position - 1], values[position]
    return y0 if x1 == x0 else y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def evaluate(indices, values, point):
    """A table's value at one point of its index space (one or two indices)."""
    first = indices.get("index_1", [0.0])
    second = indices.get("index_2")
    if second is None:
        if len(values) != len(first):
            raise Unparsed(f"a table of {len(values)} values on {len(first)} breakpoints")
        return interpolate(first, values, point[0])
    if len(values) != len(first) * len(second):
        raise Unparsed(f"a table of {len(values)} values on {len(first)} x {len(second)} breakpoints")
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], point[1])
            for row in range(len(first))]
    return interpolate(first, rows, point[0])


def common_points(first, second):
    """Breakpoints of both tables that lie inside both tables' ranges, for each index."""
    axes = []
    for name in ("index_1", "index_2"):
        if (name in first) != (name in second):
            return None
        if name not in first:
            break
        low = max(min(first[name]), min(second[name]))
        high = min(max(first[name]), max(second[name]))
        axes.append(sorted({x for x in first[name] + second[name] if low <= x <= high}))
    if not axes:
        return [(0.0,)]
    if len(axes) == 1:
        return [(x,) for x in axes[0]]
    return [(x, y) for x in axes[0] for y in axes[1]]


def compare_arcs(first, second, names):
    """Every timing table that differs, with its largest change, and the largest change of each pin group.

    Two views of one arc may have different breakpoints (the slews and loads of the routed node), so both tables
    are evaluated at the breakpoints of either that lie inside both tables' ranges, as a timer interpolates.
    """
    lines = []
    groups = {}
    for key in sorted(set(first) | set(second)):
        if key not in second or key not in first:
            lines.append(f"arc {arc_text(key)}: only in {names[0] if key in first else names[1]}")
            continue
        (first_index, first_values), (second_index, second_values) = first[key], second[key]
        points = common_points(first_index, second_index)
        if not points:
            lines.append(f"arc {arc_text(key)}: the tables share no index range")
            continue
        try:
            pairs = [(evaluate(first_index, first_values, point), evaluate(second_index, second_values, point), point)
                     for point in points]
        except Unparsed as error:
            raise Unparsed(f"arc {arc_text(key)}: {error}") from None
        low, high, point = max(pairs, key=lambda pair: abs(pair[1] - pair[0]))
        change = high - low
        if abs(change) < 0.005:
            continue
        at = ", ".join(f"{x:g}" for x in point)
        lines.append(f"arc {arc_text(key)}: largest change {change:+.2f} at ({at}), "
                     f"{low:.2f} in {names[0]}, {high:.2f} in {names[1]}")
        group = (re.sub(r"\[\d+\]$", "", key[0]), key[2] or "combinational", key[6])
        entry = groups.setdefault(group, [0, float("inf"), float("-inf")])
        entry[0] += 1
        entry[1] = min(entry[1], change)
        entry[2] = max(entry[2], change)
    return lines, groups

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True, help="macro and Liberty cell name")
    parser.add_argument("--lef", nargs=2, metavar=("FIRST", "SECOND"), required=True)
    parser.add_argument("--liberty", nargs=3, action="append", default=[], metavar=("CORNER", "FIRST", "SECOND"),
                        help="timing models of one corner; give it for every corner")
    parser.add_argument("--tolerance", type=float, default=0.0, help="largest capacitance difference taken as equal")
    args = parser.parse_args()

    # Refuse missing inputs before reading anything
    inputs = list(args.lef) + [path for _, first, second in args.liberty for path in (first, second)]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL: missing {path}")
        sys.exit(1)

    differences = 0
    changes = 0
    arcs_changed = 0
    try:
        print(f"Pin comparison: LEF, first {args.lef[0]}, second {args.lef[1]}")
        found = compare_lef(read_lef(args.lef[0], args.macro), read_lef(args.lef[1], args.macro), LABELS)
        pins = len(read_lef(args.lef[0], args.macro)["pins"])
        for line in found:
            print(f"  {line}")
        print(f"Pin comparison: {pins} LEF pins, {len(found)} differences")
        differences += len(found)
        for corner, first, second in args.liberty:
            print(f"Pin comparison: Liberty at {corner}, first {first}, second {second}")
            first_pins = liberty_pins(first, args.macro)
            found, changed = compare_liberty(first_pins, liberty_pins(second, args.macro), LABELS, args.tolerance)
            for line in found:
                print(f"  {line}")
            for line in changed:
                print(f"  changed {line}")
            print(f"Pin comparison: {len(first_pins)} Liberty pins at {corner}, {len(found)} differences, "
                  f"{len(changed)} changed loads and limits")
            differences += len(found)
            changes += len(changed)
            first_arcs, unit = liberty_arcs(first, args.macro)
            second_arcs, second_unit = liberty_arcs(second, args.macro)
            if unit != second_unit:
                raise Unparsed(f"{second}: time unit {second_unit}, not {unit} as in {first}")
            arc_lines, groups = compare_arcs(first_arcs, second_arcs, LABELS)
            for line in arc_lines:
                print(f"  changed {line}")
            tables = len(set(first_arcs) | set(second_arcs))
            print(f"Pin comparison: {len(arc_lines)} of {tables} timing tables at {corner} changed, in units of {unit}")
            for (group, timing_type, table), (count, low, high) in sorted(groups.items()):
                print(f"  arc group {group} {timing_type} {table}: {count} tables, changes {low:+.2f} to {high:+.2f}")
            arcs_changed += len(arc_lines)
    except Unparsed as error:
        print(f"FAIL: unparsed: {error}")
        sys.exit(1)
    if differences:
        print(f"FAIL: {differences} differences")
        sys.exit(1)
    print(f"PASS: pins, shapes, places and directions are the same; {changes} changed loads and limits and "
          f"{arcs_changed} changed timing tables are listed")


if __name__ == "__main__":
    main()
