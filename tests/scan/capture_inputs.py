#!/usr/bin/env python3
import argparse
import os
import re

import flush_inputs
from flush_inputs import fail, read_chains, write_models

CONTROL_GATE = "u_clocks.u_ctrl_clock.u_icg"
MEMORY_GATES = [
    "u_nb0.u_gate.u_icg",
    "u_nb1.u_gate.u_icg",
    "u_stream_in.u_in0.u_gate.u_icg",
    "u_stream_in.u_in1.u_gate.u_icg",
    "u_stream_out.u_out0.u_gate.u_icg",
    "u_stream_out.u_out1.u_gate.u_icg",
]
BANK, CONTROL, MEMORY = 0, 1, 2
KIND_NAMES = {BANK: "bank", CONTROL: "control", MEMORY: "memory"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
MACROS = ("fakeram",)

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def net_name(text):
    return text.strip().lstrip("\\")


def is_flop(cell):
    return cell.startswith("SDFH")


def is_gate(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


# NETLIST
class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"{path} has no cell instances")

    # Forward through buffers and inverters, stopping at every other cell.
    def fanout(self, net):
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if is_repeater(cell) and pin == "A":
                    stack.append((self.pins[name]["Y"], inversions + is_inverter(cell)))
                else:
                    reached.append((name, pin, inversions))
        return reached

    # Back through buffers and inverters to the first other driver.
    def source(self, net):
        inversions = 0
        while net in self.driver:
            name, pin = self.driver[net]
            if not is_repeater(self.cells[name]):
                return name, pin, inversions
            inversions += is_inverter(self.cells[name])
            net = self.pins[name]["A"]
        return None, net, inversions


# CLOCK GATES
# Each flop counts the gate nearest to it: a trace stops at every gate's CLK.
def trace_clocks(netlist, clock_port):
    gates = sorted(name for name, cell in netlist.cells.items() if is_gate(cell))
    flop_gate = {}
    flop_inverted = []
    gate_parent = {}
    gate_macros = {gate: [] for gate in gates}
    strays = []

    def follow(root, owner):
        for name, pin, inversions in netlist.fanout(root):
            cell = netlist.cells[name]
            if is_flop(cell) and pin == "CLK":
                if name in flop_gate:
                    fail(f"flop {name} is clocked from two roots")
                flop_gate[name] = owner
                if inversions % 2:
                    flop_inverted.append(name)
            elif is_gate(cell) and pin == "CLK":
                gate_parent[name] = owner
            elif cell.startswith(MACROS) and pin == "clk":
                if owner is not None:
                    gate_macros[owner].append(name)
            elif not cell.startswith("DFF"):
                strays.append((name, pin))

    follow(clock_port, None)
    for gate in gates:
        follow(netlist.pins[gate]["GCLK"], gate)
    missing = [gate for gate in gates if gate not in gate_parent]
    if missing:
        fail(f"{len(missing)} clock gates lie on no clock tree, {missing[0]} first")
    if flop_inverted:
        fail(f"{len(flop_inverted)} flops take an inverted clock, {flop_inverted[0]} first")
    if strays:
        name, pin = strays[0]
        fail(f"a clock net reaches pin {pin} of {name} ({netlist.cells[name]})")
    return gates, flop_gate, gate_parent, gate_macros


def classify(gates, gate_macros):
    kinds = {}
    for gate in gates:
        if gate == CONTROL_GATE:
            kinds[gate] = CONTROL
        elif gate_macros[gate]:
            kinds[gate] = MEMORY
        else:
            kinds[gate] = BANK
    memories = sorted(gate for gate in gates if kinds[gate] == MEMORY)
    if CONTROL_GATE not in kinds:
        fail(f"no control clock gate {CONTROL_GATE}")
    if memories != sorted(MEMORY_GATES):
        fail(f"the gates that clock macros are {', '.join(memories)}")
    return kinds


# CHAIN LINKS
# The bench rebuilds each flop from its place in the chain, so every link
# must still be the stitched one, through buffers alone.
def check_chains(netlist, chains):
    for chain in chains:
        index = chain["index"]
        head_gate = f"u_clocks.g_chain[{index}].u_scan_in_gate"
        tail_gate = f"u_clocks.g_chain[{index}].u_scan_out_gate"
        previous = (head_gate, "Y")
        for position, flop in enumerate(chain["flops"], 1):
            if flop not in netlist.cells:
                fail(f"chain {index} flop {flop} is not in the netlist")
            if not is_flop(netlist.cells[flop]):
                fail(f"chain {index} flop {flop} is a {netlist.cells[flop]}")
            name, pin, inversions = netlist.source(netlist.pins[flop]["SI"])
            if (name, pin) != previous or inversions % 2:
                fail(f"chain {index} position {position}: SI of {flop} comes from {name} {pin}, "
                     f"{inversions} inverters, not from {previous[0]} {previous[1]}")
            previous = (flop, "QN")
        loads = netlist.fanout(netlist.pins[previous[0]]["QN"])
        if not any(name == tail_gate and inversions % 2 == 0 for name, pin, inversions in loads):
            fail(f"chain {index} tail {previous[0]} does not reach {tail_gate}")
        _, port, inversions = netlist.source(netlist.pins[head_gate]["A"])
        if port != f"scan_in[{index}]" or inversions % 2:
            fail(f"{head_gate} takes {port}, not scan_in[{index}]")
        name, pin, inversions = netlist.source(f"scan_out[{index}]")
        if name != tail_gate or inversions % 2:
            fail(f"scan_out[{index}] comes from {name}, not {tail_gate}")


# TEST ENABLE SOURCES
# A gate's SE is on the scan enable network when its net also feeds the SE
# pin of a scan flop, and on scan_mode when it traces back to that port.
def test_enable_sources(netlist, gates):
    sources = {}
    for gate in gates:
        net = netlist.pins[gate]["SE"]
        if any(is_flop(netlist.cells[name]) and pin == "SE" for name, pin in netlist.loads.get(net, [])):
            sources[gate] = "scan enable"
            continue
        name, port, inversions = netlist.source(net)
        sources[gate] = "scan_mode" if name is None and port == "scan_mode" and inversions % 2 == 0 else "other"
    return sources


# BENCH INCLUDE
def write_include(path, chains, gates, kinds, flop_gate, patterns):
    flops = [flop for chain in chains for flop in chain["flops"]]
    gate_index = {gate: index for index, gate in enumerate(gates)}
    lines = [f"localparam int CHAINS = {len(chains)};"]
    lines.append(f"localparam int FLOPS = {len(flops)};")
    lines.append(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};")
    lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};")
    starts = []
    start = 0
    for chain in chains:
        starts.append(str(start))
        start += chain["length"]
    lines.append(f"localparam int CHAIN_START [CHAINS] = '{{{', '.join(starts)}}};")
    lines.append(f"localparam int PATTERNS = {patterns};")
    lines.append(f"localparam int GATES = {len(gates)};")
    lines.append(f"localparam int BANK = {BANK};")
    lines.append(f"localparam int CONTROL = {CONTROL};")
    lines.append(f"localparam int MEMORY = {MEMORY};")
    lines.append(f"localparam int MEMORY_GATES = {sum(1 for gate in gates if kinds[gate] == MEMORY)};")
    lines.append(f"localparam int GATE_KIND [GATES] = '{{{', '.join(str(kinds[gate]) for gate in gates)}}};")
    names = ",\n  ".join(f'"{gate}"' for gate in gates)
    lines.append(f"localparam string GATE_NAME [GATES] = '{{\n  {names}}};")
    owners = [str(gate_index[flop_gate[flop]]) if flop_gate[flop] is not None else "-1" for flop in flops]
    rows = [", ".join(owners[i:i + 32]) for i in range(0, len(owners), 32)]
    lines.append("localparam int FLOP_GATE [FLOPS] = '{\n  " + ",\n  ".join(rows) + "};")

    # Read on demand, so that the run does not update these vectors at every
    # toggle of the shift.
    lines.append("task automatic read_flops(output logic [FLOPS-1:0] state, output logic [FLOPS-1:0] data);")
    for index, flop in enumerate(flops):
        lines.append(f"  state[{index}] = dut.\\{flop} .QN;")
        lines.append(f"  data[{index}] = dut.\\{flop} .D;")
    lines.append("endtask")
    lines.append("task automatic read_gates(output logic [GATES-1:0] enable, output logic [GATES-1:0] test_enable);")
    for index, gate in enumerate(gates):
        lines.append(f"  enable[{index}] = dut.\\{gate} .ENA;")
        lines.append(f"  test_enable[{index}] = dut.\\{gate} .SE;")
    lines.append("endtask")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    flush_inputs.PREFIX = "scan capture inputs"

    if not os.path.exists(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    os.makedirs(arguments.out, exist_ok=True)
    chains = read_chains(arguments.chains)
    netlist = Netlist(arguments.netlist)
    check_chains(netlist, chains)
    gates, flop_gate, gate_parent, gate_macros = trace_clocks(netlist, "clk_core")
    kinds = classify(gates, gate_macros)
    chained = [flop for chain in chains for flop in chain["flops"]]
    untraced = [flop for flop in chained if flop not in flop_gate]
    if untraced:
        fail(f"{len(untraced)} scan flops are reached from no clock root, {untraced[0]} first")
    nested = sorted(gate for gate, parent in gate_parent.items() if parent is not None)
    sources = test_enable_sources(netlist, gates)

    # Gate table
    counts = {gate: 0 for gate in gates}
    ungated = 0
    for flop in chained:
        if flop_gate[flop] is None:
            ungated += 1
        else:
            counts[flop_gate[flop]] += 1
    table = ["gate kind flops test_enable parent"]
    for gate in gates:
        table.append(f"{gate} {KIND_NAMES[kinds[gate]]} {counts[gate]} {sources[gate].replace(' ', '_')} "
                     f"{gate_parent[gate] or 'clk_core'}")
    open(os.path.join(arguments.out, "gates.txt"), "w").write("\n".join(table) + "\n")
    empty = [gate for gate in gates if kinds[gate] != MEMORY and counts[gate] == 0]

    write_include(os.path.join(arguments.out, "capture.svh"), chains, gates, kinds, flop_gate, arguments.patterns)
    models = write_models(arguments.models, arguments.out)
    files = models + arguments.memories + [arguments.netlist, "+incdir+" + arguments.out, arguments.bench]
    open(os.path.join(arguments.out, "files.f"), "w").write("\n".join(files) + "\n")

    by_kind = {kind: sum(1 for gate in gates if kinds[gate] == kind) for kind in KIND_NAMES}
    print(f"scan capture inputs: {len(chains)} chains, {len(chained)} flops, every link as stitched")
    print(f"scan capture inputs: {len(gates)} clock gates ({by_kind[BANK]} bank, {by_kind[CONTROL]} control, "
          f"{by_kind[MEMORY]} memory), {len(chained) - ungated} gated flops, {ungated} ungated, "
          f"{len(nested)} gates behind another gate, {len(empty)} bank or control gates without a scan flop")
    for source in ("scan enable", "scan_mode", "other"):
        named = [gate for gate in gates if sources[gate] == source]
        kinds_seen = ", ".join(f"{sum(1 for g in named if kinds[g] == kind)} {KIND_NAMES[kind]}" for kind in KIND_NAMES)
        print(f"scan capture inputs: test enable on {source}: {len(named)} gates ({kinds_seen})")
    print(f"scan capture inputs: {arguments.patterns} patterns")


if __name__ == "__main__":
    main()
