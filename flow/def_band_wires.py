#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_band_wires.py    New ECO wiring inside the lane band
# ----------------------------------------------------------------------

# Metal that a net has in the final DEF and did not have in the start DEF
# is new wiring. In the lane band along the south edge, only the nets into
# the listed register pins may have any.

import argparse
import fnmatch
import sys

import def_hold_nets as hold


def core_bottom(lines):
    rows = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
    if not rows:
        raise SystemExit("no ROW statements in the DEF")
    return min(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--band", type=float, required=True, help="band height above the core's bottom, in um")
    parser.add_argument("--allow", nargs="*", default=[], metavar="INSTANCE/PIN",
                        help="register pins whose nets may end in the band, as patterns")
    parser.add_argument("--report", required=True)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    args = parser.parse_args()

    start = hold.read_lines(args.start_def)
    final = hold.read_lines(args.final_def)
    start_sections = hold.find_sections(start)
    final_sections = hold.find_sections(final)
    units = hold.def_units(final)
    widths = hold.layer_widths(args.tech_lef, units)
    top = core_bottom(final) + round(args.band * units)

    start_nets, _ = hold.read_entries(start, start_sections["NETS"])
    final_nets, order = hold.read_entries(final, final_sections["NETS"])

    allowed = set()
    for name, span in final_nets.items():
        header, _ = hold.split_entry(final, *span)
        for inst, pin in hold.connections(header):
            plain = inst.replace("\\", "")
            if any(fnmatch.fnmatchcase(f"{plain}/{pin}", pattern) for pattern in args.allow):
                allowed.add(name)

    rows = []
    for name in order:
        final_boxes = set(hold.net_boxes(final, final_nets[name], widths, False))
        start_boxes = set(hold.net_boxes(start, start_nets[name], widths, False)) if name in start_nets else set()
        # The part of a changed shape in the band counts as new only where
        # no start shape of the net on its layer covers it
        new = []
        for layer, x1, y1, x2, y2 in final_boxes - start_boxes:
            if y1 >= top:
                continue
            clipped = (x1, y1, x2, min(y2, top))
            if not any(layer == other[0] and other[1] <= clipped[0] and other[2] <= clipped[1]
                       and clipped[2] <= other[3] and clipped[3] <= other[4] for other in start_boxes):
                new.append((layer, *clipped))
        if new:
            length = sum(max(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in new) / units
            rows.append((name, len(new), length, name in allowed))

    failed = [row for row in rows if not row[3]]
    with open(args.report, "w") as out:
        out.write(f"lane band: {args.band} um above the core bottom, y < {top / units:.3f} um\n")
        out.write(f"{'net':<60} {'shapes':>6} {'um':>8}  verdict\n")
        for name, shapes, length, ok in rows:
            out.write(f"{name:<60} {shapes:>6} {length:>8.2f}  {'last link' if ok else 'MISS'}\n")
    for name, shapes, length, _ in failed:
        print(f"MISS new wiring of {name} in the lane band: {shapes} shapes, {length:.2f} um")
    print(f"band wires: {len(rows)} nets with new wiring in the band, {len(rows) - len(failed)} of them last links")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
