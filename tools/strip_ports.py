#!/usr/bin/env python3
"""Output ports removed from a netlist for the equivalence check."""

import re
import sys


def strip(text, ports):
    for port in ports:
        text, declared = re.subn(r"\boutput\s*(\[[^\]]*\])?\s*" + port + r"\s*;",
                                 lambda m: "wire " + (m.group(1) or "") + " " + port + ";", text, count=1)
        if declared != 1:
            sys.exit(f"strip_ports: no output {port}")
        header_end = text.index(");")
        header = text[:header_end]
        header, listed = re.subn(r",\s*\b" + port + r"\b(?=\s*[,)]|\s*$)", "", header, count=1)
        if listed != 1:
            header, listed = re.subn(r"\b" + port + r"\b\s*,", "", header, count=1)
        if listed != 1:
            sys.exit(f"strip_ports: {port} not in the port list")
        text = header + text[header_end:]
    return text


if __name__ == "__main__":
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))
    print(f"strip_ports: removed {' '.join(ports)} from {target}")
