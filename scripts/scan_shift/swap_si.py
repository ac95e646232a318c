#!/usr/bin/env python3
# ----------------------------------------------------------------------
# swap_si.py    Netlist copy with two scan inputs swapped
# ----------------------------------------------------------------------

import argparse
import re
import sys


def flop_at(order, chain, position):
    for line in open(order):
        fields = line.split(maxsplit=2)
        if int(fields[0]) == chain and int(fields[1]) == position:
            return fields[2].strip()
    sys.exit(f"swap: no flop {position} on chain {chain}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--first", nargs=2, type=int, metavar=("CHAIN", "POSITION"), required=True)
    parser.add_argument("--second", nargs=2, type=int, metavar=("CHAIN", "POSITION"), required=True)
    args = parser.parse_args()

    names = [flop_at(args.order, *args.first), flop_at(args.order, *args.second)]
    statements = open(args.netlist).read().split(";")

    # Instance statement and its SI connection, for each flop
    found = []
    for name in names:
        header = re.compile(r"^\s*SDFH\S+\s+\\?" + re.escape(name) + r"\s*\(")
        for index, statement in enumerate(statements):
            if header.match(statement):
                pin = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
                found.append((index, pin))
                break
        else:
            sys.exit(f"swap: flop {name} not in the netlist")

    (first_index, first_pin), (second_index, second_pin) = found
    statements[first_index] = (statements[first_index][:first_pin.start(1)] + second_pin.group(1)
                               + statements[first_index][first_pin.end(1):])
    statements[second_index] = (statements[second_index][:second_pin.start(1)] + first_pin.group(1)
                                + statements[second_index][second_pin.end(1):])
    open(args.output, "w").write(";".join(statements))
    print(f"swap: SI of {names[0]} (chain {args.first[0]}) and {names[1]} (chain {args.second[0]})")


if __name__ == "__main__":
    main()
