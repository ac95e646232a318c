#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare.py    Hand-off SDC and model timing against the flow
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--check-dir", required=True)
parser.add_argument("--runs", required=True, help="mode_corner names")
parser.add_argument("--corners", default="", help="corners of the arc comparison")
parser.add_argument("--ports", required=True, help="netlist ports, one a line")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--arc-tolerance", type=float, required=True, help="ps")
parser.add_argument("--database", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []
misses = []
passed = 0


def add(text=""):
    lines.append(text)


def judge(ok, text):
    global passed
    if ok:
        passed += 1
    else:
        misses.append("MISS " + text)
    return "pass" if ok else "MISS"


def unmeasured(text):
    misses.append("FAIL " + text)
    return "FAIL"


def number(text):
    return None if text == "-" else float(text)


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                table[(fields[0], fields[1])] = fields[2:]
    return table


def ps(value):
    return "-" if value is None else f"{value:.3f}"


# ----------------------------------------------------------------------
# Constraints read afresh
# ----------------------------------------------------------------------

runs = args.runs.split()
ports = [line.strip() for line in open(args.ports) if line.strip()]
tolerance = args.tolerance

add(f"Hand-off views of {args.database} against the flow's own timing")
add("flow:  the project's constraints on the database, extracted parasitics, one corner a session")
add("fresh: the written SDC on the hand-off netlist, SPEF and Liberty, read once in a new session of the same tool")
add("openroad: the written SDC read once more on the hand-off netlist in OpenROAD, not timed")
add(f"Slacks in ps; a fresh slack may differ from the flow's by {tolerance:.1f} ps at most.")

for run in runs:
    mode, corner = run.rsplit("_", 1)
    flow_file = os.path.join(args.check_dir, f"flow_{run}.txt")
    fresh_file = os.path.join(args.check_dir, f"fresh_{run}.txt")
    log_file = os.path.join(args.check_dir, f"fresh_{run}.log")
    read_log = os.path.join(args.check_dir, f"read_{run}.log")
    add("")
    add(f"== {mode} at {corner}")

    # The other tool must read the SDC without a message. The layout tool
    # also notes constructs that it reads as given, so there only errors
    # and objects that are not found count.
    for label, path, strict in (("openroad", read_log, True), ("fresh", log_file, False)):
        if not os.path.exists(path):
            add(f"sdc read, {label}: {unmeasured(f'{run} sdc read, {label}: no log {path}')}")
            continue
        messages = []
        notes = set()
        state = "before"
        for line in open(path):
            if line.startswith("sdc read: begin"):
                state = "reading"
            elif line.startswith("sdc read: end"):
                state = "done"
            elif state == "reading" and ("WARNING" in line or "ERROR" in line or line.startswith(("Error", "Warning"))):
                if strict or "ERROR" in line or line.startswith("Error") or "not found" in line:
                    messages.append(line.strip())
                else:
                    notes.add(re.sub(r"\S+\.sdc line \d+, ", "", line.strip()))
        if state != "done":
            add(f"sdc read, {label}: {unmeasured(f'{run} sdc read, {label}: not finished, see {path}')}")
            continue
        result = judge(not messages, f"{run} sdc read, {label}: {len(messages)} messages, first: "
                                     f"{messages[0] if messages else ''}")
        add(f"sdc read, {label}: {len(messages)} errors or unknown objects  {result}")
        for message in messages[:5]:
            add(f"  {message}")
        for note in sorted(notes):
            add(f"  noted, not judged: {note}")

    if not (os.path.exists(flow_file) and os.path.exists(fresh_file)):
        add(f"slacks: {unmeasured(f'{run} slacks: missing {flow_file} or {fresh_file}')}")
        continue
    flow = read_table(flow_file)
    fresh = read_table(fresh_file)

    # Path groups
    add(f"{'group':<14} {'setup flow':>11} {'fresh':>10} {'diff':>7} {'hold flow':>11} {'fresh':>10} {'diff':>7}  "
        f"{'sram':<10} result")
    groups = sorted({name for kind, name in list(flow) + list(fresh) if kind == "group"})
    for group in groups:
        pair_flow = flow.get(("group", group))
        pair_fresh = fresh.get(("group", group))
        if pair_flow is None or pair_fresh is None:
            side = "fresh" if pair_fresh is None else "flow"
            add(f"{group:<14} {unmeasured(f'{run} group {group}: not timed in the {side} session')}")
            continue
        cells = []
        ok = True
        for index in (0, 1):
            a, b = number(pair_flow[index]), number(pair_fresh[index])
            if a is None or b is None:
                ok = ok and a is None and b is None
                cells += [ps(a), ps(b), "-"]
            else:
                ok = ok and abs(b - a) <= tolerance
                cells += [ps(a), ps(b), f"{b - a:+.3f}"]
        result = judge(ok, f"{run} group {group}: setup {cells[0]} / {cells[1]}, hold {cells[3]} / {cells[4]} ps "
                           f"(flow / fresh)")
        flags = flow.get(("sram", group), ["0", "0"])
        sram = ",".join(check for check, flag in zip(("setup", "hold"), flags) if flag == "1") or "-"
        add(f"{group:<14} {cells[0]:>11} {cells[1]:>10} {cells[2]:>7} {cells[3]:>11} {cells[4]:>10} {cells[5]:>7}  "
            f"{sram:<10} {result}")

    # Paths at the SRAMs rest on their typical-only views
    for label in ("into", "from"):
        pair = flow.get(("sram_paths", label))
        if pair:
            add(f"SRAM paths {label} the macros, estimates: setup {pair[0]}, hold {pair[1]} (flow)")

    # Ports: the worst setup and hold path of each
    compared = 0
    largest = (0.0, "", "")
    port_misses = []
    clock_ports = []
    for port in ports:
        for kind in ("port", "clock_port"):
            if (kind, port) in flow or (kind, port) in fresh:
                break
        pair_flow = flow.get((kind, port))
        pair_fresh = fresh.get((kind, port))
        if pair_flow is None or pair_fresh is None:
            port_misses.append(f"{port}: not in the {'fresh' if pair_fresh is None else 'flow'} session")
            continue
        if kind == "clock_port":
            clock_ports.append(f"{port} {pair_flow[0]}/{pair_flow[1]} flow, {pair_fresh[0]}/{pair_fresh[1]} fresh")
            continue
        for index, check in ((0, "setup"), (1, "hold")):
            a, b = number(pair_flow[index]), number(pair_fresh[index])
            compared += 1
            if a is None or b is None:
                if not (a is None and b is None):
                    port_misses.append(f"{port} {check}: {ps(a)} flow, {ps(b)} fresh")
                continue
            if abs(b - a) > abs(largest[0]):
                largest = (b - a, port, check)
            if abs(b - a) > tolerance:
                port_misses.append(f"{port} {check}: {ps(a)} flow, {ps(b)} fresh")
    result = judge(not port_misses, f"{run} ports: {len(port_misses)} port checks differ")
    add(f"ports: {compared} port checks compared, largest difference {largest[0]:+.3f} ps "
        f"({largest[1]} {largest[2]}), {len(port_misses)} beyond the tolerance  {result}")
    for miss in port_misses[:20]:
        misses.append(f"MISS {run} port {miss}")
    for text in clock_ports:
        add(f"  clock port, not judged: {text}")

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

# Input checks are compared as written. The delays to the outputs carry no
# derate in the model, so they are compared once the block's is applied.
corners = args.corners.split()
if corners:
    add("")
    add(f"Timing models against flat timing, ps; the model may differ by {args.arc_tolerance:.1f} ps at most")
    add("model: the corner's model in a wrapper, clocks propagated, ideal input edges, the SDC's output loads")
    add("flat:  the routed block on its SPEF, with the constraints the model was written from")
    add("sram: 1 where the flat path starts or ends at an SRAM macro")
    add(f"{'port':<16} {'clock':<9} {'corner':<6} {'check':<5} {'edge':<4} {'model':>9} {'derated':>9} "
        f"{'flat':>9} {'diff':>7} sram  result")
for corner in corners:
    files = {name: os.path.join(args.check_dir, f"{name}_{corner}.txt")
             for name in ("model_arcs", "model_arcs_derated", "flat_arcs")}
    missing = [path for path in files.values() if not os.path.exists(path)]
    if missing:
        add(f"{corner}: {unmeasured(f'arcs at {corner}: missing {missing[0]}')}")
        continue
    model, derated, flat, on_sram = {}, {}, {}, {}
    for name, table in (("model_arcs", model), ("model_arcs_derated", derated), ("flat_arcs", flat)):
        with open(files[name]) as handle:
            for line in handle:
                _, port, clock, check, edge, value, sram = line.split()
                table[(port, clock, check, edge)] = float(value)
                if name == "flat_arcs":
                    on_sram[(port, clock, check, edge)] = sram
    for key, flat_value in flat.items():
        port, clock, check, edge = key
        if key not in model or key not in derated:
            add(f"{port:<16} {clock:<9} {corner:<6} {check:<5} {edge:<4} "
                f"{unmeasured(f'arc {port} {check} {edge} at {corner}: not in the model')}")
            continue
        compared_value = derated[key] if check in ("max", "min") else model[key]
        difference = compared_value - flat_value
        result = judge(abs(difference) <= args.arc_tolerance,
                       f"arc {port} {check} {edge} at {corner}: model {compared_value:.3f}, flat {flat_value:.3f} ps")
        shown = f"{derated[key]:9.3f}" if check in ("max", "min") else f"{'-':>9}"
        add(f"{port:<16} {clock:<9} {corner:<6} {check:<5} {edge:<4} {model[key]:9.3f} {shown} "
            f"{flat_value:9.3f} {difference:+7.3f} {on_sram[key]:>4}  {result}")

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

if misses:
    add("")
    lines.extend(misses)
add("")
add(f"views check: {passed} passed, {len(misses)} missed")

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
