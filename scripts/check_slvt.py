#!/usr/bin/env python3
"""SLVT share of a layout's cells."""

import argparse
import re
import sys

# ASAP7 masters end in their threshold voltage: _L (LVT), _R (RVT), _SL (SLVT)
MASTER = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_masters(path):
    """Master of every component in a DEF file."""
    masters = []
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    sys.exit(f"FAIL: component line not understood: {line.strip()}")
                masters.append(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-share", type=float, required=True, help="largest SLVT share, percent of cells")
    parser.add_argument("--macros", default="fakeram*", help="pattern of macro masters, which have no threshold")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="hardened block whose instances count with the cells of its own DEF")
    args = parser.parse_args()

    # Read each hardened block's own cells
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not name or not path:
            sys.exit(f"FAIL: block not understood: {entry}")
        print(f"SLVT check: reading block {name} from {path}")
        blocks[name] = read_masters(path)
        if not blocks[name]:
            sys.exit(f"FAIL: block {name} has no components")

    # Count logic cells by threshold, leaving out fill, taps and macros
    print(f"SLVT check: reading {args.def_file}")
    macro = re.compile(args.macros.replace("*", ".*") + "$")
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = set()
    placed_blocks = {name: 0 for name in blocks}
    masters = read_masters(args.def_file)
    for master in list(masters):
        if master in blocks:
            placed_blocks[master] += 1
            masters.extend(blocks[master])
    for name, count in placed_blocks.items():
        if count == 0:
            sys.exit(f"FAIL: block {name} is not placed in {args.def_file}")
        print(f"SLVT check: {count} instances of {name}, {len(blocks[name])} components each")
    for master in masters:
        if PHYSICAL.match(master) or macro.match(master) or master in blocks:
            continue
        match = MASTER.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            unknown.add(master)
    total = sum(counts.values())
    if unknown:
        sys.exit(f"FAIL: masters of no known threshold: {' '.join(sorted(unknown)[:10])}")
    if total == 0:
        sys.exit("FAIL: no logic cells found")

    share = 100.0 * counts["SL"] / total
    print(f"SLVT check: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"SLVT check: SLVT share {share:.2f}% (limit {args.max_share:.2f}%)")
    if share > args.max_share:
        sys.exit(f"FAIL: SLVT share {share:.2f}% is over {args.max_share:.2f}%")
    print("PASS: SLVT share")


if __name__ == "__main__":
    main()
