import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

# PLAN
# The side and pin layers of each port group, by name prefix.
SIDES = [
    ("s_axis_", "west"), ("ent_", "west"),
    ("m_axis_", "east"), ("irq", "east"),
    ("s_axil_", "north"),
    ("clk_core", "south"), ("clk_ctrl_phase", "south"), ("rst_", "south"), ("scan_", "south"),
]
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}

# Above M7 the plan places only the power grid: straps on M8 and M9, their
# vias, and the VDD and VSS pins on M9.
TOP_SIGNAL_LAYER = "M7"
GRID_LAYERS = {"V7", "M8", "V8", "M9"}
SUPPLY_LAYER = "M9"


class Unparsed(Exception):
    pass


def report(rule, figure, failures):
    for failure in failures[:20]:
        print(f"abstract: {rule}: FAIL {failure}")
    if len(failures) > 20:
        print(f"abstract: {rule}: FAIL and {len(failures) - 20} more")
    print(f"abstract: {rule}: {figure}: {'FAIL' if failures else 'pass'}")
    return not failures


def microns(text):
    return round(float(text) * 1000)


# LEF
def read_layers(path):
    layers = []
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layers.append(match.group(1))
    if TOP_SIGNAL_LAYER not in layers:
        raise Unparsed(f"{path}: no layer {TOP_SIGNAL_LAYER}")
    return layers


def read_lef(path):
    """The macro's size and, per pin and for the obstructions, shapes as (layer, x0, y0, x1, y1) in nm."""
    macro = {"pins": {}, "use": {}, "direction": {}, "obstructions": []}
    pin = None
    shapes = None
    layer = None
    in_macro = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if not in_macro:
            if key == "MACRO":
                macro["name"] = words[1]
                in_macro = True
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                pass
            else:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            continue
        if key == "SIZE":
            macro["size"] = (microns(words[1]), microns(words[3]))
        elif key == "PIN":
            pin = words[1]
            shapes = macro["pins"].setdefault(pin, [])
        elif key == "OBS":
            pin = None
            shapes = macro["obstructions"]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if shapes is None or layer is None:
                raise Unparsed(f"{path}:{number}: a shape outside a pin or OBS")
            x0, y0, x1, y1 = (microns(word) for word in words[1:5])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key == "USE" and pin and words[1:] in (["SIGNAL", ";"], ["CLOCK", ";"], ["POWER", ";"], ["GROUND", ";"]):
            macro["use"][pin] = words[1]
        elif key == "DIRECTION" and pin and words[1:] in (["INPUT", ";"], ["OUTPUT", ";"], ["INOUT", ";"]):
            macro["direction"][pin] = words[1]
        elif key == "END":
            in_macro = words[1:] != [macro["name"]]
        elif key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PORT", "SHAPE", "ANTENNAMODEL",
                     "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
            pass
        else:
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    if "size" not in macro:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    return macro


def read_die(path):
    units = None
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and units:
            x0, y0, x1, y1 = (int(value) * 1000 // units for value in match.groups())
            return x1 - x0, y1 - y0
        if line.startswith("COMPONENTS"):
            break
    raise Unparsed(f"{path}: no DIEAREA")


def plan_side(port):
    for prefix, side in SIDES:
        if port.startswith(prefix):
            return side
    return None


def edge_strip(shape, width, height):
    """The side that the shape lies nearest to, and the strip between it and that edge."""
    layer, x0, y0, x1, y1 = shape
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(gaps, key=gaps.get)
    strip = {"west": (0, y0, x0, y1), "east": (x1, y0, width, y1),
             "south": (x0, 0, x1, y0), "north": (x0, y1, x1, height)}[side]
    return side, strip


def overlaps(box, shape):
    return box[0] < shape[3] and shape[1] < box[2] and box[1] < shape[4] and shape[2] < box[3]


def check_size(lef, die):
    width, height = lef["size"]
    failures = []
    if (width, height) != die:
        failures.append(f"LEF {width / 1000:.3f} x {height / 1000:.3f} um differs from the layout's die "
                        f"{die[0] / 1000:.3f} x {die[1] / 1000:.3f} um")
    if width != 2 * height:
        failures.append(f"LEF width {width / 1000:.3f} um is not twice its height {height / 1000:.3f} um")
    figure = (f"LEF {width / 1000:.3f} x {height / 1000:.3f} um, die {die[0] / 1000:.3f} x {die[1] / 1000:.3f} um, "
              f"width over height {width / height:.4f}")
    return report("size", figure, failures)


def check_sides(lef):
    width, height = lef["size"]
    failures = []
    counts = {}
    for pin, shapes in sorted(lef["pins"].items()):
        if lef["use"].get(pin) in ("POWER", "GROUND"):
            continue
        expected = plan_side(pin)
        if expected is None:
            failures.append(f"{pin} has no side in the plan")
            continue
        if not shapes:
            failures.append(f"{pin} has no shape")
            continue
        reachable = False
        for shape in shapes:
            side, strip = edge_strip(shape, width, height)
            if side != expected:
                failures.append(f"{pin} lies at the {side} edge, the plan puts it {expected}")
                break
            if shape[0] not in PIN_LAYERS[side]:
                failures.append(f"{pin} is on {shape[0]}, the plan puts {side} pins on {'/'.join(sorted(PIN_LAYERS[side]))}")
                break
            blocked = [obstruction for obstruction in lef["obstructions"]
                       if obstruction[0] == shape[0] and overlaps(strip, obstruction)]
            if not blocked:
                reachable = True
        else:
            if reachable:
                counts[expected] = counts.get(expected, 0) + 1
            else:
                failures.append(f"{pin} is cut off from the {expected} edge by an obstruction on its layer")
    figure = f"{sum(counts.values())} signal pins reachable at their side, " + \
        ", ".join(f"{side} {counts.get(side, 0)}" for side in ("west", "east", "north", "south"))
    return report("pin sides", figure, failures)


def check_upper_layers(lef, layers):
    above = set(layers[layers.index(TOP_SIGNAL_LAYER) + 1:])
    failures = []
    supplies = {}
    for pin, shapes in sorted(lef["pins"].items()):
        if lef["use"].get(pin) in ("POWER", "GROUND"):
            off = sorted({shape[0] for shape in shapes if shape[0] != SUPPLY_LAYER})
            if off or not shapes:
                failures.append(f"supply pin {pin} has shapes on {', '.join(off) or 'no layer'}, not only on {SUPPLY_LAYER}")
            supplies[pin] = len(shapes)
        else:
            for layer in sorted({shape[0] for shape in shapes} & above):
                failures.append(f"signal pin {pin} has a shape on {layer}")
    if not supplies:
        failures.append("no supply pin")
    obstructed = sorted({shape[0] for shape in lef["obstructions"]} & above, key=layers.index)
    for layer in obstructed:
        if layer not in GRID_LAYERS:
            failures.append(f"an obstruction on {layer}, where the plan has no power grid")
    figure = ", ".join(f"{pin} {count} shapes on {SUPPLY_LAYER}" for pin, count in supplies.items()) + \
        f"; above {TOP_SIGNAL_LAYER}: obstructions on {', '.join(obstructed) or 'none'}"
    return report("supplies and upper layers", figure, failures)


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word
    if position != len(text):
        raise Unparsed(f"{path}: trailing text")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    words = list(tokens(open(path).read(), path))
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(words):
            raise Unparsed(f"{path}: ends early")
        word = words[at]
        at += 1
        if expected and word != expected:
            raise Unparsed(f"{path}: expected {expected!r}, found {word!r} near word {at}")
        return word

    def arguments():
        values = []
        take("(")
        while words[at] != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while words[at] != "}":
            name = take()
            if words[at] == ":":
                take(":")
                value = take()
                while words[at] not in (";", "}") and words[at + 1] != ":" and words[at + 1] != "(":
                    value += " " + take()
                if words[at] == ";":
                    take(";")
                group.attributes[name] = value.strip('"')
            elif words[at] == "(":
                values = arguments()
                if words[at] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if words[at] == ";":
                        take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise Unparsed(f"{path}: cannot read {name!r} {words[at]!r}")
        take("}")

    kind = take()
    library = Group(kind, arguments())
    body(library)
    if at != len(words):
        raise Unparsed(f"{path}: text after the library")
    if kind != "library":
        raise Unparsed(f"{path}: no library group")
    return library


def table(group):
    values = group.attributes.get("values")
    if values is None:
        raise Unparsed(f"a {group.kind} without values")
    return [[float(number) for number in row.split(",")] for row in values]


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    left = 0
    while left < len(points) - 2 and at > points[left + 1]:
        left += 1
    x0, x1 = points[left], points[left + 1]
    return values[left] + (values[left + 1] - values[left]) * (at - x0) / (x1 - x0)


def lookup(library, group, at):
    """The table's value where each of its variables takes the value that at gives it."""
    rows = table(group)
    name = group.arguments[0] if group.arguments else "scalar"
    if name == "scalar":
        return rows[0][0]
    templates = [template for template in library.find("lu_table_template") if template.arguments[0] == name]
    if len(templates) != 1:
        raise Unparsed(f"no template {name}")
    axes = []
    for axis in (1, 2):
        variable = templates[0].attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = group.attributes.get(f"index_{axis}", templates[0].attributes.get(f"index_{axis}"))
        if variable not in at:
            raise Unparsed(f"no value for {variable} in template {name}")
        axes.append(([float(number) for number in index[0].split(",")], at[variable]))
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0][0], values, axes[0][1])
    return interpolate(axes[0][0], [interpolate(axes[1][0], row, axes[1][1]) for row in rows], axes[0][1])


def model_ports(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"the model holds {len(cells)} cells, not one")
    cell = cells[0]
    ports = {}
    for pin in cell.find("pin"):
        ports[pin.arguments[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes:
                pin.attributes["direction"] = bus.attributes.get("direction")
            ports[pin.arguments[0]] = pin
    return cell, ports


# HAND-OFF SDC
def read_sdc(path):
    """Clocks with their periods, and per port its clock and largest delay, as the written SDC gives them."""
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    delays = {}
    held = set()
    cut = set()
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        ports = [name for braced, bare in re.findall(r"get_ports (?:\{([^}]*)\}|([^\s\]]+))", line)
                 for name in (braced or bare).split()]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            clocks[name] = float(re.search(r"-period (\S+)", line).group(1))
        elif command == "create_generated_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            master = re.search(r"-master_clock \[get_clocks \{(\S+)\}\]", line).group(1)
            edges = re.search(r"-edges \{([^}]*)\}", line)
            divide = re.search(r"-divide_by (\d+)", line)
            if edges:
                numbers = [int(edge) for edge in edges.group(1).split()]
                clocks[name] = clocks[master] * (numbers[2] - numbers[0]) / 2
            elif divide:
                clocks[name] = clocks[master] * int(divide.group(1))
            else:
                raise Unparsed(f"{path}:{number}: a generated clock without -edges or -divide_by")
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            value = float(line.split()[1])
            for port in ports:
                known = delays.get(port, (clock, value))
                delays[port] = (clock, max(value, known[1]))
        elif command == "set_case_analysis":
            held.update(ports)
        elif command == "set_false_path":
            if "-to" not in line and "-through" not in line and "-setup" not in line and "-hold" not in line:
                cut.update(ports)
        elif command in ("current_design", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
                         "set_min_delay", "set_multicycle_path", "set_units"):
            pass
        else:
            raise Unparsed(f"{path}:{number}: {command}")
    return clocks, delays, held, cut


def read_load(path):
    for line in open(path):
        match = re.match(r"\s*set_load\s+(\S+)\s+\[all_outputs\]", line)
        if match:
            return float(match.group(1))
    raise Unparsed(f"{path}: no set_load on all outputs")


def allowed(path, what):
    names = set()
    for entry in tomllib.load(open(path, "rb")).get("allow", []):
        if entry.get("what") == what:
            names.update(entry.get("names", []))
    return names


def covers(names, port):
    return port in names or port.split("[")[0] in names


# An input needs setup and hold arcs, and an output a clock-to-output arc,
# unless the mode's SDC leaves the port untimed (no delay, case analysis or a
# false path from it) or sign-off lists it as unread or constant.
def check_arcs(label, library, lef, sdc, unread, constant):
    clocks, delays, held, cut = sdc
    cell, ports = model_ports(library)
    failures = []
    signal_pins = {pin for pin, use in lef["use"].items() if use not in ("POWER", "GROUND")}
    for pin in sorted(signal_pins - set(ports)):
        failures.append(f"{pin} of the LEF is missing from the model")
    for pin in sorted(set(ports) - signal_pins):
        failures.append(f"{pin} of the model is missing from the LEF")
    counts = {"inputs": 0, "clocks": 0, "outputs": 0, "untimed": 0}
    for port, pin in sorted(ports.items()):
        kinds = {timing.attributes.get("timing_type", "combinational") for timing in pin.find("timing")}
        direction = pin.attributes.get("direction")
        timed = port in delays and port not in held and port not in cut
        if direction == "input":
            if pin.attributes.get("clock") == "true":
                counts["clocks"] += 1
            elif not timed or covers(unread, port):
                counts["untimed"] += 1
            else:
                missing = [name for name, pattern in (("setup", r"(setup|recovery)_"), ("hold", r"(hold|removal)_"))
                           if not any(re.match(pattern, kind) for kind in kinds)]
                if missing:
                    failures.append(f"{port} has no {' and no '.join(missing)} arc")
                else:
                    counts["inputs"] += 1
        elif direction == "output":
            if not timed or covers(constant, port):
                counts["untimed"] += 1
            elif kinds & {"rising_edge", "falling_edge"}:
                counts["outputs"] += 1
            else:
                failures.append(f"{port} has no clock-to-output arc")
        else:
            failures.append(f"{port} has direction {direction}")
    figure = (f"{len(ports)} ports: {counts['inputs']} inputs with setup and hold, {counts['outputs']} outputs with "
              f"clock to output, {counts['clocks']} clock, {counts['untimed']} untimed in this mode or listed")
    return report(f"arcs {label}", figure, failures), counts["inputs"] + counts["outputs"]


def check_budgets(label, library, sdc, load, transition):
    """Budgets count from the mean clock arrival at the port registers, and the model's arcs from the clock pin,
    so the clock tree path is added to each setup and taken off each clock to output."""
    clocks, delays, held, cut = sdc
    cell, ports = model_ports(library)
    at = {"related_pin_transition": transition, "constrained_pin_transition": transition,
          "input_net_transition": transition, "total_output_net_capacitance": load}

    def worst(timings, kinds, tables, pick=max):
        values = [lookup(library, group, at) for timing in timings if re.match(kinds, timing.attributes.get("timing_type", ""))
                  for group in timing.groups if re.match(tables, group.kind)]
        return pick(values) if values else None

    clock_pins = [pin for pin in ports.values() if pin.attributes.get("clock") == "true"]
    timings = [timing for pin in clock_pins for timing in pin.find("timing")]
    latest_tree = worst(timings, "max_clock_tree_path$", "cell_")
    earliest_tree = worst(timings, "min_clock_tree_path$", "cell_", min)
    if latest_tree is None or earliest_tree is None:
        return report(f"budgets {label}", "no clock tree path in the model", ["the model gives no clock tree path"])
    failures = []
    margins = {}
    for port, pin in sorted(ports.items()):
        if port not in delays or port in held or port in cut:
            continue
        clock, budget = delays[port]
        period = clocks[clock]
        if pin.attributes.get("direction") == "input":
            setup = worst(pin.find("timing"), "(setup|recovery)_", "(rise|fall)_constraint")
            if setup is None:
                continue
            used = setup + latest_tree + budget
            text = f"{port} setup {setup:.1f} + clock tree {latest_tree:.1f} + budget {budget:.0f} = {used:.1f} of {period:.0f} ps ({clock})"
        else:
            delay = worst(pin.find("timing"), "(rising|falling)_edge$", "cell_(rise|fall)")
            if delay is None:
                continue
            used = delay - earliest_tree + budget
            text = f"{port} clock to output {delay:.1f} - clock tree {earliest_tree:.1f} + budget {budget:.0f} = {used:.1f} of {period:.0f} ps ({clock})"
        if used > period:
            failures.append(text)
        direction = pin.attributes.get("direction")
        if direction not in margins or period - used < margins[direction][0]:
            margins[direction] = (period - used, text)
    figure = f"at {transition:g} ps and {load:g} fF, " + \
        "; ".join(f"tightest {direction} {text}" for direction, (margin, text) in sorted(margins.items()))
    return report(f"budgets {label}", figure, failures)


# LAYOUT TOOL AND TIMER
def write_top(path, lef):
    """A top level that holds the block alone, every port wired to a port of its own."""
    buses = {}
    for pin, use in lef["use"].items():
        if use in ("POWER", "GROUND"):
            continue
        name, _, bit = pin.partition("[")
        entry = buses.setdefault(name, {"bits": [], "direction": lef["direction"].get(pin, "INPUT")})
        if bit:
            entry["bits"].append(int(bit.rstrip("]")))
    lines = ["module integration_top ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(buses)))
    lines.append(");")
    for name, entry in sorted(buses.items()):
        direction = "output" if entry["direction"] == "OUTPUT" else "input"
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {lef['name']} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(buses)))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_in_layout(label, command, arguments, lef, endpoints, work):
    environment = dict(os.environ, ABSTRACT_TECH_LEF=arguments.tech_lef, ABSTRACT_LEF=arguments.lef,
                       ABSTRACT_LIB=arguments.models[label], ABSTRACT_TOP=os.path.join(work, "integration_top.v"),
                       ABSTRACT_SITE_LEF=arguments.site_lef, ABSTRACT_MACRO=lef["name"])
    words = shlex.split(command)
    while words and re.match(r"\w+=", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    log = os.path.join(work, f"read_{label}.log")
    with open(log, "w") as file:
        status = subprocess.run(words + ["scripts/check_abstract.tcl"], env=environment,
                                stdout=file, stderr=subprocess.STDOUT).returncode
    lines = [line.strip() for line in open(log) if line.startswith("abstract read:")]
    figures = dict(line.split(": ", 2)[1:] for line in lines if line.count(": ") >= 2)
    failures = []
    if status:
        failures.append(f"the layout tool stopped with {status}, see {log}")
    if "placed" not in figures:
        failures.append(f"the macro was not placed, see {log}")
    else:
        match = re.match(r"(\d+) (\d+) (\d+) (\d+) in (\d+) (\d+) (\d+) (\d+), (\d+) pins wired", figures["placed"])
        if not match:
            raise Unparsed(f"{log}: {figures['placed']}")
        x0, y0, x1, y1, die_x0, die_y0, die_x1, die_y1, wired = (int(value) for value in match.groups())
        if (x1 - x0, y1 - y0) != lef["size"]:
            failures.append(f"the placed macro is {x1 - x0} x {y1 - y0} nm, its LEF {lef['size'][0]} x {lef['size'][1]}")
        if not (die_x0 < x0 and die_y0 < y0 and x1 < die_x1 and y1 < die_y1):
            failures.append("the placed macro does not lie inside the die with room around it")
        signal = sum(1 for use in lef["use"].values() if use not in ("POWER", "GROUND"))
        if wired != signal:
            failures.append(f"{wired} of {signal} signal pins wired to the top")
    match = re.match(r"(\d+) setup and (\d+) hold endpoints", figures.get("timer", ""))
    if not match:
        failures.append(f"the timer read no arcs of the model, see {log}")
    elif not int(match.group(1)) >= endpoints <= int(match.group(2)):
        failures.append(f"the timer finds {match.group(1)} setup and {match.group(2)} hold endpoints, the model's arcs give {endpoints}")
    figure = f"{figures.get('placed', 'not placed')}; timer: {figures.get('timer', 'nothing')}"
    return report(f"read {label}", figure, failures)


def main():
    parser = argparse.ArgumentParser(description="Reads the block's abstract and timing models as chip integration does.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--site-lef", required=True, help="a cell LEF that gives the row site of the top's floorplan")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the signed-off layout, for its die")
    parser.add_argument("--model", action="append", default=[], help="MODE_CORNER=LIB")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=hand-off SDC")
    parser.add_argument("--block-sdc", required=True, help="the block's own constraints, for the output load")
    parser.add_argument("--config", required=True, help="the sign-off configuration, for unread inputs and constant outputs")
    parser.add_argument("--transition", type=float, required=True, help="ps at the clock and data pins")
    parser.add_argument("--layout-command", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--library", help="the product's library name before MODE_CORNER (default: the LEF's cell)")
    arguments = parser.parse_args()
    arguments.models = dict(item.split("=", 1) for item in arguments.model)
    arguments.sdcs = dict(item.split("=", 1) for item in arguments.sdc)

    try:
        for path in [arguments.tech_lef, arguments.site_lef, arguments.lef, arguments.layout, arguments.block_sdc,
                     arguments.config, *arguments.models.values(), *arguments.sdcs.values()]:
            if not os.path.isfile(path):
                raise Unparsed(f"missing file {path}")
        if not arguments.models:
            raise Unparsed("no model given")
        os.makedirs(arguments.work, exist_ok=True)
        layers = read_layers(arguments.tech_lef)
        lef = read_lef(arguments.lef)
        die = read_die(arguments.layout)
        load = read_load(arguments.block_sdc)
        unread = allowed(arguments.config, "unread_input")
        constant = allowed(arguments.config, "constant_output")
        passed = [check_size(lef, die), check_sides(lef), check_upper_layers(lef, layers)]
        write_top(os.path.join(arguments.work, "integration_top.v"), lef)
        for label, path in sorted(arguments.models.items()):
            mode = label.split("_")[0]
            if mode not in arguments.sdcs:
                raise Unparsed(f"no hand-off SDC for mode {mode}")
            library = read_liberty(path)
            expected = f"{arguments.library or lef['name']}_{label}"
            if library.arguments[0] != expected:
                passed.append(report(f"name {label}", f"library {library.arguments[0]}",
                                     [f"{path} names its library {library.arguments[0]}, not {expected}"]))
            sdc = read_sdc(arguments.sdcs[mode])
            arcs_pass, endpoints = check_arcs(label, library, lef, sdc, unread, constant)
            passed.append(arcs_pass)
            passed.append(check_budgets(label, library, sdc, load, arguments.transition))
            passed.append(read_in_layout(label, arguments.layout_command, arguments, lef, endpoints, arguments.work))
    except (Unparsed, OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"abstract: error: {type(error).__name__}: {error}")
        print("abstract: FAIL")
        return 1
    failed = passed.count(False)
    print(f"abstract: {len(passed) - failed} of {len(passed)} rules pass: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
