#!/usr/bin/env python3
"""Repair cells of a routed layout by the loads that they serve."""

import argparse
import collections
import re
import sys

REPAIR = re.compile(r"(rebuffer|load_slew|max_length|remap|wire)\d+$")
PASS_THROUGH = re.compile(r"(rebuffer|load_slew|max_length|wire|hold|input|output)\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("NETS"):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS") or text.startswith("SPECIALNETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                components[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    nets[net] = []
                if net is not None:
                    body = text.split("+")[0] if not text.startswith("- ") else text
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                        nets[net].append((inst.replace("\\", ""), pin))
                    if text.endswith(";"):
                        net = None
    if not components or not nets:
        sys.exit(f"FAIL: no components or nets in {path}")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--depth", type=int, default=2, help="depth of hierarchy by which loads are grouped")
    args = parser.parse_args()

    print(f"Repair cells: reading {args.def_file}")
    components, nets = read_def(args.def_file)
    input_net = {}
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                output_net[inst] = net
            elif pin == "A":
                input_net.setdefault(inst, net)

    # Follow each repair cell's output through buffers to what it serves
    cache = {}

    def loads(inst):
        if inst in cache:
            return cache[inst]
        cache[inst] = set()
        found = set()
        for other, pin in nets.get(output_net.get(inst), []):
            if other == inst:
                continue
            if other == "PIN":
                found.add("output port")
            elif PASS_THROUGH.match(other) and pin == "A":
                found |= loads(other)
            elif components.get(other) in args.block:
                bus = re.sub(r"\[.*", "", pin)
                found.add(f"node input {bus}")
            elif components.get(other, "").startswith("fakeram"):
                found.add("SRAM")
            else:
                parts = other.split(".")
                found.add(".".join(parts[:min(args.depth, len(parts) - 1)]) or "top logic")
        cache[inst] = found
        return found

    kinds = collections.Counter()
    served = collections.Counter()
    by_kind_served = collections.Counter()
    for inst in components:
        match = REPAIR.match(inst)
        if not match:
            continue
        kind = match.group(1)
        kinds[kind] += 1
        targets = loads(inst) if kind != "remap" else {"rebuilt logic"}
        nodes = sorted(t for t in targets if t.startswith("node input"))
        if nodes:
            label = "nets into the nodes: " + ", ".join(sorted({t.split()[-1] for t in nodes}))[:60]
            group = "nets into the nodes"
        elif targets == {"output port"}:
            label = group = "nets to output ports"
        elif targets:
            label = "spine logic: " + ", ".join(sorted(targets))[:60]
            group = "spine logic " + sorted(targets)[0]
        else:
            label = group = "no load"
        served[label] += 1
        by_kind_served[(kind, group)] += 1
    total = sum(kinds.values())
    print(f"Repair cells: {total}")
    for kind, count in kinds.most_common():
        print(f"  {kind}: {count}")
    print("By kind and what the chain serves:")
    for (kind, group), count in by_kind_served.most_common(25):
        print(f"  {kind:10s} {group}: {count}")
    print("By the loads that the chain serves (first 25):")
    for label, count in served.most_common(25):
        print(f"  {label}: {count}")
    print("PASS: repair cells sorted")


if __name__ == "__main__":
    main()
