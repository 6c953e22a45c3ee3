import argparse
import copy
import filecmp
import os
import random
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine as eng
from slh_dsa import SETS, SlhDsa, by_short_name, pure_message

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
WORKERS = 4

# BENCH COSTS
REGISTER_CYCLES = 8
COMMAND_OVERHEAD = 40

FLAG_WRITE = 1
FLAG_CHECK_VERIFY = 2
FLAG_VERIFY_OK = 4
FLAG_CHECK_WORD = 8


def xor(first, second):
    return bytes(x ^ y for x, y in zip(first, second))


def index_fields(layer, tree, leaf):
    return layer << 112 | leaf << 96 | tree


class Key:
    def __init__(self, p, seed, zero_root=False):
        rng = random.Random(seed)
        n = p.n
        self.p = p
        self.sk_seed, self.sk_prf, self.pk_seed = (rng.randbytes(n) for _ in range(3))
        self.masks = [rng.randbytes(n), rng.randbytes(n)]
        self.sk, self.pk = SlhDsa(p).keygen_internal(self.sk_seed, self.sk_prf, self.pk_seed)
        self.pk_root = bytes(n) if zero_root else self.pk[n:]

    def load_segment(self):
        return (self.masks[0] + xor(self.sk_seed, self.masks[0]) + self.masks[1]
                + xor(self.sk_prf, self.masks[1]) + self.pk_seed + self.pk_root)


class Case:
    def __init__(self, name):
        self.name = name
        self.engine = eng.Engine()
        self.stream = eng.InputStream()
        self.words = []
        self.output = []
        self.cycles = 0

    def segment(self, data, fill=0):
        self.stream.segment(data, fill)

    def command(self, opcode, set_code, write=None, check_verify=False, check_indices=False):
        flags = 0
        fields = 0
        if write is not None:
            flags |= FLAG_WRITE
            fields = index_fields(*write)
            self.engine.write_indices(*write)
            self.cycles += 4 * REGISTER_CYCLES
        result = self.engine.command(opcode, set_code, self.stream)
        if check_verify:
            flags |= FLAG_CHECK_VERIFY | (FLAG_VERIFY_OK if self.engine.verify_ok else 0)
        if check_indices:
            flags |= FLAG_CHECK_WORD
        beats = len(result.output)
        self.words.append(opcode << 124 | set_code << 120 | result.error << 92 | flags << 88 | beats << 64 | fields)
        if check_indices:
            self.words.append(index_fields(*self.engine.indices()))
        self.output += result.output
        self.cycles += result.cycles + COMMAND_OVERHEAD
        return result

    def write(self, folder):
        if self.stream.remaining():
            raise RuntimeError(f"{self.name}: {self.stream.remaining()} input beats left over")
        beats = self.stream.beats
        files = {
            "cmd": [f"{word:032x}" for word in self.words],
            "in": [f"{beat.last:01x}{beat.keep:02x}{beat.data:016x}" for beat in beats],
            "out": [f"{last:01x}{data:016x}" for data, last in self.output],
        }
        for kind, lines in files.items():
            with open(os.path.join(folder, f"{self.name}.{kind}.hex"), "w") as handle:
                handle.write(f"{len(lines):x}\n")
                handle.writelines(line + "\n" for line in lines)
        return len(self.words), len(beats), len(self.output)


# MODEL SIGNATURE PARTS
class Signature:
    def __init__(self, key, message, layers=None):
        p = key.p
        scheme = SlhDsa(p)
        n = p.n
        self.message = message
        if layers is None:
            layers = p.d
        sk_seed, sk_prf, pk_seed, pk_root = scheme.split_key(key.sk)
        self.r = scheme.prf_msg(sk_prf, pk_seed, message)
        md, tree, leaf = scheme.split_digest(scheme.h_msg(self.r, pk_seed, pk_root, message))
        self.fors = scheme.fors_sign(md, sk_seed, pk_seed, scheme.fors_adrs(tree, leaf))
        node = scheme.fors_pk_from_sig(self.fors, md, pk_seed, scheme.fors_adrs(tree, leaf))
        self.roots = [node]
        self.layers = []
        self.leaves = []
        for layer in range(layers):
            if layer > 0:
                leaf, tree = scheme.next_indices(tree)
            self.leaves.append(leaf)
            adrs = scheme.layer_adrs(layer, tree)
            part = scheme.xmss_sign(node, sk_seed, leaf, pk_seed, adrs)
            node = scheme.xmss_pk_from_sig(leaf, part, node, pk_seed, scheme.layer_adrs(layer, tree))
            self.layers.append(part)
            self.roots.append(node)

    def layer_digits(self, scheme, layer):
        return scheme.wots_digits(self.roots[layer])


def verify_fors(case, key, sig, fill=0, sig_fors=None, check_indices=True):
    case.segment(sig.r)
    case.segment(sig.message, fill)
    case.segment(sig.fors if sig_fors is None else sig_fors)
    return case.command(eng.VERIFY_FORS, key.p.code, check_indices=check_indices)


def final_layer(case, key, part):
    """A layer signature at LAYER d-1 on the node to check, against a PK.root that the model expects."""
    p = key.p
    layer, tree, leaf = case.engine.indices()
    trial = copy.deepcopy(case.engine)
    trial.write_indices(p.d - 1, tree, leaf)
    scratch = eng.InputStream()
    scratch.segment(part)
    trial.command(eng.VERIFY_LAYER, p.code, scratch)

    case.segment(key.pk_seed + trial.node)
    case.command(eng.LOAD_PUBLIC, p.code)
    case.segment(part)
    result = case.command(eng.VERIFY_LAYER, p.code, write=(p.d - 1, tree, leaf), check_verify=True,
                          check_indices=True)
    assert result.output == [(eng.STATUS_VALID, True)]


def verify_stage(case, key, sig, fill=0):
    """VERIFY_FORS and layer 0, then layer 1's signature at LAYER d-1 against a PK.root the model expects."""
    p = key.p
    case.segment(key.pk)
    case.command(eng.LOAD_PUBLIC, p.code)
    verify_fors(case, key, sig, fill)
    case.segment(sig.layers[0])
    case.command(eng.VERIFY_LAYER, p.code, check_indices=True)
    final_layer(case, key, sig.layers[1])


# CASES
def keygen_128f():
    p = by_short_name("128f")
    case = Case("keygen_128f")
    # The top bit of byte 14 of this key's root is set, and PK.root is checked through the VERIFY_FORS below.
    key = Key(p, 1005, zero_root=True)
    assert key.pk[p.n + 14] & 0x80
    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    result = case.command(eng.KEYGEN_LAYER, p.code, write=(p.d - 1, 0, 0), check_indices=True)
    assert result.output_bytes() == key.pk[p.n:]

    sig = Signature(key, pure_message(b"keygen"), layers=0)
    verify_fors(case, key, sig)
    return case


def keygen_256f():
    p = by_short_name("256f")
    case = Case("keygen_256f")
    key = Key(p, 1006, zero_root=True)
    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    result = case.command(eng.KEYGEN_LAYER, p.code, write=(p.d - 1, 0, 0), check_indices=True)
    assert result.output_bytes() == key.pk[p.n:]

    sig = Signature(key, pure_message(b"keygen 256f"), layers=0)
    verify_fors(case, key, sig)
    return case


# Each remaining set once, for the check of the tree engines in tests/unit/tree. No bench run takes
# them, because the 's' sets build trees of up to 512 leaves over millions of cycles.
def keygen_at(short):
    p = by_short_name(short)
    case = Case(f"keygen_{short}")
    key = Key(p, 1010 + p.code, zero_root=True)
    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    result = case.command(eng.KEYGEN_LAYER, p.code, write=(p.d - 1, 0, 0), check_indices=True)
    assert result.output_bytes() == key.pk[p.n:]
    return case


def keygen_128s():
    return keygen_at("128s")


def keygen_192f():
    return keygen_at("192f")


def keygen_192s():
    return keygen_at("192s")


def keygen_256s():
    return keygen_at("256s")


def sign_128f():
    p = by_short_name("128f")
    scheme = SlhDsa(p)
    case = Case("sign_128f")
    key = Key(p, 1002)
    # Both layers need a zero digit. Layer 0 signs leaf 0 or 1, whose sibling
    # enters the first node of the tree, and layer 1 signs leaf 2 or 3, for
    # which that first node is the auth node of height 1.
    for count in range(1000):
        sig = Signature(key, pure_message(b"sign %d" % count), layers=2)
        if (0 in sig.layer_digits(scheme, 0) and 0 in sig.layer_digits(scheme, 1) and sig.leaves[0] in (0, 1)
                and sig.leaves[1] in (2, 3)):
            break
    assert 0 in sig.layer_digits(scheme, 0) and sig.leaves == [0, 2]

    # The bench aims the secret of leaf 0 of odd trees from 3 on at a root
    # write in node buffer 0. An odd tree that signs leaf 0 keeps it in buffer 1.
    for count in range(1000):
        held = pure_message(b"held output %d" % count)
        r = scheme.prf_msg(key.sk_prf, key.pk_seed, held)
        md, _, _ = scheme.split_digest(scheme.h_msg(r, key.pk_seed, key.pk_root, held))
        if all(index != 0 for index in scheme.fors_indices(md)[3::2]):
            break

    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    case.segment(key.pk_seed)
    case.segment(sig.message)
    case.segment(sig.message)
    case.command(eng.SIGN_FORS, p.code, check_indices=True)
    case.command(eng.SIGN_LAYER, p.code, check_indices=True)

    expected = sig.r + sig.fors + sig.layers[0]
    produced = b"".join(data.to_bytes(8, "little") for data, _ in case.output)
    assert produced == expected
    assert produced == scheme.sign_internal(sig.message, key.sk)[:len(expected)]

    case.segment(key.pk_seed)
    case.segment(held)
    case.segment(held)
    case.command(eng.SIGN_FORS, p.code, check_indices=True)
    assert all(case.engine.fors_indices[tree] != 0 for tree in range(3, p.k, 2))
    return case


SIGN_256S_INDICES = (3, 0x2C5, 11)
SIGN_128S_INDICES = (2, 0x3A7, 300)


def sign_256s():
    p = by_short_name("256s")
    case = Case("sign_256s")
    key = Key(p, 1007)
    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    result = case.command(eng.SIGN_LAYER, p.code, write=SIGN_256S_INDICES, check_indices=True)
    assert len(result.output) == (p.len + p.hp) * p.n // 8
    return case


# A SIGN_LAYER at 128s on the zero node, for the tree engine check at two
# round units, where a chain step granted beside a T compression once lost
# its result. No bench run takes it.
def sign_128s():
    p = by_short_name("128s")
    case = Case("sign_128s")
    key = Key(p, 1008)
    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    result = case.command(eng.SIGN_LAYER, p.code, write=SIGN_128S_INDICES, check_indices=True)
    assert len(result.output) == (p.len + p.hp) * p.n // 8
    return case


# 128f runs whole stages in several other runs, so it is left out here. 128s
# comes last, so that the node it leaves has the width of 128f, whose
# VERIFY_LAYER then runs on it.
STAGE_SETS = ["192s", "192f", "256s", "256f", "128s"]


def verify_stages():
    case = Case("verify_stages")
    for short in STAGE_SETS:
        p = by_short_name(short)
        key = Key(p, 2000 + p.code)
        sig = Signature(key, pure_message(b"stage %s" % p.name.encode()), layers=1)
        case.segment(key.pk)
        case.command(eng.LOAD_PUBLIC, p.code)
        verify_fors(case, key, sig)
        final_layer(case, key, sig.layers[0])
    assert case.engine.verify_ok

    # The VERIFY_LAYER of verify_reset_128f, valid only on a zero node, on the node that 128s left
    key, part = reset_node_signature()
    case.segment(key.pk)
    case.command(eng.LOAD_PUBLIC, key.p.code)
    case.segment(part)
    result = case.command(eng.VERIFY_LAYER, key.p.code, write=RESET_NODE_INDICES, check_verify=True,
                          check_indices=True)
    assert result.output == [(eng.STATUS_INVALID, True)] and not case.engine.verify_ok
    return case


LONG_MESSAGE_BYTES = 5005


def verify_long_128f():
    p = by_short_name("128f")
    case = Case("verify_long_128f")
    key = Key(p, 4000)
    body = random.Random(4001).randbytes(LONG_MESSAGE_BYTES - 2)
    sig = Signature(key, pure_message(body), layers=2)
    verify_stage(case, key, sig, fill=0xA5)
    return case


def verify_empty_128f():
    p = by_short_name("128f")
    case = Case("verify_empty_128f")
    key = Key(p, 5000)
    sig = Signature(key, b"", layers=2)
    verify_stage(case, key, sig)
    return case


def errors():
    p = by_short_name("128f")
    case = Case("errors")
    key = Key(p, 6000)
    sig = Signature(key, pure_message(b"errors"), layers=2)

    for opcode, set_code in [(0, 1), (8, 1), (15, 0)]:
        result = case.command(opcode, set_code, check_indices=True)
        assert result.error == eng.ERR_BAD_OPCODE
    for opcode, set_code in [(eng.LOAD_PUBLIC, 6), (eng.VERIFY_FORS, 7)]:
        result = case.command(opcode, set_code)
        assert result.error == eng.ERR_BAD_SET

    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    case.segment(key.pk)
    case.command(eng.LOAD_PUBLIC, p.code)
    for opcode in [eng.KEYGEN_LAYER, eng.SIGN_FORS, eng.SIGN_LAYER]:
        result = case.command(opcode, p.code)
        assert result.error == eng.ERR_NO_KEY

    case.segment(key.pk[:-8])
    result = case.command(eng.LOAD_PUBLIC, p.code)
    assert result.error == eng.ERR_FORMAT
    case.segment(key.pk + random.Random(6001).randbytes(16))
    case.command(eng.LOAD_PUBLIC, p.code)
    result = verify_fors(case, key, sig, sig_fors=sig.fors[:-8], check_indices=False)
    assert result.error == eng.ERR_FORMAT

    # The long segment is checked through the indices of this VERIFY_FORS, because the stage reloads the key.
    verify_fors(case, key, sig)
    # A short R right after a command that ended without error
    case.segment(sig.r[:-8])
    result = case.command(eng.VERIFY_FORS, p.code)
    assert result.error == eng.ERR_FORMAT
    case.segment(sig.layers[0][:-8])
    result = case.command(eng.VERIFY_LAYER, p.code)
    assert result.error == eng.ERR_FORMAT

    # A short LOAD_KEY that ends one word into PK.seed. The indices of the
    # VERIFY_FORS after it hash PK.seed and PK.root, so a secret word left
    # in either shows there.
    case.segment(key.load_segment()[:4 * p.n + 8])
    result = case.command(eng.LOAD_KEY, p.code)
    assert result.error == eng.ERR_FORMAT
    assert case.engine.pk_seed == key.pk_seed[:8] and case.engine.pk_root == b""
    verify_fors(case, key, sig)

    verify_stage(case, key, sig)

    # Loads with the full beat count whose last beat keeps only its low four
    # bytes. They come last so that a load taken without FORMAT cannot shift
    # the beats or outputs of the commands before them.
    first_beat = len(case.stream.beats)
    case.segment(key.load_segment()[:-4])
    partial = case.stream.beats[first_beat:]
    assert len(partial) == 6 * p.n // 8 and partial[-1].keep == 0x0F
    result = case.command(eng.LOAD_KEY, p.code)
    assert result.error == eng.ERR_FORMAT and not case.engine.key_loaded
    assert case.engine.pk_root == key.pk_root[:-4] + bytes(4)
    verify_fors(case, key, sig)
    result = case.command(eng.KEYGEN_LAYER, p.code)
    assert result.error == eng.ERR_NO_KEY

    first_beat = len(case.stream.beats)
    case.segment(key.pk[:-4])
    partial = case.stream.beats[first_beat:]
    assert len(partial) == 2 * p.n // 8 and partial[-1].keep == 0x0F
    result = case.command(eng.LOAD_PUBLIC, p.code)
    assert result.error == eng.ERR_FORMAT
    return case


# Short segments that end on a node boundary, each followed at once by a
# segment of the next command. The engine must end the command with FORMAT
# at the short segment's tlast and leave the next segment to the command
# after it, whose indices and status beat show which beats it read. The last
# short segment has nothing after it.
SHORT_NODES_INDICES = (2, 5, 1)
SHORT_LAYER_NODES = 5
SHORT_FORS_NODES = 7


def short_nodes_128f():
    p = by_short_name("128f")
    n = p.n
    case = Case("short_nodes_128f")
    key = Key(p, 7000)
    sig = Signature(key, pure_message(b"short nodes"), layers=2)
    assert SHORT_LAYER_NODES < p.len + p.hp and SHORT_FORS_NODES < p.k * (1 + p.a)

    case.segment(key.pk)
    case.command(eng.LOAD_PUBLIC, p.code)
    case.segment(sig.layers[0][:SHORT_LAYER_NODES * n])
    result = case.command(eng.VERIFY_LAYER, p.code, write=SHORT_NODES_INDICES)
    assert result.error == eng.ERR_FORMAT and case.engine.indices() == SHORT_NODES_INDICES
    verify_fors(case, key, sig)
    case.segment(sig.layers[0])
    case.command(eng.VERIFY_LAYER, p.code, check_indices=True)
    final_layer(case, key, sig.layers[1])

    case.segment(key.pk)
    case.command(eng.LOAD_PUBLIC, p.code)
    result = verify_fors(case, key, sig, sig_fors=sig.fors[:SHORT_FORS_NODES * n], check_indices=False)
    assert result.error == eng.ERR_FORMAT
    verify_fors(case, key, sig)
    case.segment(sig.layers[0])
    case.command(eng.VERIFY_LAYER, p.code, check_indices=True)
    final_layer(case, key, sig.layers[1])

    case.segment(sig.layers[0][:SHORT_LAYER_NODES * n])
    result = case.command(eng.VERIFY_LAYER, p.code, write=SHORT_NODES_INDICES)
    assert result.error == eng.ERR_FORMAT and case.engine.verify_ok
    return case


# The node to sign and the node to check are lost at a core reset, and the
# bench runs these two cases right after one. Layer d-1 and tree 0 sign under
# PK.root, so the VERIFY_LAYER of the zero node's signature is valid.
RESET_NODE_INDICES = (21, 0, 5)


def reset_node_signature():
    p = by_short_name("128f")
    scheme = SlhDsa(p)
    key = Key(p, 1009)
    layer, tree, leaf = RESET_NODE_INDICES
    assert layer == p.d - 1 and tree == 0
    adrs = scheme.layer_adrs(layer, tree)
    sig = scheme.xmss_sign(bytes(p.n), key.sk_seed, leaf, key.pk_seed, adrs)
    assert scheme.xmss_pk_from_sig(leaf, sig, bytes(p.n), key.pk_seed, adrs) == key.pk_root
    return key, sig


def sign_reset_128f():
    key, sig = reset_node_signature()
    p = key.p
    case = Case("sign_reset_128f")
    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    assert case.engine.node == b""
    result = case.command(eng.SIGN_LAYER, p.code, write=RESET_NODE_INDICES, check_indices=True)
    assert result.output_bytes() == sig
    return case


def verify_reset_128f():
    key, sig = reset_node_signature()
    p = key.p
    case = Case("verify_reset_128f")
    case.segment(key.pk)
    case.command(eng.LOAD_PUBLIC, p.code)
    case.segment(sig)
    result = case.command(eng.VERIFY_LAYER, p.code, write=RESET_NODE_INDICES, check_verify=True,
                          check_indices=True)
    assert result.output == [(eng.STATUS_VALID, True)]
    return case


# A LOAD_KEY at 128f clears every seed word and fills the low two words of
# each value. SIGN_FORS at 256f then takes all four, so words 2 and 3 of
# SK.prf must be zero in R. The bench checks R and the first items and ends
# the command with a core reset.
def key_across_sets():
    p = by_short_name("128f")
    wide = by_short_name("256f")
    case = Case("key_across_sets")
    key = Key(p, 6002)
    case.segment(key.load_segment())
    case.command(eng.LOAD_KEY, p.code)
    opt_rand = random.Random(6003).randbytes(wide.n)
    message = pure_message(b"key across sets")
    case.segment(opt_rand)
    case.segment(message)
    case.segment(message)
    result = case.command(eng.SIGN_FORS, wide.code, check_indices=True)
    sk_prf = key.sk_prf + bytes(wide.n - p.n)
    assert result.output_bytes()[:wide.n] == SlhDsa(wide).prf_msg(sk_prf, opt_rand, message)
    return case


CASES = [keygen_128f, keygen_256f, sign_128f, sign_256s, verify_stages, verify_long_128f,
         verify_empty_128f, errors, sign_reset_128f, verify_reset_128f, key_across_sets, keygen_128s,
         keygen_192f, keygen_192s, keygen_256s, short_nodes_128f, sign_128s]


def build_case(job):
    build, folder = job
    case = build()
    return (case.name, *case.write(folder), case.cycles)


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        written = list(pool.map(build_case, [(build, folder) for build in CASES]))
    print(f"{'case':20} {'words':>6} {'in':>6} {'out':>6} {'cycles':>9}")
    for name, words, beats_in, beats_out, cycles in written:
        print(f"{name:20} {words:6} {beats_in:6} {beats_out:6} {cycles:9}")
    print(f"{'total':20} {'':6} {'':6} {'':6} {sum(row[-1] for row in written):9}")
    with open(os.path.join(folder, "index.txt"), "w") as handle:
        handle.writelines(f"{row[0]} {row[-1]}\n" for row in written)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASE_DIR)
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    args = parser.parse_args()
    if not args.check:
        generate(args.out)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        names = sorted(name for name in os.listdir(scratch))
        _, mismatch, missing = filecmp.cmpfiles(CASE_DIR, scratch, names, shallow=False)
    for name in mismatch + missing:
        print(f"differs from the generator: tests/cases/{name}")
    return 1 if mismatch or missing else 0


if __name__ == "__main__":
    sys.exit(main())
