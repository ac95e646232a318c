#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_except.py    Removed cells against the frozen exceptions
# ----------------------------------------------------------------------

# The sign-off configuration lists every cell that the ECO removes, with
# its reason. The list is written once from the ECO report; this check
# stops the stage when a later ECO removes other cells than listed.

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--write", action="store_true")
args = parser.parse_args()

removed = []
for line in open(args.report):
    words = line.split()
    if words and words[0] == "removed":
        removed.append(words[1])

# Names with backslashes go in literal strings, which take them as written
def quoted(name):
    return f"'{name}'" if "\\" in name else f'"{name}"'


if args.write:
    print("except = [" + ",\n          ".join(quoted(name) for name in sorted(removed)) + "]")
    sys.exit(0)

with open(args.config, "rb") as handle:
    config = tomllib.load(handle)
listed = set(config.get("frozen", {}).get("except", []))

missing = sorted(set(removed) - listed)
extra = sorted(listed - set(removed))
for name in missing:
    print(f"MISS removed cell {name} is not under [frozen] except")
for name in extra:
    print(f"MISS [frozen] except names {name}, which the ECO did not remove")
if missing or extra:
    sys.exit(1)
print(f"eco except: the {len(removed)} removed cells are the ones listed")
