#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import sys

TRACK_TOLERANCE = 1  # database units
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270"}


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"FAIL settings: {name} is not set")
    return value


def read_lef_sizes(paths):
    """Size, class and signal pin boxes of every LEF macro, in microns."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": []}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and use == "SIGNAL":
                    macros[name]["pins"].append((pin, layer, tuple(float(word) for word in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    """The parts of a DEF that the check needs, in database units."""
    layout = {"components": {}, "pins": {}, "rows": [], "tracks": [], "blockages": [],
              "nets": {}, "special_layers": set(), "net_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("END ") and section and text.split()[1] == section:
                section = None
                continue
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    layout["die"] = numbers[:4]
                elif words[0] == "ROW":
                    layout["rows"].append((words[2], int(words[3]), int(words[4]), words[5],
                                           int(words[7]), int(words[11])))
                elif words[0] == "TRACKS":
                    layout["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]),
                                             words[8]))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(layout, section, statement.strip())
            statement = ""
    return layout


def parse_statement(layout, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][name] = (master, status, int(x), int(y), orient)
        else:
            name, master = statement.split()[1:3]
            layout["components"][name] = (master, "UNPLACED", 0, 0, "N")
    elif section == "PINS":
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if layer and place:
            layout["pins"][name] = {
                "layer": layer.group(1),
                "box": [int(value) for value in layer.groups()[1:]],
                "at": (int(place.group(2)), int(place.group(3))),
                "orient": place.group(4),
                "use": use.group(1) if use else "SIGNAL",
            }
        else:
            layout["pins"][name] = None
    elif section == "BLOCKAGES":
        if "PLACEMENT" in statement:
            numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
                       for value in value]
            partial = re.search(r"PARTIAL (\S+)", statement)
            layout["blockages"].append((numbers[:4], float(partial.group(1)) if partial else None))
    elif section == "NETS":
        name = statement.split()[1]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    elif section == "SPECIALNETS":
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))


def pin_box(pin):
    """Pin shape in die coordinates; pins here are written in orientation N."""
    x, y = pin["at"]
    x1, y1, x2, y2 = pin["box"]
    return x + x1, y + y1, x + x2, y + y2


class Check:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        sys.exit(f"FAIL settings: {name} is no routing layer")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("chains_file")
    parser.add_argument("--move-pin", nargs=2, metavar=("PIN", "MICRONS"))
    parser.add_argument("--write-def")
    args = parser.parse_args()

    if args.move_pin:
        move_pin(args.def_file, args.write_def, args.move_pin[0], float(args.move_pin[1]))
        return 0

    print(f"Checking {args.def_file}", flush=True)
    lef_paths = (setting("TECH_LEF") + " " + setting("SC_LEF") + " " + setting("ADDITIONAL_LEFS")).split()
    lef = read_lef_sizes(lef_paths)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    check = Check()

    m4_tracks = [track for track in layout["tracks"] if track[0] == "Y" and track[4] == setting("PIN_LAYER")]
    if len(m4_tracks) != 1:
        check.result("pin tracks", False, f"{len(m4_tracks)} Y track patterns on {setting('PIN_LAYER')}")
        return 1
    _, track_start, track_count, track_step, _ = m4_tracks[0]

    # Level's own targets
    if setting("FLOORPLAN_CHECK") == "node":
        check_node(check, layout, lef, track_start, track_step)
    else:
        check_top(check, layout, lef, track_start, track_step)

    # Placement status
    unplaced = [name for name, item in layout["components"].items() if item[1] == "UNPLACED"]
    check.result("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")

    # Routing layers
    low = layer_number(setting("MIN_ROUTING_LAYER"))
    high = layer_number(setting("MAX_ROUTING_LAYER"))
    top = layer_number(setting("LEVEL_TOP_LAYER"))
    used = sorted(layout["special_layers"] | layout["net_layers"], key=layer_number)
    check.result("routing layers", 1 <= low <= high == top and all(layer_number(l) <= top for l in used),
                 f"signals M{low} to M{high}, wires on {used}, limit M{top}")

    # Scan chains
    check_chains(check, layout, args.chains_file)

    print(f"{'FAIL' if check.failed else 'PASS'} floorplan check: {check.failed} faults", flush=True)
    return 1 if check.failed else 0


def check_node(check, layout, lef, track_start, track_step):
    """A node: rows, utilization, macro columns, east-edge pins on track in every copy."""
    dbu = layout["dbu"]
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    die_height = die_y2 - die_y1
    row_height = round(lef_site_height(layout) * dbu)
    rows = layout["rows"]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[4] * row[5] for row in rows), max(row[2] for row in rows) + row_height)
    die_rows = die_height / row_height
    check.result("die height", die_rows == int(setting("DIE_ROWS")) and int(die_rows) % 2 == 0,
                 f"{die_height / dbu:.3f} um, {die_rows:g} rows of {row_height / dbu} um")
    symmetric = (die_height - 2 * track_start) % track_step == 0
    check.result("track symmetry", symmetric,
                 f"height {die_height / dbu:.3f} um is {(die_height % track_step) / dbu:.3f} "
                 f"(mod {track_step / dbu:.3f}), tracks start at {track_start / dbu:.3f}")

    # Utilization of cells, taps and macros over the core
    fill = set(setting("FILL_CELLS").split())
    area = 0.0
    macro_count = 0
    for master, _, _, _, _ in layout["components"].values():
        if master in fill:
            continue
        width, height = lef[master]["size"]
        area += width * height
        macro_count += lef[master]["class"].startswith("BLOCK")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * area / core_area
    target = float(setting("CORE_UTILIZATION"))
    tolerance = float(setting("UTILIZATION_TOLERANCE"))
    check.result("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.2f}% of a {core_area:.0f} um2 core, target {target}% +- {tolerance}")

    # Macros: pins toward the east edge, flush west, halo and keep-out
    halo = round(float(setting("MACRO_HALO")) * dbu)
    macros = {name: item for name, item in layout["components"].items()
              if lef[item[0]]["class"].startswith("BLOCK")}
    check.result("macro count", len(macros) == 6, f"{len(macros)} macros")
    hard = [box for box, partial in layout["blockages"] if partial is None]
    soft = [box for box, partial in layout["blockages"] if partial is not None]
    boxes = {}
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        width, height = lef[master]["size"]
        pin_x = [(rect[0] + rect[2]) / 2 for _, _, rect in lef[master]["pins"]]
        pins_west = max(pin_x) < width / 2
        mirrored = orient in ("FN", "S", "MY", "R180")
        faces_east = pins_west == mirrored
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        boxes[name] = box
        check.result(f"macro {name}", faces_east and status in ("FIXED", "FIRM") and y % 48 == 0,
                     f"{master} {ORIENTATIONS.get(orient, orient)} {status} at ({x / dbu:.3f}, {y / dbu:.3f}), pins face "
                     f"{'east' if faces_east else 'west'}")
        grown = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                 min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        covered = any(b[0] <= grown[0] and b[1] <= grown[1] and b[2] >= grown[2] and b[3] >= grown[3]
                      for b in hard)
        keepout = any(b[0] >= box[2] and b[0] <= box[2] + 2 * halo + 300 and b[1] <= box[1] and b[3] >= box[3]
                      for b in soft)
        check.result(f"keep-out {name}", covered and keepout,
                     f"halo {'covered' if covered else 'missing'}, pin-side strip "
                     f"{'present' if keepout else 'missing'}")
    west = min(box[0] for box in boxes.values()) if boxes else None
    check.result("macros flush west", west == core[0], f"west macro edge {west}, core edge {core[0]}")
    intruders = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        if name in macros or status == "UNPLACED":
            continue
        width, height = lef[master]["size"]
        cell = (x, y, x + round(width * dbu), y + round(height * dbu))
        for box in boxes.values():
            if cell[0] < box[2] + halo and cell[2] > box[0] - halo and cell[1] < box[3] + halo \
                    and cell[3] > box[1] - halo and not lef[master]["class"].startswith("CORE WELLTAP"):
                intruders.append(name)
    check.result("halo free", not intruders, f"{len(intruders)} cells inside a macro halo {intruders[:3]}")

    # Signal pins: east edge, pin layer, on track in all four copies
    signal = {name: pin for name, pin in layout["pins"].items()
              if pin is None or pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in layout["pins"].items() if pin and pin["use"] in ("POWER", "GROUND")}
    faults = []
    centres = {}
    for name, pin in signal.items():
        if pin is None:
            faults.append(f"{name} unplaced")
            continue
        x1, y1, x2, y2 = pin_box(pin)
        centre = (y1 + y2) // 2
        centres[name] = centre
        if pin["layer"] != setting("PIN_LAYER"):
            faults.append(f"{name} on {pin['layer']}")
        if x2 != die_x2:
            faults.append(f"{name} not on the east edge")
        for copy, position in (("R0 and MY", centre - die_y1), ("MX and R180", die_y2 - centre)):
            offset = (position - track_start) % track_step
            if min(offset, track_step - offset) > TRACK_TOLERANCE:
                faults.append(f"{name} off track in {copy} by {offset / dbu:.3f} um")
    check.result("signal pins", not faults, f"{len(signal)} pins, {len(faults)} faults {faults[:4]}")
    supply_layers = sorted({pin["layer"] for pin in supply.values()})
    check.result("supply pins", supply_layers == ["M6"], f"layers {supply_layers}")

    # Pin order along the east edge
    def span(patterns):
        values = [centre for name, centre in centres.items()
                  if any(re.fullmatch(pattern, name) for pattern in patterns)]
        return (min(values), max(values)) if values else (None, None)
    chain = span([r"chain_\w+(\[\d+\])?"])
    broadcast = span([r"bcast_\w+(\[\d+\])?"])
    north = span([r"pilot_\w+(\[\d+\])?", r"basis_\w+(\[\d+\])?"])
    clock = centres.get("clk")
    ordered = None not in chain + broadcast + north and clock is not None \
        and chain[1] < broadcast[0] and broadcast[1] < north[0] \
        and abs(2 * clock - (die_y1 + die_y2)) <= track_step
    check.result("pin order", ordered,
                 f"chain {fmt(chain, dbu)}, broadcast {fmt(broadcast, dbu)}, pilot and basis "
                 f"{fmt(north, dbu)}, clock {clock / dbu if clock else None} of height {die_height / dbu:.3f}")


def check_top(check, layout, lef, track_start, track_step):
    """The array: node places and mirrors, channels, node pins on track, top pins by side."""
    dbu = layout["dbu"]
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    components = layout["components"]

    # Nodes in their places and orientations
    plan = setting("NODE_PLACEMENT").split()
    boxes = {}
    for name, column, row, orientation in zip(plan[0::4], plan[1::4], plan[2::4], plan[3::4]):
        if name not in components:
            check.result(f"node {name}", False, "missing")
            continue
        master, status, x, y, orient = components[name]
        width, height = lef[master]["size"]
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        boxes[name] = (box, orient, master)
        west = box[0] < (die_x1 + die_x2) / 2
        south = box[1] < (die_y1 + die_y2) / 2
        placed = ORIENTATIONS.get(orient, orient) == orientation and west == (column == "west") \
            and south == (row == "south") and status in ("FIXED", "FIRM")
        check.result(f"node {name}", placed, f"{ORIENTATIONS.get(orient, orient)} {status} at "
                     f"({x / dbu:.3f}, {y / dbu:.3f}), planned {column} {row} {orientation}")

    # Channels between stacked nodes
    limit = round(float(setting("NODE_CHANNEL_LIMIT")) * dbu)
    for column in ("west", "east"):
        stacked = sorted((boxes[name][0] for name, c in zip(plan[0::4], plan[1::4]) if c == column and name in boxes),
                         key=lambda box: box[1])
        if len(stacked) == 2:
            channel = stacked[1][1] - stacked[0][3]
            check.result(f"{column} channel", 0 <= channel <= limit,
                         f"{channel / dbu:.3f} um, limit {limit / dbu:.3f} um")

    # Node pins on the array's tracks in every copy
    faults = []
    count = 0
    for name, (box, orient, master) in boxes.items():
        width, height = lef[master]["size"]
        for pin, layer, rect in lef[master]["pins"]:
            if layer != setting("PIN_LAYER"):
                faults.append(f"{name}/{pin} on {layer}")
                continue
            centre = (rect[1] + rect[3]) / 2
            if orient in ("FS", "S"):
                centre = height - centre
            position = box[1] + round(centre * dbu)
            offset = (position - track_start) % track_step
            if min(offset, track_step - offset) > TRACK_TOLERANCE:
                faults.append(f"{name}/{pin} off track by {offset / dbu:.3f} um")
            count += 1
    check.result("node pins", not faults and count > 0, f"{count} pins, {len(faults)} faults {faults[:4]}")

    # The P memory in the south third
    memory = [item for item in components.values() if item[0] == setting("P_MACRO")]
    if memory:
        master, status, x, y, orient = memory[0]
        top = y + round(lef[master]["size"][1] * dbu)
        check.result("P memory", top <= (die_y2 - die_y1) / 3 + die_y1,
                     f"top edge at {top / dbu:.3f} um of a {(die_y2 - die_y1) / dbu:.3f} um die")
    else:
        check.result("P memory", False, "missing")

    # Top pins by side
    sides = {"pilot_": "south", "basis_": "north", "ahb_": "west", "hclk": "west", "hresetn": "west",
             "scan_": "south", "test_mode": "south", "clk": "south", "rst_n": "south"}
    faults = []
    for name, pin in layout["pins"].items():
        if pin is None:
            faults.append(f"{name} unplaced")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x1, y1, x2, y2 = pin_box(pin)
        side = "west" if x1 == die_x1 else "east" if x2 == die_x2 else "south" if y1 == die_y1 \
            else "north" if y2 == die_y2 else "inside"
        wanted = next((value for prefix, value in sides.items() if name.startswith(prefix)), None)
        if wanted != side:
            faults.append(f"{name} on the {side} side")
    clock = layout["pins"].get("clk")
    corner = clock is not None and pin_box(clock)[0] - die_x1 < 20 * dbu
    check.result("top pins", not faults and corner,
                 f"{len(layout['pins'])} pins, {len(faults)} faults {faults[:4]}, clock "
                 f"{'at' if corner else 'away from'} the southwest corner")


def fmt(interval, dbu):
    if None in interval:
        return "none"
    return f"{interval[0] / dbu:.3f}-{interval[1] / dbu:.3f}"


def lef_site_height(layout):
    rows = layout["rows"]
    if len(rows) < 2:
        sys.exit("FAIL rows: fewer than two rows")
    heights = sorted({row[2] for row in rows})
    return (heights[1] - heights[0]) / layout["dbu"]


def check_chains(check, layout, chains_file):
    plan = setting("SCAN_CHAIN_PLAN").split()
    chain_count = sum(int(count) for count in plan[2::3])
    chains = []
    with open(chains_file) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"number": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                               "clock": words[5], "flops": []})
            elif words:
                chains[-1]["flops"].append(words[0])
    lengths = [len(chain["flops"]) for chain in chains]
    check.result("chain count", len(chains) == chain_count and all(
        chain["length"] == len(chain["flops"]) for chain in chains), f"{len(chains)} chains, lengths {lengths}")
    balanced = bool(lengths)
    for clock in {chain["clock"] for chain in chains}:
        same = [len(chain["flops"]) for chain in chains if chain["clock"] == clock]
        balanced = balanced and max(same) - min(same) <= 1
    check.result("chain balance", balanced, f"lengths {lengths}, balanced within each clock")
    scan_flops = {name for name, item in layout["components"].items() if item[0].startswith("SDFH")}
    excluded = setting("SCAN_EXCLUDE").split()
    plain_flops = {name for name, item in layout["components"].items() if item[0].startswith("DFFHQN")
                   and not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    check.result("chain cover", sorted(listed) == sorted(scan_flops) and not plain_flops,
                 f"{len(listed)} listed, {len(scan_flops)} scan flops, {len(plain_flops)} plain flops")

    # Trace each chain through the nets, counting inversions
    pins_of_net = layout["nets"]
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for pin in pins:
            net_of_pin[pin] = net
    components = layout["components"]
    faults = []
    for chain in chains:
        index = chain["number"]
        flops = chain["flops"]
        in_net = net_of_pin.get(("PIN", chain["in"]))
        head = net_of_pin.get((flops[0], "SI")) if flops else None
        if through_buffers(in_net, head, pins_of_net, net_of_pin, components) != 0:
            faults.append(f"chain {index} does not start at {chain['in']}")
        inversions = len(flops)
        for previous, current in zip(flops, flops[1:]):
            link = through_buffers(net_of_pin.get((previous, "QN")), net_of_pin.get((current, "SI")),
                                   pins_of_net, net_of_pin, components)
            if link is None or net_of_pin.get((current, "SI")) is None:
                faults.append(f"chain {index} breaks at {current}")
                break
            inversions += link
        tail = net_of_pin.get((flops[-1], "QN")) if flops else None
        out_net = net_of_pin.get(("PIN", chain["out"]))
        tail_inversions = through_buffers(tail, out_net, pins_of_net, net_of_pin, components)
        if tail_inversions is None:
            faults.append(f"chain {index} does not end at {chain['out']}")
        elif (inversions + tail_inversions) % 2:
            faults.append(f"chain {index} inverts")
    check.result("chain wiring", not faults, f"{len(chains)} chains traced, {len(faults)} faults {faults[:3]}")


def through_buffers(start, goal, pins_of_net, net_of_pin, components):
    """Inverters on the way from one net to another through buffers and inverters."""
    seen = {start: 0}
    frontier = [start]
    while frontier:
        net = frontier.pop(0)
        if net == goal:
            return seen[net]
        for inst, pin in pins_of_net.get(net, []):
            if pin != "A" or inst == "PIN" or not re.match(r"(BUF|INV|HB)", components[inst][0]):
                continue
            following = net_of_pin.get((inst, "Y"))
            if following is not None and following not in seen:
                seen[following] = seen[net] + components[inst][0].startswith("INV")
                frontier.append(following)
    return None


def move_pin(source, target, name, microns):
    """Copy a DEF with one pin moved in y, as a bad input for this check."""
    with open(source) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)")
    text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + round(microns * dbu)), text)
    if count != 1:
        sys.exit(f"move-pin: pin {name} not found")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
