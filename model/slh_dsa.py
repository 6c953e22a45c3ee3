import hashlib
from dataclasses import dataclass

# ADDRESS TYPES
WOTS_HASH = 0
WOTS_PK = 1
TREE = 2
FORS_TREE = 3
FORS_ROOTS = 4
WOTS_PRF = 5
FORS_PRF = 6

LG_W = 4
W = 16


@dataclass(frozen=True)
class Params:
    name: str
    code: int
    n: int
    h: int
    d: int
    hp: int
    a: int
    k: int
    m: int

    @property
    def len1(self):
        return 8 * self.n // LG_W

    @property
    def len2(self):
        return 3

    @property
    def len(self):
        return self.len1 + self.len2

    @property
    def fors_bytes(self):
        return self.k * (1 + self.a) * self.n

    @property
    def xmss_bytes(self):
        return (self.len + self.hp) * self.n

    @property
    def sig_bytes(self):
        return self.n + self.fors_bytes + self.d * self.xmss_bytes


# PARAMETER SETS
SETS = [
    Params("SLH-DSA-SHAKE-128s", 0, 16, 63, 7, 9, 12, 14, 30),
    Params("SLH-DSA-SHAKE-128f", 1, 16, 66, 22, 3, 6, 33, 34),
    Params("SLH-DSA-SHAKE-192s", 2, 24, 63, 7, 9, 14, 17, 39),
    Params("SLH-DSA-SHAKE-192f", 3, 24, 66, 22, 3, 8, 33, 42),
    Params("SLH-DSA-SHAKE-256s", 4, 32, 64, 8, 8, 14, 22, 47),
    Params("SLH-DSA-SHAKE-256f", 5, 32, 68, 17, 4, 9, 35, 49),
]

BY_NAME = {p.name: p for p in SETS}


def by_short_name(short):
    return BY_NAME["SLH-DSA-SHAKE-" + short]


def to_int(data):
    return int.from_bytes(data, "big")


def to_bytes(value, length):
    return value.to_bytes(length, "big")


# ADRS (4.2)
class Adrs:
    def __init__(self, raw=None):
        self.raw = bytearray(32) if raw is None else bytearray(raw)

    def copy(self):
        return Adrs(self.raw)

    def set_layer(self, layer):
        self.raw[0:4] = to_bytes(layer, 4)

    def set_tree(self, tree):
        self.raw[4:16] = to_bytes(tree, 12)

    def set_type_and_clear(self, kind):
        self.raw[16:20] = to_bytes(kind, 4)
        self.raw[20:32] = bytes(12)

    def set_keypair(self, index):
        self.raw[20:24] = to_bytes(index, 4)

    def keypair(self):
        return to_int(self.raw[20:24])

    def set_chain(self, index):
        self.raw[24:28] = to_bytes(index, 4)

    def set_tree_height(self, height):
        self.raw[24:28] = to_bytes(height, 4)

    def set_hash(self, index):
        self.raw[28:32] = to_bytes(index, 4)

    def set_tree_index(self, index):
        self.raw[28:32] = to_bytes(index, 4)

    def tree_index(self):
        return to_int(self.raw[28:32])

    def bytes(self):
        return bytes(self.raw)


# SHAKE HASHES (11.1)
def shake(data, length):
    return hashlib.shake_256(data).digest(length)


def base_2b(data, b, out_len):
    bits = 0
    total = 0
    index = 0
    out = []
    for _ in range(out_len):
        while bits < b:
            total = (total << 8) | data[index]
            index += 1
            bits += 8
        bits -= b
        out.append((total >> bits) & ((1 << b) - 1))
    return out


class SlhDsa:
    def __init__(self, params):
        self.p = params

    # HASH FAMILY
    def prf_msg(self, sk_prf, opt_rand, message):
        return shake(sk_prf + opt_rand + message, self.p.n)

    def h_msg(self, r, pk_seed, pk_root, message):
        return shake(r + pk_seed + pk_root + message, self.p.m)

    def prf(self, pk_seed, sk_seed, adrs):
        return shake(pk_seed + adrs.bytes() + sk_seed, self.p.n)

    def t(self, pk_seed, adrs, message):
        return shake(pk_seed + adrs.bytes() + message, self.p.n)

    h = t
    f = t

    # WOTS+ (5)
    def chain(self, x, start, steps, pk_seed, adrs):
        n = self.p.n
        prefix = pk_seed + adrs.bytes()[:28]
        for j in range(start, start + steps):
            x = shake(prefix + to_bytes(j, 4) + x, n)
        return x

    def wots_digits(self, message):
        digits = base_2b(message, LG_W, self.p.len1)
        checksum = sum(W - 1 - v for v in digits)
        checksum <<= (8 - (self.p.len2 * LG_W) % 8) % 8
        return digits + base_2b(to_bytes(checksum, 2), LG_W, self.p.len2)

    def wots_pkgen(self, sk_seed, pk_seed, adrs):
        sk_adrs = adrs.copy()
        sk_adrs.set_type_and_clear(WOTS_PRF)
        sk_adrs.set_keypair(adrs.keypair())
        ends = []
        for i in range(self.p.len):
            sk_adrs.set_chain(i)
            sk = self.prf(pk_seed, sk_seed, sk_adrs)
            adrs.set_chain(i)
            ends.append(self.chain(sk, 0, W - 1, pk_seed, adrs))
        pk_adrs = adrs.copy()
        pk_adrs.set_type_and_clear(WOTS_PK)
        pk_adrs.set_keypair(adrs.keypair())
        return self.t(pk_seed, pk_adrs, b"".join(ends))

    def wots_sign(self, message, sk_seed, pk_seed, adrs):
        digits = self.wots_digits(message)
        sk_adrs = adrs.copy()
        sk_adrs.set_type_and_clear(WOTS_PRF)
        sk_adrs.set_keypair(adrs.keypair())
        sig = []
        for i, digit in enumerate(digits):
            sk_adrs.set_chain(i)
            sk = self.prf(pk_seed, sk_seed, sk_adrs)
            adrs.set_chain(i)
            sig.append(self.chain(sk, 0, digit, pk_seed, adrs))
        return b"".join(sig)

    def wots_pk_from_sig(self, sig, message, pk_seed, adrs):
        n = self.p.n
        digits = self.wots_digits(message)
        ends = []
        for i, digit in enumerate(digits):
            adrs.set_chain(i)
            ends.append(self.chain(sig[i * n:(i + 1) * n], digit, W - 1 - digit, pk_seed, adrs))
        pk_adrs = adrs.copy()
        pk_adrs.set_type_and_clear(WOTS_PK)
        pk_adrs.set_keypair(adrs.keypair())
        return self.t(pk_seed, pk_adrs, b"".join(ends))

    # XMSS (6)
    def xmss_node(self, sk_seed, index, height, pk_seed, adrs):
        if height == 0:
            adrs.set_type_and_clear(WOTS_HASH)
            adrs.set_keypair(index)
            return self.wots_pkgen(sk_seed, pk_seed, adrs)
        left = self.xmss_node(sk_seed, 2 * index, height - 1, pk_seed, adrs)
        right = self.xmss_node(sk_seed, 2 * index + 1, height - 1, pk_seed, adrs)
        adrs.set_type_and_clear(TREE)
        adrs.set_tree_height(height)
        adrs.set_tree_index(index)
        return self.h(pk_seed, adrs, left + right)

    def xmss_sign(self, message, sk_seed, index, pk_seed, adrs):
        auth = []
        for j in range(self.p.hp):
            sibling = (index >> j) ^ 1
            auth.append(self.xmss_node(sk_seed, sibling, j, pk_seed, adrs))
        adrs.set_type_and_clear(WOTS_HASH)
        adrs.set_keypair(index)
        return self.wots_sign(message, sk_seed, pk_seed, adrs) + b"".join(auth)

    def xmss_pk_from_sig(self, index, sig, message, pk_seed, adrs):
        n = self.p.n
        adrs.set_type_and_clear(WOTS_HASH)
        adrs.set_keypair(index)
        wots_sig = sig[:self.p.len * n]
        auth = sig[self.p.len * n:]
        node = self.wots_pk_from_sig(wots_sig, message, pk_seed, adrs)
        adrs.set_type_and_clear(TREE)
        adrs.set_tree_index(index)
        for k in range(self.p.hp):
            adrs.set_tree_height(k + 1)
            sibling = auth[k * n:(k + 1) * n]
            if (index >> k) & 1 == 0:
                adrs.set_tree_index(adrs.tree_index() // 2)
                node = self.h(pk_seed, adrs, node + sibling)
            else:
                adrs.set_tree_index((adrs.tree_index() - 1) // 2)
                node = self.h(pk_seed, adrs, sibling + node)
        return node

    # HYPERTREE (7)
    def layer_adrs(self, layer, tree):
        adrs = Adrs()
        adrs.set_layer(layer)
        adrs.set_tree(tree)
        return adrs

    def next_indices(self, tree):
        return tree & ((1 << self.p.hp) - 1), tree >> self.p.hp

    def ht_sign(self, message, sk_seed, pk_seed, tree, leaf):
        sig = []
        root = message
        for layer in range(self.p.d):
            if layer > 0:
                leaf, tree = self.next_indices(tree)
            part = self.xmss_sign(root, sk_seed, leaf, pk_seed, self.layer_adrs(layer, tree))
            sig.append(part)
            if layer < self.p.d - 1:
                root = self.xmss_pk_from_sig(leaf, part, root, pk_seed, self.layer_adrs(layer, tree))
        return b"".join(sig)

    def ht_verify(self, message, sig, pk_seed, tree, leaf, pk_root):
        size = self.p.xmss_bytes
        node = message
        for layer in range(self.p.d):
            if layer > 0:
                leaf, tree = self.next_indices(tree)
            part = sig[layer * size:(layer + 1) * size]
            node = self.xmss_pk_from_sig(leaf, part, node, pk_seed, self.layer_adrs(layer, tree))
        return node == pk_root

    # FORS (8)
    def fors_skgen(self, sk_seed, pk_seed, adrs, index):
        sk_adrs = adrs.copy()
        sk_adrs.set_type_and_clear(FORS_PRF)
        sk_adrs.set_keypair(adrs.keypair())
        sk_adrs.set_tree_index(index)
        return self.prf(pk_seed, sk_seed, sk_adrs)

    def fors_node(self, sk_seed, index, height, pk_seed, adrs):
        if height == 0:
            sk = self.fors_skgen(sk_seed, pk_seed, adrs, index)
            adrs.set_tree_height(0)
            adrs.set_tree_index(index)
            return self.f(pk_seed, adrs, sk)
        left = self.fors_node(sk_seed, 2 * index, height - 1, pk_seed, adrs)
        right = self.fors_node(sk_seed, 2 * index + 1, height - 1, pk_seed, adrs)
        adrs.set_tree_height(height)
        adrs.set_tree_index(index)
        return self.h(pk_seed, adrs, left + right)

    def fors_indices(self, md):
        return base_2b(md, self.p.a, self.p.k)

    def fors_sign(self, md, sk_seed, pk_seed, adrs):
        a = self.p.a
        sig = []
        for i, index in enumerate(self.fors_indices(md)):
            sig.append(self.fors_skgen(sk_seed, pk_seed, adrs, (i << a) + index))
            for j in range(a):
                sibling = (index >> j) ^ 1
                sig.append(self.fors_node(sk_seed, (i << (a - j)) + sibling, j, pk_seed, adrs))
        return b"".join(sig)

    def fors_pk_from_sig(self, sig, md, pk_seed, adrs):
        n = self.p.n
        a = self.p.a
        roots = []
        for i, index in enumerate(self.fors_indices(md)):
            base = i * (1 + a) * n
            adrs.set_tree_height(0)
            adrs.set_tree_index((i << a) + index)
            node = self.f(pk_seed, adrs, sig[base:base + n])
            for j in range(a):
                sibling = sig[base + (1 + j) * n:base + (2 + j) * n]
                adrs.set_tree_height(j + 1)
                if (index >> j) & 1 == 0:
                    adrs.set_tree_index(adrs.tree_index() // 2)
                    node = self.h(pk_seed, adrs, node + sibling)
                else:
                    adrs.set_tree_index((adrs.tree_index() - 1) // 2)
                    node = self.h(pk_seed, adrs, sibling + node)
            roots.append(node)
        pk_adrs = adrs.copy()
        pk_adrs.set_type_and_clear(FORS_ROOTS)
        pk_adrs.set_keypair(adrs.keypair())
        return self.t(pk_seed, pk_adrs, b"".join(roots))

    # MESSAGE DIGEST SPLIT
    def split_digest(self, digest):
        p = self.p
        md_bytes = (p.k * p.a + 7) // 8
        tree_bits = p.h - p.h // p.d
        tree_bytes = (tree_bits + 7) // 8
        leaf_bits = p.h // p.d
        leaf_bytes = (leaf_bits + 7) // 8
        md = digest[:md_bytes]
        tree = to_int(digest[md_bytes:md_bytes + tree_bytes]) % (1 << tree_bits)
        leaf = to_int(digest[md_bytes + tree_bytes:md_bytes + tree_bytes + leaf_bytes]) % (1 << leaf_bits)
        return md, tree, leaf

    def fors_adrs(self, tree, leaf):
        adrs = Adrs()
        adrs.set_tree(tree)
        adrs.set_type_and_clear(FORS_TREE)
        adrs.set_keypair(leaf)
        return adrs

    # KEYGEN, SIGN, VERIFY (9)
    def keygen_internal(self, sk_seed, sk_prf, pk_seed):
        adrs = Adrs()
        adrs.set_layer(self.p.d - 1)
        pk_root = self.xmss_node(sk_seed, 0, self.p.hp, pk_seed, adrs)
        return sk_seed + sk_prf + pk_seed + pk_root, pk_seed + pk_root

    def split_key(self, sk):
        n = self.p.n
        return sk[:n], sk[n:2 * n], sk[2 * n:3 * n], sk[3 * n:4 * n]

    def sign_internal(self, message, sk, opt_rand=None):
        sk_seed, sk_prf, pk_seed, pk_root = self.split_key(sk)
        if opt_rand is None:
            opt_rand = pk_seed
        r = self.prf_msg(sk_prf, opt_rand, message)
        md, tree, leaf = self.split_digest(self.h_msg(r, pk_seed, pk_root, message))
        sig_fors = self.fors_sign(md, sk_seed, pk_seed, self.fors_adrs(tree, leaf))
        pk_fors = self.fors_pk_from_sig(sig_fors, md, pk_seed, self.fors_adrs(tree, leaf))
        sig_ht = self.ht_sign(pk_fors, sk_seed, pk_seed, tree, leaf)
        return r + sig_fors + sig_ht

    def verify_internal(self, message, sig, pk):
        n = self.p.n
        if len(sig) != self.p.sig_bytes:
            return False
        pk_seed, pk_root = pk[:n], pk[n:2 * n]
        r = sig[:n]
        sig_fors = sig[n:n + self.p.fors_bytes]
        sig_ht = sig[n + self.p.fors_bytes:]
        md, tree, leaf = self.split_digest(self.h_msg(r, pk_seed, pk_root, message))
        pk_fors = self.fors_pk_from_sig(sig_fors, md, pk_seed, self.fors_adrs(tree, leaf))
        return self.ht_verify(pk_fors, sig_ht, pk_seed, tree, leaf, pk_root)


def pure_message(message, context=b""):
    return bytes([0, len(context)]) + context + message
