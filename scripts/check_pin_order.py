#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        name, body = found.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not shape:
            raise ValueError(f"{path}: pin {name} has no rectangle")
        layer = shape.group(1)
        x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
        if x1 <= 1e-3:
            edge, along = "west", (y1 + y2) / 2
        elif x2 >= width - 1e-3:
            edge, along = "east", (y1 + y2) / 2
        elif y1 <= 1e-3:
            edge, along = "south", (x1 + x2) / 2
        elif y2 >= height - 1e-3:
            edge, along = "north", (x1 + x2) / 2
        else:
            raise ValueError(f"{path}: pin {name} lies on no edge")
        pins[name] = (edge, layer, along)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("lef")
    arguments = parser.parse_args()
    try:
        reference = read_pins(arguments.reference)
        pins = read_pins(arguments.lef)
    except (OSError, ValueError) as error:
        print(f"pin order: error: {error}")
        return 1

    failures = []
    if set(reference) != set(pins):
        failures.append(f"pins differ: {sorted(set(reference) ^ set(pins))[:5]}")
    for name in sorted(set(reference) & set(pins)):
        if reference[name][:2] != pins[name][:2]:
            failures.append(f"{name} is on {pins[name][0]} {pins[name][1]}, not {reference[name][0]} {reference[name][1]}")
    for edge in ("west", "east", "south", "north"):
        order = [name for name in sorted(reference, key=lambda name: reference[name][2]) if reference[name][0] == edge]
        placed = [name for name in sorted(pins, key=lambda name: pins[name][2]) if pins[name][0] == edge]
        if order != placed:
            first = next(index for index, (a, b) in enumerate(zip(order, placed)) if a != b) if len(order) == len(placed) else 0
            failures.append(f"{edge} edge order differs from position {first}")
        print(f"pin order: {edge} {len(placed)} pins")
    for failure in failures:
        print(f"pin order: FAIL {failure}")
    print("pin order: " + ("FAIL" if failures else "pass, every pin on the reference's edge and layer, in its order"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
