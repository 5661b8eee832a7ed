#!/usr/bin/env python3
"""Print the worst path of a timing report as a short excerpt.

Reads a report of paths as the timer writes them (Startpoint, Endpoint, the
table of the path and a slack line), picks the path with the least slack and
prints its start, end, group and slack and the last LINES lines of its data
arrival, for a run record. It fails on a report with no complete path and on a
path that has no slack line.

  path_excerpt.py REPORT [--lines N] [--title TEXT]
"""

import argparse
import re
import sys


def paths(text):
    """Yield (start, end, group, slack, arrival lines) for each path."""
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.lstrip().startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (.*)", block).group(1).strip()
        end_match = re.search(r"Endpoint: (.*)", block)
        group_match = re.search(r"Path Group: (.*)", block)
        type_match = re.search(r"Path Type: (.*)", block)
        slack_match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end_match and group_match and type_match):
            raise ValueError(f"a path from {start} has no endpoint, group or type")
        if not slack_match:
            raise ValueError(f"the path from {start} has no slack line")
        lines = block.splitlines()
        arrival = []
        for line in lines:
            if "data arrival time" in line:
                break
            if re.search(r"\s[\^v] ", line):
                arrival.append(line.rstrip())
        yield (start, end_match.group(1).strip(), group_match.group(1).strip(),
               type_match.group(1).strip(), float(slack_match.group(1)), slack_match.group(2), arrival)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--lines", type=int, default=6)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    with open(args.report) as handle:
        text = handle.read()
    try:
        found = list(paths(text))
    except ValueError as error:
        print(f"path excerpt: {args.report}: {error}")
        return 1
    if not found:
        print(f"path excerpt: {args.report}: no complete path")
        return 1
    start, end, group, kind, slack, state, arrival = min(found, key=lambda path: path[4])
    if args.title:
        print(args.title)
    print(f"Startpoint: {start}")
    print(f"Endpoint: {end}")
    print(f"Path Group: {group}, Path Type: {kind}, {len(found)} paths in the report")
    for line in arrival[-args.lines:]:
        print(line)
    print(f"{slack * 1000:+.1f} ps slack ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
