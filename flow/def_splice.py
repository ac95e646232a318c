#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_splice.py    ECO routes spliced into the patched DEF
# ----------------------------------------------------------------------

import argparse
import sys

import def_hold_nets as hold


def entry(lines, span):
    return lines[span[0]:span[1] + 1]


def normal(lines):
    return " ".join("".join(lines).split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held", help="net names, one a line, in place of the rules")
    parser.add_argument("--rerouted", help="file that gets the names of the nets whose wires changed")
    parser.add_argument("patched_def")
    parser.add_argument("routed_def")
    parser.add_argument("final_def")
    args = parser.parse_args()

    patched = hold.read_lines(args.patched_def)
    patched_sections = hold.find_sections(patched)
    routed = hold.read_lines(args.routed_def)
    routed_sections = hold.find_sections(routed)
    widths = hold.layer_widths(args.tech_lef, hold.def_units(patched))
    held = hold.read_held(args.held) if args.held else hold.select_held(patched, patched_sections)[0]

    patched_nets, order = hold.read_entries(patched, patched_sections["NETS"])
    routed_nets, _ = hold.read_entries(routed, routed_sections["NETS"])
    routed_special, _ = hold.read_entries(routed, routed_sections["SPECIALNETS"])
    missing = sorted(held - set(patched_nets))
    if missing:
        raise SystemExit(f"held nets not in the patched NETS: {' '.join(missing[:10])}")
    faults = []

    # ------------------------------------------------------------------
    # Routed DEF against the patched one
    # ------------------------------------------------------------------

    expected = set(order) - held
    if set(routed_nets) != expected:
        extra = sorted(set(routed_nets) - expected)
        lost = sorted(expected - set(routed_nets))
        faults.append(f"routed NETS differ: {len(extra)} extra (first {extra[:3]}), {len(lost)} missing (first {lost[:3]})")

    patched_components, _ = hold.read_entries(patched, patched_sections["COMPONENTS"])
    routed_components, _ = hold.read_entries(routed, routed_sections["COMPONENTS"])
    moved = [name for name, span in patched_components.items()
             if name not in routed_components
             or normal(entry(patched, span)) != normal(entry(routed, routed_components[name]))]
    if moved or len(routed_components) != len(patched_components):
        faults.append(f"routed COMPONENTS differ: {len(moved)} changed, {len(routed_components)} against {len(patched_components)}")

    # The router must leave the special wires of the held nets as they were
    shifted = []
    for name in sorted(held):
        if name not in routed_special:
            faults.append(f"held net {name} is not a special net of the routed DEF")
            continue
        header, wiring = hold.split_entry(patched, *patched_nets[name])
        routed_header, routed_wiring = hold.split_entry(routed, *routed_special[name])
        before = hold.canonical(hold.regular_shapes(wiring, widths)) if wiring else []
        after = hold.canonical(hold.special_shapes(routed_wiring)) if routed_wiring else []
        if before != after or sorted(hold.connections(header)) != sorted(hold.connections(routed_header)):
            shifted.append(name)
    if shifted:
        faults.append(f"{len(shifted)} held nets changed in the router, first {shifted[0]}")

    # ------------------------------------------------------------------
    # Final DEF
    # ------------------------------------------------------------------

    output = list(patched[:patched_sections["NETS"][0] + 1])
    rerouted = []
    new_routes = 0
    for name in order:
        first, last = patched_nets[name]
        if name in held or name not in routed_nets:
            output += patched[first:last + 1]
            continue
        header, wiring = hold.split_entry(patched, first, last)
        routed_header, routed_wiring = hold.split_entry(routed, *routed_nets[name])
        if sorted(hold.connections(header)) != sorted(hold.connections(routed_header)):
            faults.append(f"net {name} has other pins in the routed DEF")
        header = list(header)
        if routed_wiring:
            if not wiring:
                header[-1] = header[-1].rstrip("\r\n").rstrip().removesuffix(";").rstrip() + "\n"
            output += header + routed_wiring
        else:
            if wiring:
                header[-1] = header[-1].rstrip("\r\n") + " ;\n"
            output += header
        before = hold.canonical(hold.regular_shapes(wiring, widths)) if wiring else []
        after = hold.canonical(hold.regular_shapes(routed_wiring, widths)) if routed_wiring else []
        if before != after:
            rerouted.append(name)
            new_routes += not wiring
    output += patched[patched_sections["NETS"][1]:]
    hold.write_lines(args.final_def, output)

    # ------------------------------------------------------------------
    # Checks of the written file
    # ------------------------------------------------------------------

    final = hold.read_lines(args.final_def)
    final_sections = hold.find_sections(final)
    final_nets, final_order = hold.read_entries(final, final_sections["NETS"])
    if final_order != order:
        faults.append("final NETS are not those of the patched DEF in its order")
    same_held = sum(entry(final, final_nets[name]) == entry(patched, patched_nets[name]) for name in held)
    if same_held != len(held):
        faults.append(f"{len(held) - same_held} held nets differ from the patched DEF")
    if final[:final_sections["NETS"][0]] != patched[:patched_sections["NETS"][0]]:
        faults.append("final DEF differs from the patched DEF ahead of NETS")
    if entry(final, final_sections["COMPONENTS"]) != entry(patched, patched_sections["COMPONENTS"]):
        faults.append("final COMPONENTS differ from the patched DEF")
    if final[final_sections["NETS"][1]:] != patched[patched_sections["NETS"][1]:]:
        faults.append("final DEF differs from the patched DEF behind NETS")

    if args.rerouted:
        with open(args.rerouted, "w") as handle:
            handle.writelines(f"{name}\n" for name in rerouted)

    print(f"def splice: {same_held} of {len(held)} held nets byte-identical to the patched DEF")
    print(f"def splice: {len(held) - len(shifted)} of {len(held)} held nets unchanged in the router")
    print(f"def splice: components {'unchanged' if not moved else 'changed'} ({len(patched_components)})")
    print(f"def splice: nets_rerouted {len(rerouted)} ({new_routes} without wiring before, {len(rerouted) - new_routes} changed)")
    for fault in faults:
        print(f"def splice: FAULT {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
