#!/usr/bin/env python3
"""Power feed points of the top level."""

import argparse
import os
import re
import sys

LAYER = "M7"
NETS = ("VDD", "VSS")
POINT = re.compile(r'\["[^"]*", [^\]]*\]')


def setting_nm(name):
    """A length setting of the flow, in nanometres."""
    if name not in os.environ:
        sys.exit(f"FAIL: setting {name} is not set")
    try:
        return round(float(os.environ[name]) * 1000)
    except ValueError:
        sys.exit(f"FAIL: setting {name} is not a length: {os.environ[name]}")


def read_die(path):
    """Die width and height of a DEF file, in nanometres."""
    units = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4 or numbers[:2] != [0, 0]:
                    sys.exit(f"FAIL: die area not understood: {line.strip()}")
                return [round(number * 1000 / units) for number in numbers[2:]]
    sys.exit(f"FAIL: no die area in {path}")


def microns(value):
    return f"{value // 1000}.{value % 1000:03d}"


def feed_points(die_width, die_height):
    """Feed points of each net, column by column from the west."""
    width = setting_nm("PDN_M7_WIDTH")
    spacing = setting_nm("PDN_M7_SPACING")
    pitch = setting_nm("PDN_M7_PITCH")
    offset = setting_nm("PDN_M7_OFFSET")
    margin = setting_nm("CORE_MARGIN_X")
    grid_pitch = setting_nm("CHIP_GRID_PITCH")
    grid_offset = setting_nm("CHIP_GRID_OFFSET")

    # Find the centres of the M7 strap pairs across the core
    # The power grid lays each pair from the west with its ground strap first,
    # as the grid's default, so VDD is one width and spacing east of VSS.
    core_east = die_width - margin
    ground_x = []
    x = margin + offset
    while x + width + spacing + width // 2 <= core_east:
        ground_x.append(x)
        x += pitch
    columns = {"VSS": ground_x, "VDD": [x + width + spacing for x in ground_x]}

    # Place a point wherever a chip-grid strap crosses an M7 strap
    rows = []
    y = grid_offset
    while y < die_height:
        rows.append(y)
        y += grid_pitch
    if not ground_x or not rows:
        sys.exit("FAIL: no feed points in the die")
    return {net: [(x, y) for x in columns[net] for y in rows] for net in NETS}


def toml_lines(points):
    lines = []
    for net in NETS:
        entries = ", ".join(f'["{LAYER}", {microns(x)}, {microns(y)}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]\n")
    return lines


def power_table(lines, path):
    """First and last line index of the source keys under [power]."""
    try:
        start = lines.index("[power]\n")
    except ValueError:
        sys.exit(f"FAIL: no [power] table in {path}")
    end = start + 1
    while end < len(lines) and not lines[end].startswith("["):
        end += 1
    keys = [index for index in range(start + 1, end) if lines[index].startswith("sources.")]
    if len(keys) != len(NETS) or keys != list(range(keys[0], keys[0] + len(NETS))):
        sys.exit(f"FAIL: [power] in {path} does not hold one sources line per net together")
    comment = lines[start - 1] if start > 0 else ""
    if "scripts/power_sources.py" not in comment:
        sys.exit(f"FAIL: the comment above [power] in {path} does not name its generator")
    return keys[0], keys[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan_def", help="floorplan DEF that gives the die")
    parser.add_argument("toml", help="sign-off configuration that holds the points")
    parser.add_argument("--write", action="store_true", help="rewrite the points instead of comparing them")
    args = parser.parse_args()

    # Derive the points
    die_width, die_height = read_die(args.floorplan_def)
    print(f"Power sources: die {microns(die_width)} x {microns(die_height)} um from {args.floorplan_def}")
    points = feed_points(die_width, die_height)
    for net in NETS:
        print(f"Power sources: {net} {len(points[net])} points on {LAYER}")
    generated = toml_lines(points)

    # Compare with or rewrite the configuration
    with open(args.toml) as source:
        lines = source.readlines()
    first, last = power_table(lines, args.toml)
    if args.write:
        lines[first:last + 1] = generated
        with open(args.toml, "w") as target:
            target.writelines(lines)
        print(f"Power sources: wrote {args.toml}")
        return
    differences = 0
    for net, wanted, found in zip(NETS, generated, lines[first:last + 1]):
        if wanted == found:
            continue
        differences += 1
        wanted_points = POINT.findall(wanted)
        found_points = POINT.findall(found)
        if not found.startswith(f"sources.{net} = "):
            print(f"Power sources: line {found.split(' =')[0]} stands where sources.{net} is derived")
            continue
        for index, (left, right) in enumerate(zip(wanted_points, found_points)):
            if left != right:
                print(f"Power sources: {net} point {index} is {right} where {left} is derived")
                break
        else:
            print(f"Power sources: {net} has {len(found_points)} points where {len(wanted_points)} are derived")
    if differences:
        sys.exit(f"FAIL: the points in {args.toml} differ from the power grid's settings")
    print(f"PASS: power sources in {args.toml}")


if __name__ == "__main__":
    main()
