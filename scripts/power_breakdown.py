#!/usr/bin/env python3

import argparse
import collections
import re
import sys
import tomllib

CLASSES = ["flops", "clock tree", "clock gates", "logic", "buffers", "hold buffers", "SRAMs", "other"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the master of every component and, for each instance, the instances that its outputs drive."""
    masters = {}
    sinks = collections.defaultdict(list)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                fields = text.split()
                if len(fields) < 3 or fields[0] != "-":
                    fail(f"unparsed component in {path}: {text[:80]}")
                masters[unescape(fields[1])] = fields[2]
            else:
                head = text.split("+", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst != "PIN"]
                loads = [unescape(inst) for inst, pin in pins if pin not in OUTPUT_PINS and inst != "PIN"]
                for driver in drivers:
                    sinks[unescape(driver)].extend(loads)
    if not masters:
        fail(f"no components in {path}")
    return masters, sinks


def classify(name, master):
    if master.startswith("fakeram"):
        return "SRAMs"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flops"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("clkbuf", "clkload")) or name.endswith(("_clock", "_tree")):
        return "clock tree"
    if re.match(r"(TAPCELL|FILLER|DECAP|TIE)", master):
        return "other"
    if master.startswith("BUF"):
        return "buffers"
    return "logic"


def unit_of(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else None


def owner(name, sinks, cache):
    """The unit of a cell outside the hierarchy is that of the first unit cell that it drives."""
    if name in cache:
        return cache[name]
    seen = {name}
    queue = collections.deque([name])
    found = "top"
    while queue and len(seen) < 5000:
        current = queue.popleft()
        for load in sinks.get(current, []):
            unit = unit_of(load)
            if unit:
                found = unit
                queue.clear()
                break
            if load not in seen:
                seen.add(load)
                queue.append(load)
    cache[name] = found
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--limits", required=True, help="the limits file, whose power.macro_mw is added per macro")
    args = parser.parse_args()

    masters, sinks = read_def(args.def_file)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    fixed = sum(macro_mw.get(master, 0.0) for master in masters.values())
    table = collections.defaultdict(float)
    counts = collections.Counter()
    total = 0.0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"unexpected header in {args.instances}")
        column = header.index("total_w")
        cache = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"line {number} of {args.instances} has {len(fields)} fields")
            name, master = fields[0], fields[1]
            try:
                power = float(fields[column]) * 1000.0
            except ValueError:
                fail(f"line {number} of {args.instances}: no power figure")
            if name not in masters:
                fail(f"{name} is not in {args.def_file}")
            cell_class = classify(name, master)
            unit = unit_of(name) or owner(name, sinks, cache)
            table[(unit, cell_class)] += power
            counts[cell_class] += 1
            total += power
    if total <= 0.0:
        fail("the table holds no power")

    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(table[(unit, c)] for c in CLASSES))
    print("unit," + ",".join(CLASSES) + ",total")
    for unit in units:
        row = [table[(unit, c)] for c in CLASSES]
        print(unit + "," + ",".join(f"{value:.3f}" for value in row) + f",{sum(row):.3f}")
    column_totals = [sum(table[(unit, c)] for unit in units) for c in CLASSES]
    print("all," + ",".join(f"{value:.3f}" for value in column_totals) + f",{total:.3f}")
    print("cells," + ",".join(str(counts[c]) for c in CLASSES) + f",{sum(counts.values())}")
    print(f"instances {total:.3f} mW, fixed macro share {fixed:.3f} mW, total {total + fixed:.3f} mW")


if __name__ == "__main__":
    main()
