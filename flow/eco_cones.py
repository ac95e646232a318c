#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py    Fan-in cones of changed registers, for the ECO
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--register-record", required=True)
parser.add_argument("--registers", required=True)
parser.add_argument("--start-netlist", required=True)
parser.add_argument("--start-register-record", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------
# Pin directions from the cell and macro LEFs
# ----------------------------------------------------------------------

outputs = {}
for path in args.lef:
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            outputs[master] = set()
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
            outputs[master].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None

# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

statement_head = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    ports = set()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output"):
            body = " ".join(words[1].split())
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            names = (width.group(3) if width else body).split(",")
            for name in names:
                name = name.strip()
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
            continue
        if words[0] in ("module", "wire", "endmodule", "assign", "inout"):
            continue
        match = statement_head.match(statement)
        if not match:
            continue
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net:
                pins[pin] = net_name(net)
        cells[net_name(match.group(2))] = (match.group(1), pins)
    return cells, ports


cells, ports = read_netlist(args.netlist)
start_cells, _ = read_netlist(args.start_netlist)


def sequential(master):
    return (master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))
            or "ASYNC" in master)


driver = {}
loads = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in outputs.get(master, ()):
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

# ----------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------

def read_record(path):
    record = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            record[fields[0]] = (fields[2], fields[3], fields[4])
    return record


record = read_record(args.register_record)
start_record = read_record(args.start_register_record)
instance_of = {source: entry[0] for source, entry in record.items()}
source_of = {entry[0]: source for source, entry in record.items()}

# Synthesis may name a register after the port that it drives, so a
# register of both netlists is paired through its RTL name, and must keep
# its output pin and polarity
start_name = {}
for source, (name, pin, polarity) in record.items():
    if source in start_record:
        start_entry = start_record[source]
        if (start_entry[1], start_entry[2]) != (pin, polarity):
            sys.exit(f"eco cones: register {source} changed its output {start_entry[1:]} to {(pin, polarity)}")
        start_name[name] = start_entry[0]

registers = []
for line in open(args.registers):
    line = line.split("#")[0].strip()
    if not line:
        continue
    pattern = re.compile("^" + re.escape(line).replace(r"\*", r".*") + "$")
    found = sorted(source for source in instance_of if pattern.match(source))
    if not found:
        sys.exit(f"eco cones: no register matches {line}")
    registers += found

changed = sorted(set(instance_of[source] for source in registers))
new_registers = [name for name in changed if name not in start_name]
old_registers = [name for name in changed if name in start_name]
for name in old_registers:
    if start_name[name] not in start_cells:
        sys.exit(f"eco cones: register {start_name[name]} is not in the start netlist")

# ----------------------------------------------------------------------
# Fan-in cones, up to registers, macros, ports and ties
# ----------------------------------------------------------------------

cone = set()
boundary = {}
stack = []
for name in changed:
    master, pins = cells[name]
    for pin, net in pins.items():
        if pin in outputs.get(master, ()) or pin == "CLK":
            continue
        stack.append(net)

seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in ports:
        boundary[net] = ("port", net)
        continue
    if net not in driver:
        sys.exit(f"eco cones: net {net} has no driver")
    name, pin = driver[net]
    master, pins = cells[name]
    if sequential(master) or master.startswith("TIE"):
        boundary[net] = ("cell", name, pin)
        continue
    cone.add(name)
    for input_pin, input_net in pins.items():
        if input_pin not in outputs.get(master, ()):
            stack.append(input_net)

# A new register may feed only changed cones
for name in new_registers:
    master, pins = cells[name]
    for pin, net in pins.items():
        if pin not in outputs.get(master, ()):
            continue
        for load, _ in loads.get(net, []):
            if load not in cone and load not in changed:
                sys.exit(f"eco cones: new register {name} feeds {load}, outside the changed cones")

# Registers and macros on the boundary are found in the start netlist by
# their RTL or instance name
def start_instance(name):
    if name in start_name:
        return start_name[name]
    if name in start_cells and name not in source_of:
        return name
    return None


for net, where in boundary.items():
    if where[0] != "cell" or where[1] in new_registers or cells[where[1]][0].startswith("TIE"):
        continue
    if start_instance(where[1]) is None:
        sys.exit(f"eco cones: boundary cell {where[1]} is neither in the start netlist nor new")

# ----------------------------------------------------------------------
# Edit list for the layout
# ----------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


cone_cells = sorted(cone)
new_cells = new_registers + cone_cells
with open(args.tcl, "w") as out:
    out.write("# Generated by flow/eco_cones.py from the patched netlist\n")
    out.write("set eco_new_registers {\n")
    for name in new_registers:
        out.write(f"    {tcl_word(name)}\n")
    out.write("}\n")
    out.write("set eco_old_registers {\n")
    for name in old_registers:
        data = cells[name][1]["D"]
        out.write(f"    {{{tcl_word(start_name[name])} {tcl_word(data)}}}\n")
    out.write("}\n")

    # A new register takes the clock leaf of the changed register nearest
    # to it by name that has the same clock in the patched netlist
    out.write("set eco_clock_siblings {\n")
    for name in new_registers:
        clock = cells[name][1]["CLK"]
        siblings = [other for other in old_registers if cells[other][1]["CLK"] == clock]
        if not siblings:
            sys.exit(f"eco cones: no changed register shares the clock of {name}")
        sibling = max(siblings, key=lambda other: len(os.path.commonprefix([other, name])))
        out.write(f"    {tcl_word(name)} {tcl_word(start_name[sibling])}\n")
    out.write("}\n")
    out.write("set eco_cells {\n")
    for name in new_cells:
        master, pins = cells[name]
        pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        out.write(f"    {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
    out.write("}\n")
    out.write("set eco_boundary {\n")
    for net, where in sorted(boundary.items()):
        if where[0] == "port":
            out.write(f"    {{{tcl_word(net)} port {tcl_word(where[1])} {{}}}}\n")
        else:
            master = cells[where[1]][0]
            if master.startswith("TIE"):
                out.write(f"    {{{tcl_word(net)} tie {master} {where[2]}}}\n")
            elif where[1] in new_registers:
                out.write(f"    {{{tcl_word(net)} new {tcl_word(where[1])} {where[2]}}}\n")
            else:
                out.write(f"    {{{tcl_word(net)} cell {tcl_word(start_instance(where[1]))} {where[2]}}}\n")
    out.write("}\n")

with open(args.report, "w") as out:
    out.write(f"{'changed registers':<24} {len(changed):>6}\n")
    out.write(f"{'new registers':<24} {len(new_registers):>6}\n")
    out.write(f"{'cone cells':<24} {len(cone_cells):>6}\n")
    out.write(f"{'boundary nets':<24} {len(boundary):>6}\n")
    out.write("\n")
    for name in changed:
        state = "new" if name in new_registers else "kept"
        out.write(f"{state:<5} {source_of[name]}\n")

print(f"eco cones: {len(changed)} changed registers ({len(new_registers)} new), "
      f"{len(cone_cells)} cone cells, {len(boundary)} boundary nets")
