#!/usr/bin/env python3
"""Turn an output port of a netlist's module into an internal wire.

usage: netlist_drop_port.py PORT IN.v OUT.v

The port leaves the module's port list, and its declaration becomes a wire
of the same width, so that the cells that drive it stay. Both forms of port
list are read: names on the header's lines separated by commas, and one
name a line. Exits 1 when the port is not found exactly once in the list
and once as an output, so that a netlist of another form is never passed
through unchanged.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"netlist_drop_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        sys.exit(f"netlist_drop_port: {port} is {names.count(port)} times in the port list of {source}")
    kept = [name for name in names if name != port]
    new_header = header.group(0)[: header.start(1) - header.start(0)] + ",\n    ".join(kept) + ");"
    text = text[: header.start()] + new_header + text[header.end():]

    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    found = declaration.findall(text)
    if len(found) != 1:
        sys.exit(f"netlist_drop_port: {len(found)} output declarations of {port} in {source}")
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)

    with open(target, "w") as out:
        out.write(text)
    print(f"netlist_drop_port: {port} made a wire in {target}")


if __name__ == "__main__":
    main()
