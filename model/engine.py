from dataclasses import dataclass, field

from slh_dsa import SETS, W, SlhDsa

# COMMANDS
LOAD_KEY = 1
LOAD_PUBLIC = 2
KEYGEN_LAYER = 3
SIGN_FORS = 4
SIGN_LAYER = 5
VERIFY_FORS = 6
VERIFY_LAYER = 7

OPCODE_NAMES = {
    LOAD_KEY: "LOAD_KEY",
    LOAD_PUBLIC: "LOAD_PUBLIC",
    KEYGEN_LAYER: "KEYGEN_LAYER",
    SIGN_FORS: "SIGN_FORS",
    SIGN_LAYER: "SIGN_LAYER",
    VERIFY_FORS: "VERIFY_FORS",
    VERIFY_LAYER: "VERIFY_LAYER",
}

# ERROR CODES
ERR_NONE = 0
ERR_BUSY = 1
ERR_BAD_OPCODE = 2
ERR_BAD_SET = 3
ERR_NO_KEY = 4
ERR_CORE_RESET = 5
ERR_FORMAT = 6

STATUS_VALID = 0x5645524946590001
STATUS_INVALID = 0x5645524946590000

SECRET_COMMANDS = (KEYGEN_LAYER, SIGN_FORS, SIGN_LAYER)
LAYER_MASK = (1 << 8) - 1
LEAF_MASK = (1 << 9) - 1
TREE_MASK = (1 << 64) - 1

# CYCLE COSTS
MASKED_CYCLES = 120
RING_CYCLES = 12
PASS_CYCLES = 25
COMMAND_CYCLES = 50
RATE_BYTES = 136


@dataclass
class Beat:
    data: int
    keep: int
    last: bool


class InputStream:
    def __init__(self):
        self.beats = []
        self.position = 0

    def segment(self, data, fill=0):
        """Append data as one segment; an empty segment is one beat with tkeep zero."""
        if not data:
            self.beats.append(Beat(0, 0, True))
            return
        for start in range(0, len(data), 8):
            chunk = data[start:start + 8]
            padded = chunk + bytes([fill]) * (8 - len(chunk))
            keep = (1 << len(chunk)) - 1
            last = start + 8 >= len(data)
            self.beats.append(Beat(int.from_bytes(padded, "little"), keep, last))

    def take(self):
        if self.position >= len(self.beats):
            raise RuntimeError("input stream ran out")
        beat = self.beats[self.position]
        self.position += 1
        return beat

    def read_beats(self):
        beats = []
        while True:
            beats.append(self.take())
            if beats[-1].last:
                return beats

    def read_segment(self):
        beats = self.read_beats()
        data = bytearray()
        for beat in beats:
            for i in range(8):
                if beat.keep >> i & 1:
                    data.append(beat.data >> (8 * i) & 0xFF)
        return bytes(data), len(beats)

    def remaining(self):
        return len(self.beats) - self.position


class FormatError(Exception):
    pass


@dataclass
class Result:
    opcode: int
    set_code: int
    error: int = ERR_NONE
    output: list = field(default_factory=list)
    in_beats: int = 0
    cycles: int = 0

    def output_bytes(self):
        return b"".join(beat.to_bytes(8, "little") for beat, _ in self.output)


def hash_blocks(length):
    return length // RATE_BYTES + 1


class Engine:
    def __init__(self):
        self.layer = 0
        self.tree = 0
        self.leaf = 0
        self.sk_seed = [b"", b""]
        self.sk_prf = [b"", b""]
        self.pk_seed = b""
        self.pk_root = b""
        self.key_loaded = False
        self.verify_ok = False
        self.node = b""
        self.fors_indices = []
        self.error = ERR_NONE

    # REGISTER ACCESS
    def write_indices(self, layer, tree, leaf):
        self.layer = layer & LAYER_MASK
        self.tree = tree & TREE_MASK
        self.leaf = leaf & LEAF_MASK

    def indices(self):
        return self.layer, self.tree, self.leaf

    # SEED STORE
    @staticmethod
    def fit(value, n):
        return value[:n] + bytes(max(0, n - len(value)))

    def secret(self, shares, n):
        first = self.fit(shares[0], n)
        second = self.fit(shares[1], n)
        return bytes(x ^ y for x, y in zip(first, second))

    # STREAM HELPERS
    def read_fixed(self, stream, length, result):
        data, beats = stream.read_segment()
        result.in_beats += beats
        if len(data) < length:
            raise FormatError()
        return data[:length]

    def read_message(self, stream, result):
        data, beats = stream.read_segment()
        result.in_beats += beats
        return data

    @staticmethod
    def emit(result, data):
        words = [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]
        for i, word in enumerate(words):
            result.output.append((word, i == len(words) - 1))

    # COMMAND ENTRY
    def command(self, opcode, set_code, stream):
        result = Result(opcode, set_code)
        if opcode not in OPCODE_NAMES:
            result.error = ERR_BAD_OPCODE
        elif set_code >= len(SETS):
            result.error = ERR_BAD_SET
        elif opcode in SECRET_COMMANDS and not self.key_loaded:
            result.error = ERR_NO_KEY
        else:
            scheme = SlhDsa(SETS[set_code])
            handler = {
                LOAD_KEY: self.load_key,
                LOAD_PUBLIC: self.load_public,
                KEYGEN_LAYER: self.keygen_layer,
                SIGN_FORS: self.sign_fors,
                SIGN_LAYER: self.sign_layer,
                VERIFY_FORS: self.verify_fors,
                VERIFY_LAYER: self.verify_layer,
            }[opcode]
            try:
                result.cycles = handler(scheme, stream, result)
            except FormatError:
                result.error = ERR_FORMAT
                result.output = []
                result.cycles = result.in_beats + COMMAND_CYCLES
        self.error = result.error
        return result

    # SEED LOADS
    def clear_seeds(self):
        self.sk_seed = [b"", b""]
        self.sk_prf = [b"", b""]
        self.pk_seed = b""
        self.pk_root = b""
        self.key_loaded = False

    # Every beat the load took is stored as a whole word, tdata outside tkeep
    # included, because the seed store has no tkeep input. A short segment
    # leaves its words in place and every later word at zero.
    def read_seeds(self, stream, count, n, result):
        beats = stream.read_beats()
        result.in_beats += len(beats)
        words = b"".join(beat.data.to_bytes(8, "little") for beat in beats)
        values = [words[i * n:(i + 1) * n] for i in range(count)]
        short = sum(bin(beat.keep).count("1") for beat in beats) < count * n
        return values, short

    # LOAD_KEY
    def load_key(self, scheme, stream, result):
        self.clear_seeds()
        values, short = self.read_seeds(stream, 6, scheme.p.n, result)
        self.sk_seed = values[0:2]
        self.sk_prf = values[2:4]
        self.pk_seed = values[4]
        self.pk_root = values[5]
        if short:
            raise FormatError()
        self.key_loaded = True
        return result.in_beats + COMMAND_CYCLES

    # LOAD_PUBLIC
    def load_public(self, scheme, stream, result):
        self.clear_seeds()
        values, short = self.read_seeds(stream, 2, scheme.p.n, result)
        self.pk_seed = values[0]
        self.pk_root = values[1]
        if short:
            raise FormatError()
        return result.in_beats + COMMAND_CYCLES

    # KEYGEN_LAYER
    def keygen_layer(self, scheme, stream, result):
        p = scheme.p
        n = p.n
        adrs = scheme.layer_adrs(self.layer, self.tree)
        root = scheme.xmss_node(self.secret(self.sk_seed, n), 0, p.hp, self.fit(self.pk_seed, n), adrs)
        self.emit(result, root)
        if self.layer == p.d - 1:
            self.pk_root = root
        return self.tree_cycles(p, len(result.output))

    def tree_cycles(self, p, out_beats):
        leaves = 1 << p.hp
        t_blocks = hash_blocks(32 + p.n + p.len * p.n)
        masked = leaves * p.len
        ring = leaves * (p.len * (W - 1) + t_blocks) + leaves - 1
        busy = max(MASKED_CYCLES * masked, RING_CYCLES * ring, out_beats)
        return busy + PASS_CYCLES * (t_blocks + p.hp) + COMMAND_CYCLES

    # SIGN_FORS
    def sign_fors(self, scheme, stream, result):
        p = scheme.p
        n = p.n
        opt_rand = self.read_fixed(stream, n, result)
        first = self.read_message(stream, result)
        second = self.read_message(stream, result)
        sk_seed = self.secret(self.sk_seed, n)
        sk_prf = self.secret(self.sk_prf, n)
        pk_seed = self.fit(self.pk_seed, n)
        pk_root = self.fit(self.pk_root, n)
        r = scheme.prf_msg(sk_prf, opt_rand, first)
        md, tree, leaf = scheme.split_digest(scheme.h_msg(r, pk_seed, pk_root, second))
        sig_fors = scheme.fors_sign(md, sk_seed, pk_seed, scheme.fors_adrs(tree, leaf))
        self.node = scheme.fors_pk_from_sig(sig_fors, md, pk_seed, scheme.fors_adrs(tree, leaf))
        self.fors_indices = scheme.fors_indices(md)
        self.write_indices(0, tree, leaf)
        self.emit(result, r + sig_fors)

        leaves = p.k << p.a
        t_blocks = hash_blocks(32 + n + p.k * n)
        prf_msg = max(MASKED_CYCLES * hash_blocks(2 * n + len(first)), (len(first) + 7) // 8)
        h_msg = max(PASS_CYCLES * hash_blocks(3 * n + len(second)), (len(second) + 7) // 8)
        fors = max(MASKED_CYCLES * leaves, RING_CYCLES * (2 * leaves - p.k))
        return prf_msg + h_msg + fors + PASS_CYCLES * (p.a + t_blocks) + COMMAND_CYCLES

    # SIGN_LAYER
    def sign_layer(self, scheme, stream, result):
        p = scheme.p
        n = p.n
        sk_seed = self.secret(self.sk_seed, n)
        pk_seed = self.fit(self.pk_seed, n)
        node = self.fit(self.node, n)
        sig = scheme.xmss_sign(node, sk_seed, self.leaf, pk_seed, scheme.layer_adrs(self.layer, self.tree))
        self.node = scheme.xmss_pk_from_sig(self.leaf, sig, node, pk_seed, scheme.layer_adrs(self.layer, self.tree))
        self.step_layer(scheme)
        self.emit(result, sig)
        return self.tree_cycles(p, len(result.output))

    def step_layer(self, scheme):
        leaf, tree = scheme.next_indices(self.tree)
        self.write_indices(self.layer + 1, tree, leaf)

    # VERIFY_FORS
    def verify_fors(self, scheme, stream, result):
        p = scheme.p
        n = p.n
        r = self.read_fixed(stream, n, result)
        message = self.read_message(stream, result)
        message_beats = result.in_beats
        sig_fors = self.read_fixed(stream, p.fors_bytes, result)
        pk_seed = self.fit(self.pk_seed, n)
        pk_root = self.fit(self.pk_root, n)
        md, tree, leaf = scheme.split_digest(scheme.h_msg(r, pk_seed, pk_root, message))
        self.node = scheme.fors_pk_from_sig(sig_fors, md, pk_seed, scheme.fors_adrs(tree, leaf))
        self.fors_indices = scheme.fors_indices(md)
        self.write_indices(0, tree, leaf)

        t_blocks = hash_blocks(32 + n + p.k * n)
        h_msg = max(PASS_CYCLES * hash_blocks(3 * n + len(message)), message_beats)
        fors = max(RING_CYCLES * p.k * (1 + p.a), result.in_beats - message_beats)
        return h_msg + fors + PASS_CYCLES * (p.a + t_blocks) + COMMAND_CYCLES

    # VERIFY_LAYER
    def verify_layer(self, scheme, stream, result):
        p = scheme.p
        n = p.n
        sig = self.read_fixed(stream, p.xmss_bytes, result)
        pk_seed = self.fit(self.pk_seed, n)
        node = self.fit(self.node, n)
        final = self.layer == p.d - 1
        self.node = scheme.xmss_pk_from_sig(self.leaf, sig, node, pk_seed, scheme.layer_adrs(self.layer, self.tree))
        self.step_layer(scheme)
        if final:
            self.verify_ok = self.node == self.fit(self.pk_root, n)
            result.output.append((STATUS_VALID if self.verify_ok else STATUS_INVALID, True))

        steps = [W - 1 - digit for digit in scheme.wots_digits(node)]
        t_blocks = hash_blocks(32 + n + p.len * n)
        chains = max(RING_CYCLES * sum(steps), PASS_CYCLES * max(steps), result.in_beats)
        return chains + PASS_CYCLES * (t_blocks + p.hp) + COMMAND_CYCLES

