import random
import sys
from pathlib import Path

import slh_ref

OP_SIGN_FORS = 4
OP_SIGN_LAYER = 5
OP_VERIFY_FORS = 6
OP_VERIFY_LAYER = 7
ERR_FORMAT = 6
DONT_CARE = 2


def words(data):
    padded = data + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]


def node_word(data):
    return int.from_bytes(data, "little")


# STREAM SEGMENTS
def segment(data, message=False, fill=0):
    beats = []
    if message and not data:
        return [(1, 0, 0)]
    for i in range(0, len(data), 8):
        chunk = data[i:i + 8]
        keep = (1 << len(chunk)) - 1
        value = int.from_bytes(chunk + bytes([fill]) * (8 - len(chunk)), "little")
        beats.append((0, keep, value))
    last, keep, value = beats[-1]
    beats[-1] = (1, keep, value)
    return beats


class Case:
    def __init__(self, engine, code):
        self.engine = engine
        self.code = code
        self.beats = []
        self.commands = []

    def command(self, opcode, layer, tree, leaf, error, position, verify_ok, output, node=None, pk_root=None):
        self.commands.append(dict(opcode=opcode, layer=layer, tree=tree, leaf=leaf, error=error,
                                  position=position, verify_ok=verify_ok, output=output, node=node,
                                  pk_root=pk_root))

    def write(self, path):
        e = self.engine
        lines = [self.code]
        for value in (e.pk_seed, e.pk_root, e.sk_seed, e.sk_prf):
            lines += words(value + bytes(32 - len(value)))
        lines.append(len(self.beats))
        for last, keep, value in self.beats:
            lines += [(last << 8) | keep, value]
        lines.append(len(self.commands))
        for c in self.commands:
            layer, tree, leaf = c["position"] if c["position"] else (0, 0, 0)
            node = node_word(c["node"]) if c["node"] is not None else 0
            lines += [c["opcode"], c["layer"], c["tree"], c["leaf"], c["error"],
                      1 if c["position"] else 0, layer, tree, leaf, c["verify_ok"],
                      1 if c["node"] is not None else 0]
            lines += [(node >> (64 * i)) & ((1 << 64) - 1) for i in range(4)]
            root = node_word(c["pk_root"]) if c["pk_root"] is not None else 0
            lines.append(1 if c["pk_root"] is not None else 0)
            lines += [(root >> (64 * i)) & ((1 << 64) - 1) for i in range(4)]
            lines.append(len(c["output"]))
            for last, value in c["output"]:
                lines += [last, value]
        Path(path).write_text("".join(f"{x:x}\n" for x in lines))


def output_beats(data):
    beats = [(0, w) for w in words(data)]
    beats[-1] = (1, beats[-1][1])
    return beats


def fors_signature_bytes(sig):
    return b"".join(secret + b"".join(auth) for secret, auth in sig)


# CASES
def sign_fors_case(code, rng):
    n = slh_ref.SETS[code]["n"]
    e = slh_ref.Engine(code, rng.randbytes(n), rng.randbytes(n), rng.randbytes(n), rng.randbytes(n))
    case = Case(e, code)
    opt_rand = rng.randbytes(n)
    message = rng.randbytes(rng.randrange(1, 300))
    r = e.prf_msg(opt_rand, message)
    md, tree, leaf = e.split(e.h_msg(r, message))
    sig, pk = e.fors_sign(md, tree, leaf)
    case.beats += segment(opt_rand) + segment(message, True) + segment(message, True)
    case.command(OP_SIGN_FORS, 0, 0, 0, 0, (0, tree, leaf), DONT_CARE,
                 output_beats(r + fors_signature_bytes(sig)), pk)
    return case


def verify_fors_case(code, rng, flaw=None):
    n = slh_ref.SETS[code]["n"]
    e = slh_ref.Engine(code, rng.randbytes(n), rng.randbytes(n), rng.randbytes(n), rng.randbytes(n))
    case = Case(e, code)
    r = rng.randbytes(n)
    message = b"" if flaw == "empty" else rng.randbytes(rng.randrange(1, 400))
    md, tree, leaf = e.split(e.h_msg(r, message))
    sig, pk = e.fors_sign(md, tree, leaf) if code in (1, 3) else (None, None)
    if sig is None:
        sig = [(rng.randbytes(n), [rng.randbytes(n) for _ in range(slh_ref.SETS[code]["a"])])
               for _ in range(slh_ref.SETS[code]["k"])]
    pk = e.fors_pk_from_sig(sig, md, tree, leaf)
    sig_bytes = fors_signature_bytes(sig)
    error = 0
    position = (0, tree, leaf)
    node = pk
    if flaw == "short_r":
        case.beats += segment(r[:-8])
        error, position, node = ERR_FORMAT, None, None
    elif flaw == "short_sig":
        case.beats += segment(r) + segment(message, True) + segment(sig_bytes[:-8])
        error, position, node = ERR_FORMAT, None, None
    elif flaw == "long_sig":
        case.beats += segment(r + bytes(8)) + segment(message, True) + segment(sig_bytes + rng.randbytes(24))
    else:
        case.beats += segment(r) + segment(message, True) + segment(sig_bytes)
    case.command(OP_VERIFY_FORS, 0, 0, 0, error, position, DONT_CARE, [], node)
    return case


def next_position(e, layer, tree):
    hp = e.p["hp"]
    return layer + 1, tree >> hp, tree & ((1 << hp) - 1)


def sign_layers_case(code, rng, layers):
    case = sign_fors_case(code, rng)
    e = case.engine
    node = case.commands[0]["node"]
    layer, tree, leaf = case.commands[0]["position"]
    for _ in range(layers):
        sig, auth, root = e.sign_layer(node, layer, tree, leaf)
        position = next_position(e, layer, tree)
        case.command(OP_SIGN_LAYER, layer, tree, leaf, 0, position, DONT_CARE,
                     output_beats(b"".join(sig) + b"".join(auth)), root)
        node = root
        layer, tree, leaf = position
    return case


def verify_layers_case(code, rng, valid, flaw=None):
    case = verify_fors_case(code, rng)
    e = case.engine
    p = e.p
    n = p["n"]
    node = case.commands[0]["node"]
    layer, tree, leaf = case.commands[0]["position"]
    final = p["d"] - 1
    for step in range(2):
        if step == 1:
            layer, tree, leaf = final, rng.randrange(1 << p["hp"]), rng.randrange(1 << p["hp"])
        sig = [rng.randbytes(n) for _ in range(p["len"])]
        auth = [rng.randbytes(n) for _ in range(p["hp"])]
        root = e.verify_layer(sig, auth, node, layer, tree, leaf)
        data = b"".join(sig) + b"".join(auth)
        position = next_position(e, layer, tree)
        pk_root = None
        output = []
        verify_ok = DONT_CARE
        error = 0
        if step == 1:
            pk_root = root if valid else rng.randbytes(n)
            output = [(1, 0x5645524946590001 if valid else 0x5645524946590000)]
            verify_ok = 1 if valid else 0
        if step == 1 and flaw == "short":
            data = data[:-n - 8]
            position, root, output, verify_ok, error = None, None, [], DONT_CARE, ERR_FORMAT
        if step == 1 and flaw == "long":
            data += rng.randbytes(40)
        case.beats += segment(data)
        case.command(OP_VERIFY_LAYER, layer, tree, leaf, error, position, verify_ok, output, root, pk_root)
        node = root
    return case


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(205)
    cases = {}
    cases["sign_fors_128f"] = sign_fors_case(1, rng)
    for code in range(6):
        cases[f"verify_fors_{code}"] = verify_fors_case(code, rng)
    cases["verify_fors_empty"] = verify_fors_case(1, rng, "empty")
    cases["verify_fors_short_r"] = verify_fors_case(1, rng, "short_r")
    cases["verify_fors_short_sig"] = verify_fors_case(5, rng, "short_sig")
    cases["verify_fors_long_sig"] = verify_fors_case(0, rng, "long_sig")
    cases["sign_layers_128f"] = sign_layers_case(1, rng, 2)
    cases["sign_layers_256f"] = sign_layers_case(5, rng, 1) if "--long" in sys.argv else None
    for code in range(6):
        cases[f"verify_layers_{code}"] = verify_layers_case(code, rng, code % 2 == 0)
    cases["verify_layers_short"] = verify_layers_case(3, rng, True, "short")
    cases["verify_layers_long"] = verify_layers_case(4, rng, True, "long")
    cases = {name: case for name, case in cases.items() if case is not None}
    for name, case in cases.items():
        case.write(folder / f"{name}.hex")
    (folder / "cases.txt").write_text("".join(f"{name}\n" for name in cases))


if __name__ == "__main__":
    main()
