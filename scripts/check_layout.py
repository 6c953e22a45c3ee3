#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


# LIBRARY VIEWS
def read_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        site = None
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                master = {"size": None, "block": False, "outputs": set()}
                masters[words[1]] = master
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if master is not None:
                    master["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and master is not None and words[1] == "BLOCK":
                master["block"] = True
            elif words[0] == "PIN" and master is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == site and master is None:
                    site = None
    if not masters:
        raise CheckError("no cell views in the LEF files")
    return sites, masters


# DESIGN
def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1).split(";") if found else []


def read_def(path, nets=False):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} gives no distance units")
    design = {"units": float(units.group(1)), "rows": [], "components": {}, "nets": {}}
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if words[:1] == ["-"] and len(words) >= 3:
            design["components"][words[1]] = words[2]
    if nets:
        for statement in section(text, "NETS"):
            words = statement.split()
            if words[:1] != ["-"]:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = pins
    return design


def core_area(design, sites):
    if not design["rows"]:
        raise CheckError("the DEF has no rows, so no core area")
    units = design["units"]
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF file")
        width, height = sites[site]
        x_low = min(x_low, x / units)
        y_low = min(y_low, y / units)
        x_high = max(x_high, x / units + max(count_x - 1, 0) * step_x / units + width)
        y_high = max(y_high, y / units + max(count_y - 1, 0) * step_y / units + height)
    return (x_high - x_low) * (y_high - y_low)


def master_of(design, masters, name):
    master = design["components"][name]
    if master not in masters or masters[master]["size"] is None:
        raise CheckError(f"cell {master} of {name} is in no LEF file")
    return master


# UTILIZATION
# The floorplan sizes the core at the start target for the scan netlist and
# the macros. Taps, repair buffers and the clock tree add to that, and a
# figure more than the allowed growth over the target means the netlist has
# outgrown the fixed outline. Filler and decap cells only fill what is left
# after routing, so they are reported and not counted.
def check_utilization(arguments):
    settings = read_settings(arguments.settings)
    if "CORE_UTILIZATION" not in settings:
        raise CheckError(f"{arguments.settings} sets no CORE_UTILIZATION")
    target = float(settings["CORE_UTILIZATION"])
    sites, masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    core = core_area(design, sites)
    if not design["components"]:
        raise CheckError("the DEF has no cells")
    cells = taps = fill = macros = 0.0
    for name in design["components"]:
        master = master_of(design, masters, name)
        width, height = masters[master]["size"]
        if masters[master]["block"]:
            macros += width * height
        elif master.startswith("TAPCELL"):
            taps += width * height
        elif master.startswith(PHYSICAL_ONLY):
            fill += width * height
        else:
            cells += width * height
    figure = 100.0 * (cells + taps + macros) / core
    ceiling = target + arguments.growth
    print(f"utilization: cells {cells:.1f} um2, taps {taps:.1f} um2, macros {macros:.1f} um2, "
          f"core {core:.1f} um2, fill {fill:.1f} um2 not counted")
    print(f"utilization: {figure:.1f}% (start target {target:.0f}%, ceiling {ceiling:.0f}%)")
    return figure < ceiling


# THRESHOLD SHARE
# SLVT is capped at 28% of the logic cells. Taps and fill carry no logic, so
# they count in neither share.
def check_threshold(arguments):
    design = read_def(arguments.def_file)
    if not design["components"]:
        raise CheckError("the DEF has no cells")
    counts = {}
    for name, master in design["components"].items():
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not found:
            continue
        if master.startswith(PHYSICAL_ONLY):
            continue
        counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError("the DEF has no logic cells of the kit")
    share = 100.0 * counts.get("SL", 0) / total
    print(f"threshold: {total} logic cells, LVT {counts.get('L', 0)}, SLVT {counts.get('SL', 0)}, "
          f"RVT {counts.get('R', 0)}")
    print(f"threshold: SLVT share {share:.1f}% (limit {arguments.limit:.0f}%)")
    return share <= arguments.limit


# REGISTER LOADS
# No register of the ring or its dispatch control drives more than 64 pins.
# Loads are counted through the buffers and inverters that synthesis and
# repair put in, because a buffer tree does not stand in for a clone. Every
# pin counts, the next flop's scan input included.
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")


def fanout(design, masters, driven, net, seen):
    loads = 0
    for instance, pin in design["nets"][net]:
        master = design["components"].get(instance)
        if master is None:
            loads += 1
        elif pin in masters[master]["outputs"]:
            continue
        elif REPEATER.match(master):
            for output in masters[master]["outputs"]:
                following = driven.get((instance, output))
                if following and following not in seen:
                    seen.add(following)
                    loads += fanout(design, masters, driven, following, seen)
        else:
            loads += 1
    return loads


def check_loads(arguments):
    masters = read_lef(arguments.lef)[1]
    design = read_def(arguments.def_file, nets=True)
    if not design["nets"]:
        raise CheckError("the DEF has no nets")
    driven = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            driven[(instance, pin)] = net
    for instance, master in design["components"].items():
        master_of(design, masters, instance)
    prefixes = tuple(unit + "." for unit in arguments.units)
    registers = []
    for name, master in design["components"].items():
        if not name.startswith(prefixes) or not re.match(r"S?DFF|SDF", master):
            continue
        for pin in masters[master]["outputs"]:
            net = driven.get((name, pin))
            if net is None:
                continue
            direct = len(design["nets"][net]) - 1
            registers.append((fanout(design, masters, driven, net, {net}), direct, name, pin))
    if not registers:
        raise CheckError(f"no registers of {' '.join(arguments.units)} in the DEF")
    registers.sort(reverse=True)
    over = [entry for entry in registers if entry[0] > arguments.limit]
    for loads, direct, name, pin in registers[:arguments.show]:
        print(f"loads: {loads:5d} ({direct} on its own net) {name.replace(chr(92), '')}/{pin}")
    print(f"loads: {len(registers)} register outputs in {' '.join(arguments.units)}, worst {registers[0][0]}, "
          f"{len(over)} over the limit of {arguments.limit}")
    return not over


def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        found = re.match(r"\s*export\s+(\w+)\s*\?=\s*(\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    utilization = commands.add_parser("utilization")
    utilization.add_argument("--settings", required=True)
    utilization.add_argument("--lef", action="append", required=True)
    utilization.add_argument("--growth", type=float, default=2.0)
    utilization.add_argument("def_file")
    utilization.set_defaults(check=check_utilization)

    threshold = commands.add_parser("threshold")
    threshold.add_argument("--limit", type=float, default=28.0)
    threshold.add_argument("def_file")
    threshold.set_defaults(check=check_threshold)

    loads = commands.add_parser("loads")
    loads.add_argument("--lef", action="append", required=True)
    loads.add_argument("--units", nargs="+", default=["u_ring", "u_arbiter", "u_addr"])
    loads.add_argument("--limit", type=int, default=64)
    loads.add_argument("--show", type=int, default=5)
    loads.add_argument("def_file")
    loads.set_defaults(check=check_loads)

    arguments = parser.parse_args()
    try:
        passed = arguments.check(arguments)
    except CheckError as error:
        print(f"{arguments.command}: error: {error}")
        return 1
    print(f"{arguments.command}: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
