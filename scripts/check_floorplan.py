#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# EXPECTED FLOORPLAN
PIN_SIDES = [
    ("s_axis_*", "west", {"M4", "M6"}),
    ("ent_*", "west", {"M4", "M6"}),
    ("m_axis_*", "east", {"M4", "M6"}),
    ("irq", "east", {"M4", "M6"}),
    ("s_axil_*", "north", {"M5", "M7"}),
    ("clk_core", "south", {"M5", "M7"}),
    ("clk_ctrl_phase", "south", {"M5", "M7"}),
    ("rst_*", "south", {"M5", "M7"}),
    ("scan_*", "south", {"M5", "M7"}),
    ("VDD", "supply", {"M9"}),
    ("VSS", "supply", {"M9"}),
]
MACRO_ORIENTATIONS = {
    "u_in0": "FN",
    "u_in1": "FN",
    "u_nb0": "FN",
    "u_nb1": "N",
    "u_out0": "N",
    "u_out1": "N",
}
# Planned region of each unit, west to east. Every unit of more than
# REGION_UNIT_CELLS cells must keep REGION_SHARE of its cells in its region.
UNIT_REGIONS = {
    "u_stream_in": "west", "u_masked": "west",
    "u_ring": "ring", "u_arbiter": "ring", "u_addr": "ring",
    "u_sign": "ring", "u_verify": "ring", "u_keygen": "ring",
    "u_stream_out": "east",
}
REGION_UNIT_CELLS = 3000
REGION_SHARE = 0.90

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FLUSH = 0.3


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*export\s+(\w+)\s*(\?|:)?=\s*([^#]*)", line)
            if found and (found.group(2) == ":" or found.group(1) not in settings):
                settings[found.group(1)] = found.group(3).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
    design["die"] = [float(value) / units for value in die]

    # Rows run the full width between the stream buffers, so their extent is the core.
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not rows:
        raise SystemExit(f"check_floorplan: FAIL {path} has no rows")
    row_height = sorted({y for _, y, _, _ in rows})
    design["core"] = (min(x for x, _, _, _ in rows) / units, row_height[0] / units,
                      max(x + count * step for x, _, count, step in rows) / units,
                      (row_height[-1] + (row_height[-1] - row_height[-2])) / units)
    for section in ("COMPONENTS", "PINS", "NETS"):
        block = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        for statement in block.group(1).split(";") if block else []:
            words = statement.split()
            if words[:1] == ["-"]:
                read_statement(design, section, words, statement, units)
    return design


def read_statement(design, section, words, statement, units):
    name = words[1]
    if section == "COMPONENTS":
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if placed:
            x, y, orientation = placed.groups()
            design["components"][name] = (words[2], float(x) / units, float(y) / units, orientation)
    elif section == "PINS":
        pin = design["pins"].setdefault(name, {"layers": set(), "places": []})
        pin["layers"].update(re.findall(r"\+ LAYER (\S+)", statement))
        pin["places"].extend((float(x) / units, float(y) / units)
                             for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement))
    else:
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        if "ROUTED" in statement:
            design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0].isdigit():
            chains.append({"length": int(words[1]), "tail": words[3], "members": []})
        elif words and chains:
            chains[-1]["members"].append(words[0])
    return chains


def check_outline(design, settings, sizes, failures):
    x0, y0, x1, y1 = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core = design["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width - 2 * height) > 0.6:
        failures.append(f"core is {width:.2f} x {height:.2f} um, not twice as wide as tall")

    # The die is what integration sees, so its ratio is exact to the database unit.
    die_width = x1 - x0
    die_height = y1 - y0
    print(f"check_floorplan: die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f}:1")
    if abs(die_width - 2 * die_height) > 0.001:
        failures.append(f"die is {die_width:.3f} x {die_height:.3f} um, not twice as wide as tall")
    edges = (core[0] - x0, core[1] - y0, x1 - core[2], y1 - core[3])
    if min(edges) < margin - 0.001:
        failures.append(f"core lies {min(edges):.2f} um from the die edge, under the {margin} um margin")
    if float(settings["CORE_UTILIZATION"]) != 46 or float(settings["CORE_ASPECT"]) != 0.5:
        failures.append("settings leave the 46% start or the 2:1 outline")

    # The outline was fixed at the RTL freeze as a number of rows, and later
    # netlists keep it.
    frozen_height = int(settings["CORE_ROWS"]) * 0.27
    frozen_width = round(frozen_height / float(settings["CORE_ASPECT"]) / 0.054) * 0.054
    if abs(height - frozen_height) > 0.001 or abs(width - frozen_width) > 0.001:
        failures.append(f"core is {width:.2f} x {height:.2f} um, not the frozen {frozen_width:.2f} x {frozen_height:.2f} um")

    area = 0.0
    for master, x, y, orientation in design["components"].values():
        area += sizes[master][0] * sizes[master][1]
    utilization = 100 * area / (width * height)
    print(f"check_floorplan: utilization {utilization:.1f}% of a {width:.2f} x {height:.2f} um core")
    if not 40 <= utilization <= 70:
        failures.append(f"utilization {utilization:.1f}% lies outside 40 to 70%")
    return core


def check_macros(design, settings, sizes, core, failures):
    macros = {}
    for name, (master, x, y, orientation) in design["components"].items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            macros[name.split(".")[-2]] = (x, y, x + width, y + height, orientation)
    if set(macros) != set(MACRO_ORIENTATIONS):
        failures.append(f"macros found: {sorted(macros)}")
    for unit, orientation in MACRO_ORIENTATIONS.items():
        if unit in macros and macros[unit][4] != orientation:
            failures.append(f"{unit} is {macros[unit][4]}, not {orientation}")

    # A macro is flush with an edge or leaves a channel of at least 10 um.
    channel = float(settings["MACRO_CHANNEL"]) - 1e-3
    for unit, (left, bottom, right, top, _) in macros.items():
        for gap in (left - core[0], bottom - core[1], core[2] - right, core[3] - top):
            if FLUSH < gap < channel:
                failures.append(f"{unit} leaves a channel of {gap:.2f} um to the core edge")
        for other, (other_left, other_bottom, other_right, other_top, _) in macros.items():
            if other <= unit:
                continue
            apart = max(other_left - right, left - other_right, other_bottom - top, bottom - other_top)
            if apart < channel:
                failures.append(f"{unit} and {other} are {apart:.2f} um apart")
    for unit, edge, side in (("u_in0", 0, core[0]), ("u_in1", 0, core[0]), ("u_out0", 2, core[2]), ("u_out1", 2, core[2])):
        if unit in macros and abs(macros[unit][edge] - side) > FLUSH:
            failures.append(f"{unit} is not at its edge of the core")
    if "u_nb0" in macros and "u_nb1" in macros and macros["u_nb0"][2] >= macros["u_nb1"][0]:
        failures.append("u_nb0 is not west of u_nb1")

    # KEEP-OUTS
    halo = float(settings["MACRO_HALO"]) - 1e-3
    intruders = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        for unit, (left, bottom, right, top, _) in macros.items():
            if x < right + halo and x + width > left - halo and y < top + halo and y + height > bottom - halo:
                intruders.append(f"{name} lies in the halo of {unit}")
    failures.extend(intruders[:5])
    if len(intruders) > 5:
        failures.append(f"{len(intruders)} cells in all lie in macro halos")


def check_regions(design, settings, sizes, failures):
    # The borders between the regions run down the node buffers' centre
    # lines, so the cells under a buffer count to the side that they are on.
    centres = {}
    for name, (master, x, y, orientation) in design["components"].items():
        if master.startswith("fakeram"):
            centres[name.split(".")[-2]] = x + sizes[master][0] / 2
    if "u_nb0" not in centres or "u_nb1" not in centres:
        failures.append("the node buffers are missing, so the regions are unknown")
        return
    # A product that names its ring region's units keeps the others west.
    unit_regions = dict(UNIT_REGIONS)
    if "RING_UNITS" in settings:
        ring_units = settings["RING_UNITS"].split()
        unit_regions.update({unit: "ring" if unit in ring_units else "west"
                             for unit, region in UNIT_REGIONS.items() if region == "ring"})
    free_units = settings.get("REGION_FREE_UNITS", "").split()
    counts = {}
    for name, (master, x, y, orientation) in design["components"].items():
        unit = name.split(".")[0]
        if unit not in unit_regions or master.startswith("fakeram"):
            continue
        middle = x + sizes[master][0] / 2
        region = "west" if middle < centres["u_nb0"] else "ring" if middle < centres["u_nb1"] else "east"
        inside, total = counts.get(unit, (0, 0))
        counts[unit] = (inside + (region == unit_regions[unit]), total + 1)
    for unit, region in unit_regions.items():
        inside, total = counts.get(unit, (0, 0))
        share = inside / total if total else 0.0
        judged = total > REGION_UNIT_CELLS and unit not in free_units
        note = " (not judged, placed between two regions)" if unit in free_units else " (not judged, small unit)"
        print(f"check_floorplan: {unit} {total} cells, {100 * share:.1f}% in the {region} region"
              + ("" if judged else note))
        if judged and share < REGION_SHARE:
            failures.append(f"{unit} has {100 * share:.1f}% of its cells in the {region} region, under {100 * REGION_SHARE:.0f}%")


def check_pins(design, failures):
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        rule = next((rule for rule in PIN_SIDES if fnmatch.fnmatch(base, rule[0])), None)
        if rule is None:
            failures.append(f"pin {name} has no side")
            continue
        _, side, layers = rule
        if not pin["layers"] <= layers:
            failures.append(f"pin {name} is on {sorted(pin['layers'])}, not {sorted(layers)}")
        if side == "supply":
            continue
        for x, y in pin["places"]:
            edges = {"west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5,
                     "south": abs(y - y0) < 0.5, "north": abs(y - y1) < 0.5}
            if not edges[side]:
                failures.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {side} edge")


def check_layers(design, settings, failures):
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            failures.append(f"{key} {settings[key]} leaves M1 to M7")
    above = design["routed_layers"] - set(SIGNAL_LAYERS) - {f"V{level}" for level in range(1, 7)}
    if above:
        failures.append(f"signal wires on {sorted(above)}")


def check_chains(design, settings, chains, failures):
    lengths = [chain["length"] for chain in chains]
    print(f"check_floorplan: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    if len(chains) != 16 or int(settings["SCAN_CHAINS"]) != 16:
        failures.append(f"{len(chains)} chains, not 16")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append("chain lengths differ by more than one flop")

    # Each tail must drive its output gate in the layout, through buffers or
    # inverter pairs at most.
    net_of = {pin: name for name, pins in design["nets"].items() for pin in pins}
    tails = {}
    for instance, pin in net_of:
        found = re.match(r"u_clocks\.g_chain\\\[(\d+)\\\]\.u_scan_out_gate$", instance)
        if not found or pin != "A":
            continue
        pins = design["nets"][net_of[(instance, pin)]]
        inversions = 0
        for _ in range(20):
            drivers = [driver for driver, out in pins if out == "Y"]
            master = design["components"][drivers[0]][0] if drivers else ""
            if not master.startswith(("BUF", "HB", "INV")) or (drivers[0], "A") not in net_of:
                break
            inversions += master.startswith("INV")
            pins = design["nets"][net_of[(drivers[0], "A")]]
        tails[int(found.group(1))] = pins if inversions % 2 == 0 else []
    for index, chain in enumerate(chains):
        if len(chain["members"]) != chain["length"]:
            failures.append(f"chain {index} lists {len(chain['members'])} flops for {chain['length']}")
        for member in chain["members"]:
            if "stage1_q" in member or "noscan" in member:
                failures.append(f"chain {index} holds {member}")
            elif member not in design["components"]:
                failures.append(f"chain {index} names {member}, which the layout lacks")
        if (chain["tail"], "QN") not in tails.get(index, []):
            failures.append(f"chain {index} does not end in its output gate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", required=True, help="read in make's order: := sets, ?= only where unset")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    failures = []

    core = check_outline(design, settings, sizes, failures)
    check_macros(design, settings, sizes, core, failures)
    check_regions(design, settings, sizes, failures)
    check_pins(design, failures)
    check_layers(design, settings, failures)
    check_chains(design, settings, read_chains(args.chains), failures)

    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
