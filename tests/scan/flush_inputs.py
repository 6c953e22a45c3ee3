#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SECRETS = ["sk_seed_share0", "sk_seed_share1", "sk_prf_share0", "sk_prf_share1"]
SECRET_BITS = 256
FLOP_DELAY = "0.01"
PREFIX = "scan flush inputs"


def fail(message):
    print(f"{PREFIX}: error: {message}")
    sys.exit(1)


# CHAINS
def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines[1:]:
        if line.startswith("  "):
            if not chains:
                fail(f"{path} lists a flop before any chain")
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path}: cannot read chain line '{line}'")
        chains.append({"index": int(words[0]), "length": int(words[1]), "flops": []})
    if not chains:
        fail(f"{path} lists no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    return chains


# CELL MODELS
# The kit has behavioural models of its RVT cells only. The LVT and SLVT
# cells share their logic, so each copy takes the RVT text under the other
# name. The primitives are guarded, so the second copy defines none again.
# A final netlist has its clock tree, and in a zero-delay run a simulator
# may let a flop behind more buffers see data that a flop nearer the root
# changed at the same edge. Every edge-triggered flop therefore drives its
# output 10 ps late (one step of the kit's timescale), after every clock pin
# has seen the edge. Latches and clock gates keep zero delay.
def delay_flop(match):
    return re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({FLOP_DELAY}) (\2, ", match.group(0), flags=re.M)


def write_models(model_dir, out_dir):
    text = []
    for name in MODEL_FILES:
        path = os.path.join(model_dir, name)
        try:
            text.append(open(path).read())
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    text = "\n".join(text)
    text, flops = re.subn(r"^module (?:DFF|SDF)\w*.*?^endmodule", delay_flop, text, flags=re.M | re.S)
    if text.count(f"buf #({FLOP_DELAY})") != flops:
        fail(f"found {flops} flop models and delayed the output of {text.count(f'buf #({FLOP_DELAY})')}")
    paths = []
    for threshold in ("L", "SL"):
        path = os.path.join(out_dir, f"cells_{threshold}.v")
        open(path, "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
        paths.append(path)
    return paths


# FLOP MAP
# Flop i of the state vector is the i-th flop in chain order, head first.
def write_map(chains, path):
    flops = [flop for chain in chains for flop in chain["flops"]]
    register_bit = {flop.split("$")[0]: index for index, flop in enumerate(flops)}
    lines = [f"localparam int CHAINS = {len(chains)};"]
    lines.append(f"localparam int FLOPS = {len(flops)};")
    lines.append(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};")
    starts = []
    start = 0
    for chain in chains:
        starts.append(str(start))
        start += chain["length"]
    lines.append(f"localparam int CHAIN_START [CHAINS] = '{{{', '.join(starts)}}};")

    secret_rows = []
    # The seed store keeps each value as four 64-bit words, each behind a
    # clock gate of its own, in the order of SECRETS.
    for value, secret in enumerate(SECRETS):
        names = [f"u_seeds.g_value[{value}].g_word[{bit // 64}].value_word_q[{bit % 64}]" for bit in range(SECRET_BITS)]
        indices = [str(register_bit.get(name, -1)) for name in names]
        if all(index == "-1" for index in indices):
            fail(f"no flop of u_seeds.{secret} in any chain")
        secret_rows.append("'{" + ", ".join(indices) + "}")
    lines.append(f"localparam int SECRET_FLOP [{len(SECRETS)}][{SECRET_BITS}] = '{{")
    lines.append(",\n".join("  " + row for row in secret_rows))
    lines.append("};")

    lines.append("logic [FLOPS-1:0] dut_state;")
    lines.append("logic [FLOPS-1:0] twin_state;")
    for index, flop in enumerate(flops):
        lines.append(f"assign dut_state[{index}] = dut.\\{flop} .QN;")
        lines.append(f"assign twin_state[{index}] = twin.\\{flop} .QN;")
    open(path, "w").write("\n".join(lines) + "\n")
    return len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    os.makedirs(arguments.out, exist_ok=True)
    chains = read_chains(arguments.chains)
    flops = write_map(chains, os.path.join(arguments.out, "flops.svh"))
    models = write_models(arguments.models, arguments.out)
    files = models + arguments.memories + [arguments.netlist, "+incdir+" + arguments.out, arguments.bench]
    open(os.path.join(arguments.out, "files.f"), "w").write("\n".join(files) + "\n")
    print(f"scan flush inputs: {len(chains)} chains, {flops} flops, "
          f"lengths {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}")


if __name__ == "__main__":
    main()
