#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_hold_nets.py    Clock and lane nets moved to special nets
# ----------------------------------------------------------------------

# The router moves the wires of routed nets, even fixed or dont_touch ones,
# to make way for the nets it routes. Special wires are obstacles to it, so
# the nets that must keep their wires go to SPECIALNETS before an ECO route.

import argparse
import re

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LANE_PORT = re.compile(r"^(tx|rx)_")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")


# ----------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------

def read_lines(path):
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.readlines()


def write_lines(path, lines):
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(lines)


def find_sections(lines):
    """First and END line of each section"""
    sections = {}
    for index, line in enumerate(lines):
        if line[:1] in (" ", "\t") or not line.strip():
            continue
        tokens = line.split()
        if tokens[0] in SECTIONS:
            sections[tokens[0]] = [index, None]
        elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] in sections:
            sections[tokens[1]][1] = index
    return {name: tuple(span) for name, span in sections.items()}


def read_entries(lines, span):
    """Entries of a section by name, as (first, last) line indices"""
    entries = {}
    order = []
    first = None
    for index in range(span[0] + 1, span[1]):
        line = lines[index]
        if first is None:
            if not line.lstrip().startswith("- "):
                raise SystemExit(f"line {index + 1}: entry expected, found {line.strip()[:60]}")
            first = index
        if line.rstrip().endswith(";"):
            name = lines[first].split()[1]
            entries[name] = (first, index)
            order.append(name)
            first = None
    return entries, order


def split_entry(lines, first, last):
    """Header lines (connections, attributes) and wiring lines of a net"""
    for index in range(first + 1, last + 1):
        if lines[index].lstrip().startswith(WIRING):
            return lines[first:index], lines[index:last + 1]
    return lines[first:last + 1], []


def connections(header):
    return CONNECTION.findall(" ".join(header))


# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

def is_transmit(name, members, net_of, masters, depth=0):
    """A net that reaches a tx_ pin, itself or through repeaters"""
    for inst, pin in members[name]:
        if inst == "PIN" and pin.startswith("tx_"):
            return True
    if depth > 8:
        return False
    for inst, pin in members[name]:
        if pin == "A" and REPEATER.match(masters.get(inst, "")):
            target = net_of.get((inst, "Y"))
            if target and is_transmit(target, members, net_of, masters, depth + 1):
                return True
    return False


def select_held(lines, sections):
    """Clock nets, lane pin nets and the repeater nets behind the pins"""
    nets, _ = read_entries(lines, sections["NETS"])
    components, _ = read_entries(lines, sections["COMPONENTS"])
    masters = {name: lines[first].split()[2] for name, (first, _) in components.items()}

    clock = set()
    pin_nets = set()
    net_of = {}
    members = {}
    for name, (first, last) in nets.items():
        header, _ = split_entry(lines, first, last)
        text = " ".join(header)
        if re.search(r"\+\s+USE\s+CLOCK\b", text):
            clock.add(name)
        members[name] = connections(header)
        for inst, pin in members[name]:
            net_of[(inst, pin)] = name
            if inst == "PIN" and LANE_PORT.match(pin):
                pin_nets.add(name)

    # Repeaters between the lane flops and the pins: an output pin is
    # traced back through its drivers, an input pin forward to its loads
    chain = set()
    todo = [(name, "Y") for name in pin_nets if any(pin.startswith("tx_") for inst, pin in members[name] if inst == "PIN")]
    todo += [(name, "A") for name in pin_nets if any(pin.startswith("rx_") for inst, pin in members[name] if inst == "PIN")]
    while todo:
        net, side = todo.pop()
        for inst, pin in members[net]:
            if pin != side or not REPEATER.match(masters.get(inst, "")):
                continue
            target = net_of.get((inst, "A" if side == "Y" else "Y"))
            if target and target not in pin_nets and target not in chain:
                chain.add(target)
                todo.append((target, side))

    held = clock | pin_nets | chain
    select_held.transmit = {name for name in pin_nets | chain if name not in clock and is_transmit(name, members, net_of, masters)}
    return held, {"clock": len(clock), "lane pin": len(pin_nets - clock),
                  "lane repeater": len(chain - clock - pin_nets)}


def read_held(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# ----------------------------------------------------------------------
# Wiring shapes
# ----------------------------------------------------------------------

def layer_widths(tech_lef, units):
    """Default width of each routing layer in DEF units"""
    widths = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "LAYER" and len(tokens) > 1:
            layer, routing = tokens[1], False
        elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == layer:
            layer = None
        elif layer and tokens[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and layer not in widths and re.match(r"^WIDTH\s+[\d.]+\s*;", line.strip()):
            widths[layer] = round(float(tokens[1]) * units)
    return widths


def def_units(lines):
    for line in lines[:200]:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match.group(1))
    raise SystemExit("no UNITS DISTANCE MICRONS line")


def statements(wiring):
    """Wiring split into statements, each a list of tokens after the keyword"""
    tokens = " ".join(wiring).split()
    if tokens[-1] != ";":
        raise SystemExit("wiring does not end with ';'")
    tokens = tokens[:-1]
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            result.append([])
            index += 2
        elif tokens[index] == "NEW":
            result.append([])
            index += 1
        else:
            if not result:
                raise SystemExit(f"wiring starts with {tokens[index]}")
            result[-1].append(tokens[index])
            index += 1
    return result


def read_point(tokens, index, last):
    """A point ( x y [ext] ) with '*' taken from the point before"""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise SystemExit(f"point {' '.join(tokens[index:end + 1])} not understood")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y, ext), end + 1


def segment_box(start, end, width, default_ext):
    """Box of a path segment, extended past each end"""
    half = width // 2
    (x1, y1, ext1), (x2, y2, ext2) = sorted([start, end], key=lambda point: point[:2])
    ext1 = default_ext if ext1 is None else ext1
    ext2 = default_ext if ext2 is None else ext2
    if x1 == x2 and y1 == y2:
        return (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
    if y1 == y2:
        return (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
    if x1 == x2:
        return (x1 - half, y1 - ext1, x2 + half, y2 + ext2)
    raise SystemExit(f"segment ({x1} {y1}) ({x2} {y2}) is not orthogonal")


def regular_shapes(wiring, widths):
    """Boxes and vias of regular wiring: a segment ends half its width past each point"""
    shapes = []
    for statement in statements(wiring):
        layer = statement[0]
        width = widths[layer]
        index = 1
        last = None
        while index < len(statement):
            token = statement[index]
            if token == "(":
                point, index = read_point(statement, index, last)
                if last is not None:
                    shapes.append(("box", layer) + segment_box(last, point, width, width // 2))
                last = point
            elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "+"):
                raise SystemExit(f"regular wiring keyword {token} is not converted")
            elif last is None:
                raise SystemExit(f"wiring statement {' '.join(statement)} has no point")
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
                shapes.append(("box", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            else:
                shapes.append(("via", layer, token, last[0], last[1]))
                index += 1
    return shapes


def special_shapes(wiring):
    """Boxes and vias of special wiring: a segment ends at its points unless extended"""
    shapes = []
    for statement in statements(wiring):
        layer = statement[0]
        if layer == "+" or not statement[1].isdigit():
            raise SystemExit(f"special wiring statement {' '.join(statement[:4])} is not read")
        width = int(statement[1])
        index = 2
        last = None
        via = None
        while index < len(statement):
            token = statement[index]
            if token == "+" and statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token == "(":
                if via:
                    raise SystemExit(f"special wiring goes on past via {via}")
                point, index = read_point(statement, index, last)
                if last is not None and point[:2] != last[:2]:
                    shapes.append(("box", layer) + segment_box(last, point, width, 0))
                last = point
            elif token == "DO" or last is None:
                raise SystemExit(f"special wiring statement {' '.join(statement[:6])} is not read")
            else:
                via = token
                shapes.append(("via", layer, token, last[0], last[1]))
                index += 1
    return shapes


def canonical(shapes):
    """Shapes in a fixed order, each via by name and place alone"""
    return sorted(shape if shape[0] == "box" else ("via",) + shape[2:] for shape in shapes)


def box_statement(layer, box):
    """A box as a special path"""
    # A path spreads its width evenly about the centre line, so only an even
    # side of the box can serve as the width
    x1, y1, x2, y2 = box
    sides = []
    if (y2 - y1) % 2 == 0 and x2 > x1:
        y = (y1 + y2) // 2
        sides.append((y2 - y1, f"{layer} {y2 - y1} ( {x1} {y} ) ( {x2} {y} )"))
    if (x2 - x1) % 2 == 0 and y2 > y1:
        x = (x1 + x2) // 2
        sides.append((x2 - x1, f"{layer} {x2 - x1} ( {x} {y1} ) ( {x} {y2} )"))
    if not sides:
        raise SystemExit(f"box {layer} {box} has no even side to serve as a path width")
    return min(sides)[1]


def special_wiring(wiring, widths):
    """Regular wiring rewritten as special wiring of exactly the same shapes"""
    result = []
    for shape in regular_shapes(wiring, widths):
        if shape[0] == "box":
            result.append(box_statement(shape[1], shape[2:]))
        else:
            layer, via, x, y = shape[1:]
            result.append(f"{layer} {widths[layer]} ( {x} {y} ) {via}")
    lines = [f"      + ROUTED {result[0]}\n"]
    lines += [f"      NEW {statement}\n" for statement in result[1:]]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


# ----------------------------------------------------------------------
# Clearance beside clock wires
# ----------------------------------------------------------------------

VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")
BUCKET = 1000

# Via pads on M4 to M7 reach 60 nm from the via's centre, past the wire's
# side, and corner and end-of-line rules reach 40 nm further
VIA_HALF = 64


def layer_rules(tech_lef, units):
    """Direction, width and spacing of each routing layer in DEF units"""
    rules = {}
    layer = None
    for line in open(tech_lef):
        tokens = line.split("#")[0].split()
        if not tokens:
            continue
        if tokens[0] == "LAYER" and len(tokens) > 1:
            layer = tokens[1]
            rules.setdefault(layer, {})
        elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == layer:
            layer = None
        elif layer and tokens[0] in ("DIRECTION", "WIDTH", "SPACING") and len(tokens) == 3 \
                and tokens[0].lower() not in rules[layer]:
            value = tokens[1]
            rules[layer][tokens[0].lower()] = value if tokens[0] == "DIRECTION" else round(float(value) * units)
    return rules


def net_boxes(lines, span, widths, special):
    """Metal boxes of a net, vias as squares on both their layers"""
    header, wiring = split_entry(lines, *span)
    if not wiring:
        return []
    boxes = []
    for shape in (special_shapes(wiring) if special else regular_shapes(wiring, widths)):
        if shape[0] == "box":
            boxes.append(shape[1:])
            continue
        match = VIA_LAYERS.match(shape[2])
        layers = [f"M{match.group(1)}", f"M{match.group(2)}"] if match else [shape[1]]
        for layer in layers:
            boxes.append((layer, shape[3] - VIA_HALF, shape[4] - VIA_HALF, shape[3] + VIA_HALF, shape[4] + VIA_HALF))
    return boxes


def clearance_blockages(lines, sections, clock_nets, widths, rules, layers):
    """Routing blockages on the track beside each clock wire

    A wire of another net that the router puts on the next track couples
    to the clock wire and slows its sinks. A blockage as wide as a wire,
    one spacing off each long side, keeps that track free; it is cut where
    a wire of another net stands already, so no existing wire breaks it.
    """
    nets, _ = read_entries(lines, sections["NETS"])
    special, _ = read_entries(lines, sections["SPECIALNETS"])

    # Other nets' metal by layer and bucket
    index = {layer: {} for layer in layers}
    def add(box, owner):
        layer, x1, y1, x2, y2 = box
        if layer not in index:
            return
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                index[layer].setdefault((bx, by), []).append((x1, y1, x2, y2, owner))
    clock_boxes = {}
    for name, span in nets.items():
        boxes = net_boxes(lines, span, widths, False)
        if name in clock_nets:
            clock_boxes[name] = boxes
        for box in boxes:
            add(box, name)
    for name, span in special.items():
        for box in net_boxes(lines, span, widths, True):
            add(box, name)

    blockages = []
    for name, boxes in clock_boxes.items():
        for layer, x1, y1, x2, y2 in boxes:
            if layer not in layers:
                continue
            rule = rules[layer]
            width = rule["width"]
            spacing = 2 * rule["spacing"]
            horizontal = rule["direction"] == "HORIZONTAL"
            if (x2 - x1 <= y2 - y1) if horizontal else (y2 - y1 <= x2 - x1):
                continue
            # The strip stands one spacing off the wire and stops short of
            # its ends, whose end-of-line rules reach sideways
            gap = rule["spacing"]
            if horizontal:
                strips = [(x1 + spacing, y2 + gap, x2 - spacing, y2 + gap + width),
                          (x1 + spacing, y1 - gap - width, x2 - spacing, y1 - gap)]
            else:
                strips = [(x2 + gap, y1 + spacing, x2 + gap + width, y2 - spacing),
                          (x1 - gap - width, y1 + spacing, x1 - gap, y2 - spacing)]
            for sx1, sy1, sx2, sy2 in strips:
                # Parts of the strip closer than spacing to other metal
                # across the track, or than twice that along it
                across = gap - 1
                margin_x, margin_y = (spacing, across) if horizontal else (across, spacing)
                cuts = []
                for bx in range((sx1 - margin_x) // BUCKET, (sx2 + margin_x) // BUCKET + 1):
                    for by in range((sy1 - margin_y) // BUCKET, (sy2 + margin_y) // BUCKET + 1):
                        for ox1, oy1, ox2, oy2, owner in index[layer].get((bx, by), ()):
                            if owner == name and (ox2 - ox1, oy2 - oy1) != (2 * VIA_HALF, 2 * VIA_HALF):
                                continue
                            if ox1 < sx2 + margin_x and sx1 - margin_x < ox2 and oy1 < sy2 + margin_y and sy1 - margin_y < oy2:
                                if horizontal:
                                    cuts.append((ox1 - spacing, ox2 + spacing))
                                else:
                                    cuts.append((oy1 - spacing, oy2 + spacing))
                low, high = (sx1, sx2) if horizontal else (sy1, sy2)
                free = [(low, high)]
                for cut_low, cut_high in cuts:
                    free = [piece for start, end in free
                            for piece in ((start, min(end, cut_low)), (max(start, cut_high), end))
                            if piece[1] - piece[0] > 0]
                for start, end in free:
                    if end - start < 2 * width:
                        continue
                    if horizontal:
                        blockages.append((layer, start, sy1, end, sy2))
                    else:
                        blockages.append((layer, sx1, start, sx2, end))
    return blockages


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held", help="net names, one a line, in place of the rules")
    parser.add_argument("--held-out", help="file that gets the held net names")
    parser.add_argument("--free", help="net names, one a line, that are routed even if the rules hold them")
    parser.add_argument("--clock-clearance", metavar="LAYERS",
                        help="layers, with commas, on which the track beside each clock wire is blocked")
    parser.add_argument("--lane-clearance", metavar="LAYERS",
                        help="layers, with commas, on which the track beside each transmit lane wire is blocked")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()

    lines = read_lines(args.def_in)
    sections = find_sections(lines)
    widths = layer_widths(args.tech_lef, def_units(lines))

    if args.held:
        held = read_held(args.held)
        groups = {"listed": len(held)}
    else:
        held, groups = select_held(lines, sections)

    # A held net that gains a pin in the ECO must be routed, clock leaves too
    if args.free:
        freed = held & read_held(args.free)
        held = held - freed
        groups["freed"] = len(freed)

    nets, order = read_entries(lines, sections["NETS"])
    missing = sorted(held - set(nets))
    if missing:
        raise SystemExit(f"held nets not in NETS: {' '.join(missing[:10])}")

    # Held nets as special nets
    special = []
    unrouted = []
    for name in order:
        if name not in held:
            continue
        header, wiring = split_entry(lines, *nets[name])
        if not wiring:
            unrouted.append(name)
            special += header
            continue
        converted = special_wiring(wiring, widths)
        if canonical(special_shapes(converted)) != canonical(regular_shapes(wiring, widths)):
            raise SystemExit(f"net {name}: special wiring differs from the regular wiring")
        special += header + converted

    # Special nets are written ahead of the nets
    output = []
    if "SPECIALNETS" in sections:
        first, last = sections["SPECIALNETS"]
        count = int(lines[first].split()[1]) + len(held)
        output += lines[:first] + [f"SPECIALNETS {count} ;\n"] + lines[first + 1:last] + special
        output += lines[last:sections["NETS"][0]]
    else:
        first = sections["NETS"][0]
        output += lines[:first] + [f"SPECIALNETS {len(held)} ;\n"] + special + ["END SPECIALNETS\n"]

    # Blockages beside the clock wires join the DEF's own
    if args.clock_clearance:
        rules = layer_rules(args.tech_lef, def_units(lines))
        clock_nets = {name for name in held
                      if re.search(r"\+\s+USE\s+CLOCK\b", " ".join(split_entry(lines, *nets[name])[0]))}
        layers = set(args.clock_clearance.split(","))
        blockages = clearance_blockages(lines, sections, clock_nets, widths, rules, layers)

        # The transmit lanes have under a picosecond of margin at their
        # pins, so their neighbouring tracks are kept free as well
        if args.lane_clearance:
            if args.held:
                raise SystemExit("--lane-clearance needs the held nets found by the rules")
            lane_nets = select_held.transmit & held
            lane_layers = set(args.lane_clearance.split(","))
            lane_blockages = clearance_blockages(lines, sections, lane_nets, widths, rules, lane_layers)
            print(f"hold nets: {len(lane_blockages)} clearance blockages beside {len(lane_nets)} transmit lane nets"
                  f" on {' '.join(sorted(lane_layers))}")
            blockages += lane_blockages
        text = [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n" for layer, x1, y1, x2, y2 in blockages]
        if "BLOCKAGES" not in sections:
            raise SystemExit("the DEF has no BLOCKAGES section to add the clearance to")
        first_blockage, last_blockage = sections["BLOCKAGES"]
        count = int(lines[first_blockage].split()[1]) + len(text)
        at = output.index(lines[first_blockage])
        output[at] = f"BLOCKAGES {count} ;\n"
        end = output.index(lines[last_blockage], at)
        output[end:end] = text
        print(f"hold nets: {len(text)} clearance blockages beside {len(clock_nets)} clock nets on {' '.join(sorted(layers))}")

    first, last = sections["NETS"]
    output.append(f"NETS {len(order) - len(held)} ;\n")
    for name in order:
        if name not in held:
            output += lines[nets[name][0]:nets[name][1] + 1]
    output += lines[last:]
    write_lines(args.def_out, output)

    if args.held_out:
        with open(args.held_out, "w") as handle:
            handle.writelines(f"{name}\n" for name in sorted(held))

    detail = ", ".join(f"{count} {group}" for group, count in groups.items())
    print(f"hold nets: {len(held)} nets held ({detail}), {len(order) - len(held)} left in NETS")
    if unrouted:
        print(f"hold nets: {len(unrouted)} held nets have no wiring, first {unrouted[0]}")


if __name__ == "__main__":
    main()
