#!/usr/bin/env python3
# ----------------------------------------------------------------------
# trace_chains.py    Scan chains traced through the layout netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_NAMES = {"core": 0, "rx_clk_a": 1, "rx_clk_b": 2}

NET = r"(\\\S+\s|[^()\s]+)"
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*" + NET + r"?\s*\)")


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = text[text.index(");") + 2:]
    drivers = {}
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=")
            aliases[clean(target)] = clean(source)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"netlist: cannot read statement: {statement[:80]}")
        master, instance, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {pin: clean(net) for pin, net in PIN_RE.findall(pins) if net}
        cells[instance] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise SystemExit(f"netlist: net {net} has two drivers")
                drivers[net] = (instance, pin)
    return cells, drivers, aliases


def kind(master):
    base = master.split("_ASAP7")[0]
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith("AND2"):
        return "and2"
    return base


class Tracer:
    def __init__(self, cells, drivers, aliases):
        self.partial = []
        self.cells = cells
        self.drivers = drivers
        self.aliases = aliases

    def source(self, net):
        """Port or cell behind a net, through buffers and inverters"""
        inversions = 0
        for _ in range(256):
            net = self.aliases.get(net, net)
            if net not in self.drivers:
                return net, None, inversions
            instance, pin = self.drivers[net]
            master, pins = self.cells[instance]
            if kind(master) == "buffer":
                net = pins["A"]
            elif kind(master) == "inverter":
                net = pins["A"]
                inversions += 1
            else:
                return net, instance, inversions
        raise ValueError(f"buffer loop at {net}")

    def chain(self, index):
        """Flops from scan_in to scan_out, and the inverting cells between them"""
        net, instance, inversions = self.source(f"scan_out[{index}]")
        if instance is None or kind(self.cells[instance][0]) != "and2":
            raise ValueError(f"scan_out[{index}] is not driven by an AND2 (found {instance or net})")
        pins = self.cells[instance][1]
        modes = [pin for pin in ("A", "B") if self.source(pins.get(pin, ""))[0] == "scan_mode"]
        if len(modes) != 1 or self.source(pins[modes[0]])[2] % 2:
            raise ValueError(f"output gate {instance} is not enabled by scan_mode alone")
        data_pin = "B" if modes[0] == "A" else "A"
        net, instance, inversions = self.source(pins[data_pin])
        link_inversions = inversions

        flops = self.partial = []
        seen = set()
        while instance is not None:
            master, pins = self.cells[instance]
            if kind(master) != "scan_flop" or self.drivers.get(net, (None, None))[1] != "QN":
                raise ValueError(f"chain {index} passes through {master} {instance}")
            if instance in seen:
                raise ValueError(f"chain {index} loops at {instance}")
            seen.add(instance)
            flops.append(instance)
            enable, _, enable_inversions = self.source(pins.get("SE", ""))
            if enable != "scan_en" or enable_inversions % 2:
                raise ValueError(f"flop {instance} has SE from {enable}")
            net, instance, inversions = self.source(pins.get("SI", ""))
            link_inversions += inversions
        if net != f"scan_in[{index}]":
            raise ValueError(f"chain {index} starts at {net}, not scan_in[{index}]")
        flops.reverse()
        return flops, link_inversions


# ----------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------

def read_report(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 6 and fields[0].isdigit() and fields[4] == "/":
            chains[int(fields[0])] = {
                "clock": fields[1], "flops": int(fields[2]),
                "first": clean(fields[3]), "last": clean(fields[5]),
            }
    return chains


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--header", required=True)
    parser.add_argument("--order", help="flop order of every chain, one line a flop")
    args = parser.parse_args()

    report = read_report(args.report)
    cells, drivers, aliases = read_netlist(args.netlist)
    tracer = Tracer(cells, drivers, aliases)
    scan_flops = {name for name, (master, _) in cells.items() if kind(master) == "scan_flop"}

    lengths, inverts, clocks, traced, status = [], [], [], [], []
    chained = set()
    order = []
    failures = 0
    for index in range(args.chains):
        entry = report.get(index)
        if entry is None or entry["clock"] not in CLOCK_NAMES:
            print(f"trace chain {index:2d}: missing or unknown in the chain report")
            failures += 1
            lengths.append(0); inverts.append(0); clocks.append(0); traced.append(0); status.append(0)
            continue

        # The report fixes the length; every stage leaves through QN
        lengths.append(entry["flops"])
        inverts.append(entry["flops"] % 2)
        clocks.append(CLOCK_NAMES[entry["clock"]])

        problems = []
        try:
            flops, link_inversions = tracer.chain(index)
        except ValueError as error:
            flops, link_inversions = [], 0
            problems.append(f"{str(error)} after {len(tracer.partial)} flops")
        if flops:
            if len(flops) != entry["flops"]:
                problems.append(f"{len(flops)} flops traced")
            if flops[0] != entry["first"] or flops[-1] != entry["last"]:
                problems.append(f"ends {flops[0]} / {flops[-1]} differ from the report")
            if link_inversions % 2:
                problems.append(f"{link_inversions} inverters between flops")
            if chained & set(flops):
                problems.append("flops shared with another chain")
        chained |= set(flops)
        order.extend(f"{index} {position} {name}" for position, name in enumerate(flops))
        traced.append(len(flops))
        status.append(0 if problems else 1)
        failures += bool(problems)
        verdict = "ok" if not problems else "MISS " + "; ".join(problems)
        print(f"trace chain {index:2d}: {len(flops):5d} flops traced, {entry['flops']:5d} in report  {verdict}")

    if chained != scan_flops:
        print(f"trace: {len(scan_flops - chained)} scan flops on no chain")
        failures += 1

    with open(args.header, "w") as header:
        header.write(f"localparam int CHAINS = {args.chains};\n")
        for name, values in (("LENGTH", lengths), ("INVERT", inverts), ("CLOCK", clocks),
                             ("TRACED", traced), ("STRUCTURE_OK", status)):
            header.write(f"localparam int {name} [CHAINS] = '{{{', '.join(map(str, values))}}};\n")
    if args.order:
        with open(args.order, "w") as listing:
            listing.write("\n".join(order) + "\n")

    print(f"trace: {len(chained)} of {len(scan_flops)} scan flops on chains, {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
