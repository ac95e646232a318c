#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare.py    Clock and lane figures of two layouts, within a bound
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("layout")
parser.add_argument("--bound-ps", type=float, default=2.0)
args = parser.parse_args()

# Rows compared: the clock rows by name, and every TX and RX lane row
CLOCK_ROWS = {
    "core_clk insertion, with SRAM": ("min", "max"),
    "core_clk skew, registers": ("min", "max", "value"),
    "cfg_clk insertion": ("min", "max"),
    "rx_clk_a insertion": ("min", "max"),
    "rx_clk_b insertion": ("min", "max"),
}
TX_COLUMNS = ("clock", "skew min", "skew max", "setup", "hold")
RX_COLUMNS = ("min", "max", "spread", "setup", "hold")
NUMBER = r"(-?\d+(?:\.\d+)?)"


def read_figures(path):
    figures = {}
    section = None
    for line in open(path):
        text = line.rstrip("\n")
        if text.startswith("TX lanes"):
            section = "tx"
            continue
        if text.startswith("RX lanes"):
            section = "rx"
            continue
        if text.startswith("Lane clock spread"):
            for name, value in re.findall(r"(channel a|channel b|all lanes) " + NUMBER + " ps", text):
                figures[("lane clock spread", name)] = float(value)
            continue
        for row, columns in CLOCK_ROWS.items():
            if text.startswith(row + " "):
                values = re.findall(NUMBER, text[len(row):])
                # sinks, min, max, value
                by_name = dict(zip(("sinks", "min", "max", "value"), values))
                for column in columns:
                    figures[(row, column)] = float(by_name[column])
        words = text.split()
        if section == "tx" and len(words) == 8 and re.match(r"[ab]_(ca|wd0|wd1)$", words[0]):
            for column, value in zip(TX_COLUMNS, words[2:7]):
                figures[("tx " + words[0], column)] = float(value)
        if section == "rx" and len(words) == 8 and re.match(r"rx_[ab]$", words[0]):
            for column, value in zip(RX_COLUMNS, words[2:7]):
                figures[(words[0], column)] = float(value)
    return figures


reference = read_figures(args.reference)
layout = read_figures(args.layout)

# Every row must be read from both, or the comparison fails
expected = sum(len(columns) for columns in CLOCK_ROWS.values()) + 6 * len(TX_COLUMNS) \
    + 2 * len(RX_COLUMNS) + 3
status = 0
for name, figures in (("reference", reference), ("layout", layout)):
    if len(figures) != expected:
        print(f"MISS {name} {len(figures)} figures read of {expected}")
        status = 1

print(f"{'figure':<34} {'column':<9} {'reference':>9} {'layout':>9} {'change':>7}  result")
for key in sorted(reference):
    if key not in layout:
        print(f"MISS {key[0]} {key[1]}: not in the layout's figures")
        status = 1
        continue
    change = layout[key] - reference[key]
    result = "pass" if abs(change) <= args.bound_ps else "MISS"
    if result == "MISS":
        status = 1
    print(f"{key[0]:<34} {key[1]:<9} {reference[key]:>9.1f} {layout[key]:>9.1f} {change:>+7.1f}  {result}")

print(f"figure compare: {'pass' if status == 0 else 'MISS'}, bound {args.bound_ps} ps")
sys.exit(status)
