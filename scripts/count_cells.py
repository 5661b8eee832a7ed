#!/usr/bin/env python3
"""Cells of a routed layout by the step that made them."""

import argparse
import collections
import re
import sys

# Classes in table order
CLASSES = [
    ("logic", "logic from synthesis"),
    ("clock_gate", "clock gates"),
    ("scan_flop", "scan flops"),
    ("scan_port", "scan port buffers and inverters"),
    ("clock_tree", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("repair", "other repair cells"),
    ("port_buffer", "port buffers"),
    ("spare", "spare cells and their ties"),
    ("tap", "taps and end caps"),
    ("fill", "fill"),
    ("decap", "decaps"),
]
LABELS = dict(CLASSES)
NOT_PLACED_LOGIC = {"tap", "fill", "decap"}

# Names that the flow's steps give their cells, with the masters they may have
# A name that matches no rule, or a rule with another master, fails the count.
# Hold repair may size a port or scan buffer to a delay cell (HB) where the
# layout allows them.
NAME_RULES = [
    ("fill", r"FILLER_", r"FILLER"),
    ("decap", r"DECAP", r"DECAP"),
    ("tap", r"(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)", r"TAPCELL"),
    ("spare", r"spare_(tie_)?\d+$", r"[A-Z]"),
    ("port_buffer", r"(input|output)\d+$", r"(BUF|HB)"),
    ("scan_port", r"scan_(in_buffer|out_cell)_\d+$", r"(BUF|INV|HB)"),
    ("clock_tree", r"(clkbuf_|clk_trunk_|clk_branch_|clk_spine_root|clk_delay|clk_sram_tap_)", r"(BUF|INV|CKINV)"),
    ("hold", r"(hold\d+|node_input_delay\w*)$", r"(BUF|HB)"),
    ("repair", r"(rebuffer|load_slew|max_length|remap|wire)\d+$", r"[A-Z]"),
]
# Repair gives each load of a tie cell a tie of its own, named after the load
TIE_SPLIT = re.compile(r".+_\d+$")
SYNTHESIZED = re.compile(r"(_\d+_$|.*\$_|.*\.)")
HOLD_PLACES = ("input port to SRAM input", "input port to other loads", "SRAM input from inside",
               "SRAM input through logic", "scan link", "other")
SRAM_HOLD_PLACES = ("input port to SRAM input", "SRAM input from inside", "SRAM input through logic")
PASS_THROUGH_CLASSES = {"hold", "repair", "port_buffer"}
PASS_THROUGH_MASTER = re.compile(r"(BUF|HB|INV)")
SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|fakeram)")


def plain(name):
    return name.replace("\\", "")


def read_lef_outputs(paths):
    """Output pins of every master in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        master = pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"MACRO (\S+)\s*$", line)
                if match:
                    master = match.group(1)
                    continue
                words = line.split()
                if master and words[:1] == ["PIN"] and len(words) == 2:
                    pin = words[1]
                elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[master].add(pin)
    return outputs


def read_def(path, with_nets):
    """Components, port directions and net connections of a DEF file."""
    components = {}
    ports = {}
    nets = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    sys.exit(f"FAIL: component line not understood: {line.strip()}")
                components[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS" and with_nets:
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                if net is not None:
                    connections = line.split("+")[0]
                    nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
                    if "+" in line or line.rstrip().endswith(";"):
                        net = None
    if not components:
        sys.exit(f"FAIL: no components in {path}")
    return components, ports, nets


def classify(name, master, blocks):
    """Class of one component, or None for a macro or a hardened block."""
    if master in blocks or master.startswith("fakeram"):
        return None
    bare = plain(name)
    for key, name_pattern, master_pattern in NAME_RULES:
        if re.match(name_pattern, bare):
            if not re.match(master_pattern, master):
                sys.exit(f"FAIL: {bare} is named as {LABELS[key]} but is a {master}")
            return key
    if master.startswith("TIE") and TIE_SPLIT.match(bare):
        return "repair"
    if SYNTHESIZED.match(bare):
        if master.startswith("SDF"):
            return "scan_flop"
        if master.startswith("ICG"):
            return "clock_gate"
        return "logic"
    return "unknown"


def count(components, blocks):
    counts = collections.Counter()
    classes = {}
    unknown = []
    for name, master in components.items():
        key = classify(name, master, blocks)
        classes[name] = key
        if key == "unknown":
            unknown.append(f"{plain(name)} ({master})")
        elif key is not None:
            counts[key] += 1
    if unknown:
        sys.exit(f"FAIL: cells of no known class ({len(unknown)}): {', '.join(sorted(unknown)[:10])}")
    return counts, classes


class Netlist:
    """Drivers and loads of the nets, for tracing through buffers."""

    def __init__(self, components, ports, nets, classes, outputs, blocks):
        self.components = components
        self.ports = ports
        self.classes = classes
        self.outputs = outputs
        self.blocks = blocks
        self.nets = nets
        self.pin_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net
        self.inputs = collections.defaultdict(list)
        for (inst, pin), net in self.pin_net.items():
            if not self.is_output(inst, pin):
                self.inputs[inst].append((pin, net))
        self.sources = {}
        self.sinks = {}

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        return pin in self.outputs.get(self.components[inst], ())

    def passes(self, inst):
        return (inst != "PIN" and self.classes.get(inst) in PASS_THROUGH_CLASSES
                and PASS_THROUGH_MASTER.match(self.components[inst]) is not None)

    def kind(self, inst, pin):
        """What a pin at the end of a buffer chain belongs to."""
        if inst == "PIN":
            return "input port" if self.ports.get(pin) == "INPUT" else "output port"
        master = self.components[inst]
        if master.startswith("fakeram"):
            return "SRAM"
        if master in self.blocks:
            return "block"
        if master.startswith(("DFF", "SDF")):
            return "scan input" if pin == "SI" else "register"
        return "logic"

    def source(self, inst):
        """Kind of the driver ahead of a buffer chain."""
        if inst not in self.sources:
            self.sources[inst] = "unconnected"
            net = self.pin_net.get((inst, "A"))
            for other, pin in self.nets.get(net, []):
                if self.is_output(other, pin):
                    self.sources[inst] = self.source(other) if self.passes(other) else self.kind(other, pin)
        return self.sources[inst]

    def ends(self, inst, seen):
        """Kinds of the register, macro and port inputs that logic behind a pin reaches."""
        found = set()
        for other, pin in self.nets.get(self.pin_net.get((inst, "Y")), []):
            if other == "PIN" or self.is_output(other, pin):
                if other == "PIN":
                    found.add("output port")
                continue
            kind = self.kind(other, pin)
            if kind != "logic":
                found.add(kind)
            elif other not in seen:
                seen.add(other)
                found |= self.ends(other, seen)
        return found

    def loads(self, inst):
        """Kinds of the loads behind a buffer chain."""
        if inst not in self.sinks:
            self.sinks[inst] = set()
            net = self.pin_net.get((inst, "Y"))
            found = set()
            for other, pin in self.nets.get(net, []):
                if (other, pin) == (inst, "Y") or self.is_output(other, pin):
                    continue
                found |= self.loads(other) if self.passes(other) else {self.kind(other, pin)}
            self.sinks[inst] = found
        return self.sinks[inst]


def trace_hold(netlist):
    """Hold buffers by where their chain starts and ends."""
    places = collections.Counter()
    others = collections.Counter()
    for inst, key in netlist.classes.items():
        if key != "hold":
            continue
        source = netlist.source(inst)
        loads = netlist.loads(inst)
        if source == "input port" and "SRAM" in loads:
            places["input port to SRAM input"] += 1
        elif source == "input port":
            places["input port to other loads"] += 1
        elif "SRAM" in loads:
            places["SRAM input from inside"] += 1
        elif loads == {"scan input"}:
            places["scan link"] += 1
        elif netlist.ends(inst, set()) == {"SRAM"}:
            places["SRAM input through logic"] += 1
        else:
            places["other"] += 1
            others[f"{source} to {' and '.join(sorted(loads)) or 'nothing'}"] += 1
    return places, others


def split_logic(netlist, depth):
    """Logic from synthesis by the module of the registers that it feeds."""
    owner = {}
    drivers = {}
    for net, connections in netlist.nets.items():
        for inst, pin in connections:
            if netlist.is_output(inst, pin):
                drivers[net] = inst

    def module(name):
        parts = plain(name).split(".")
        return ".".join(parts[:min(depth, len(parts) - 1)]) or "top"

    # Walk back from every register and macro input
    # A gate shared by several modules goes to the first register, in name order, that reaches it.
    starts = sorted(name for name, master in netlist.components.items()
                    if SEQUENTIAL.match(master) or master in netlist.blocks)
    for start in starts:
        master = netlist.components[start]
        label = f"inputs of {master}" if master in netlist.blocks else module(start)
        if netlist.classes.get(start) in ("logic", "scan_flop", "clock_gate"):
            owner[start] = label
        stack = [start]
        while stack:
            inst = stack.pop()
            master = netlist.components[inst]
            for pin, net in netlist.inputs[inst]:
                if inst == start and master.startswith(("DFF", "SDF")) and pin != "D":
                    continue
                driver = drivers.get(net)
                if driver is None or driver == "PIN" or driver in owner:
                    continue
                driver_master = netlist.components[driver]
                if SEQUENTIAL.match(driver_master) or driver_master in netlist.blocks:
                    continue
                owner[driver] = label
                stack.append(driver)
    split = collections.Counter()
    for inst, key in netlist.classes.items():
        if key in ("logic", "scan_flop", "clock_gate"):
            split[owner.get(inst, "feeding no register or macro")] += 1
    return split


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="hardened block whose instances count with the cells of its own DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the masters' output pins")
    parser.add_argument("--split-depth", type=int, default=0,
                        help="also split the logic by module, to this depth of hierarchy")
    parser.add_argument("--rst", help="write the table as a reStructuredText list table to this file")
    parser.add_argument("--max-hold", type=int, help="goal: most hold buffers of this level's own")
    parser.add_argument("--max-hold-sram", type=int,
                        help="goal: most hold buffers of this level's own before SRAM inputs (needs --lef)")
    parser.add_argument("--max-placed", type=int, help="goal: most cells as placed, blocks included, taps and fill apart")
    args = parser.parse_args()

    # Count each hardened block's own cells
    blocks = {}
    block_macros = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not name or not path:
            sys.exit(f"FAIL: block not understood: {entry}")
        print(f"Cell count: reading block {name} from {path}")
        components, _, _ = read_def(path, with_nets=False)
        blocks[name] = count(components, {})[0]
        block_macros[name] = sum(1 for master in components.values() if master.startswith("fakeram"))

    # Count the level's own cells and the blocks placed in it
    print(f"Cell count: reading {args.def_file}")
    components, ports, nets = read_def(args.def_file, with_nets=bool(args.lef))
    own, classes = count(components, blocks)
    placed = collections.Counter(master for master in components.values() if master in blocks)
    inside = collections.Counter()
    for name, copies in placed.items():
        print(f"Cell count: {copies} instances of {name}")
        for key, value in blocks[name].items():
            inside[key] += copies * value
    for name in blocks:
        if placed[name] == 0:
            sys.exit(f"FAIL: block {name} is not placed in {args.def_file}")
    macros = sum(1 for master in components.values() if master.startswith("fakeram"))
    macros += sum(copies * block_macros[name] for name, copies in placed.items())

    # Print the table
    placed_logic = [key for key, _ in CLASSES if key not in NOT_PLACED_LOGIC]
    shown = [key for key, _ in CLASSES if key != "decap" or own[key] or inside[key]]
    total_key = "placed"
    LABELS[total_key] = "cells as placed, without taps and fill"
    for counter in [own, inside] + list(blocks.values()):
        counter[total_key] = sum(counter[key] for key in placed_logic)
    keys = shown[:len(placed_logic)] + [total_key] + shown[len(placed_logic):]
    width = max(len(LABELS[key]) for key in keys)
    print(f"{'Class':<{width}}  {'own':>8}  {'in blocks':>9}  {'total':>8}")
    for key in keys:
        print(f"{LABELS[key]:<{width}}  {own[key]:>8}  {inside[key]:>9}  {own[key] + inside[key]:>8}")
    print(f"{'SRAM macros':<{width}}  {'':>8}  {'':>9}  {macros:>8}")
    if args.rst:
        names = [name for name in blocks if placed[name]]
        header = ["Cells", "Own"] + [f"Each {name}" for name in names] + (["Total"] if names else [])
        with open(args.rst, "w") as target:
            target.write(".. list-table::\n   :header-rows: 1\n\n")
            for row_number, key in enumerate([None] + keys):
                if key is None:
                    cells = header
                else:
                    cells = [LABELS[key], own[key]] + [blocks[name][key] for name in names]
                    cells += [own[key] + inside[key]] if names else []
                cells = [f"{value:,}" if isinstance(value, int) else value for value in cells]
                target.write(f"   * - {cells[0]}\n" + "".join(f"     - {cell}\n" for cell in cells[1:]))
        print(f"Cell count: wrote {args.rst}")

    # Hold the counts to their goals
    missed = []
    if args.max_hold is not None:
        print(f"Goal: {own['hold']} hold buffers of this level, at most {args.max_hold}")
        if own["hold"] > args.max_hold:
            missed.append(f"{own['hold']} hold buffers, over {args.max_hold}")
    if args.max_placed is not None:
        placed_total = own[total_key] + inside[total_key]
        print(f"Goal: {placed_total} cells as placed, at most {args.max_placed}")
        if placed_total > args.max_placed:
            missed.append(f"{placed_total} cells as placed, over {args.max_placed}")

    # Trace the hold buffers and split the logic
    if args.lef:
        netlist = Netlist(components, ports, nets, classes, read_lef_outputs(args.lef), blocks)
        places, others = trace_hold(netlist)
        print(f"Hold buffers of this level: {own['hold']}")
        for place in HOLD_PLACES:
            print(f"  {place}: {places[place]}")
        for place, value in others.most_common():
            print(f"    {place}: {value}")
        if sum(places.values()) != own["hold"]:
            sys.exit("FAIL: hold buffers lost in the trace")
        if args.max_hold_sram is not None:
            before_sram = sum(places[place] for place in SRAM_HOLD_PLACES)
            print(f"Goal: {before_sram} hold buffers before SRAM inputs, at most {args.max_hold_sram}")
            if before_sram > args.max_hold_sram:
                missed.append(f"{before_sram} hold buffers before SRAM inputs, over {args.max_hold_sram}")
        if args.split_depth:
            print(f"Logic, clock gates and scan flops by the module of the registers they feed, depth {args.split_depth}")
            for name, value in sorted(split_logic(netlist, args.split_depth).items(), key=lambda item: -item[1]):
                print(f"  {name}: {value}")
    elif args.max_hold_sram is not None:
        sys.exit("FAIL: the goal on hold buffers before SRAM inputs needs --lef to trace them")
    if missed:
        sys.exit(f"FAIL: goal missed: {'; '.join(missed)}")
    print("PASS: every cell has a class" + (", and the counts meet their goals" if
                                             (args.max_hold, args.max_hold_sram, args.max_placed) != (None, None, None) else ""))


if __name__ == "__main__":
    main()
