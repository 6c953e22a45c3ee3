import hashlib

# PARAMETER SETS
SETS = {
    0: dict(n=16, h=63, d=7, hp=9, a=12, k=14, len=35, m=30),
    1: dict(n=16, h=66, d=22, hp=3, a=6, k=33, len=35, m=34),
    2: dict(n=24, h=63, d=7, hp=9, a=14, k=17, len=51, m=39),
    3: dict(n=24, h=66, d=22, hp=3, a=8, k=33, len=51, m=42),
    4: dict(n=32, h=64, d=8, hp=8, a=14, k=22, len=67, m=47),
    5: dict(n=32, h=68, d=17, hp=4, a=9, k=35, len=67, m=49),
}

WOTS_HASH = 0
WOTS_PK = 1
TREE = 2
FORS_TREE = 3
FORS_ROOTS = 4
WOTS_PRF = 5
FORS_PRF = 6


def shake(data, length):
    return hashlib.shake_256(data).digest(length)


def adrs(layer=0, tree=0, kind=0, word1=0, word2=0, word3=0):
    return (layer.to_bytes(4, "big") + tree.to_bytes(12, "big") + kind.to_bytes(4, "big")
            + word1.to_bytes(4, "big") + word2.to_bytes(4, "big") + word3.to_bytes(4, "big"))


def base_2b(data, b, count):
    bits = int.from_bytes(data, "big")
    total = 8 * len(data)
    return [(bits >> (total - b * (i + 1))) & ((1 << b) - 1) for i in range(count)]


class Engine:
    def __init__(self, code, sk_seed, sk_prf, pk_seed, pk_root):
        self.p = SETS[code]
        self.n = self.p["n"]
        self.sk_seed = sk_seed
        self.sk_prf = sk_prf
        self.pk_seed = pk_seed
        self.pk_root = pk_root

    # HASH FUNCTIONS
    def thash(self, address, message):
        return shake(self.pk_seed + address + message, self.n)

    def prf(self, address):
        return shake(self.pk_seed + address + self.sk_seed, self.n)

    def prf_msg(self, opt_rand, message):
        return shake(self.sk_prf + opt_rand + message, self.n)

    def h_msg(self, r, message):
        return shake(r + self.pk_seed + self.pk_root + message, self.p["m"])

    # DIGEST SPLIT
    def split(self, digest):
        p = self.p
        md_bytes = (p["k"] * p["a"] + 7) // 8
        tree_bits = p["h"] - p["hp"]
        tree_bytes = (tree_bits + 7) // 8
        leaf_bytes = (p["hp"] + 7) // 8
        md = digest[:md_bytes]
        tree = int.from_bytes(digest[md_bytes:md_bytes + tree_bytes], "big") % (1 << tree_bits)
        leaf_start = md_bytes + tree_bytes
        leaf = int.from_bytes(digest[leaf_start:leaf_start + leaf_bytes], "big") % (1 << p["hp"])
        return md, tree, leaf

    # WOTS+
    def wots_digits(self, node):
        length1 = 2 * self.n
        digits = base_2b(node, 4, length1)
        checksum = sum(15 - x for x in digits) << 4
        return digits + base_2b(checksum.to_bytes(2, "big"), 4, 3)

    def chain(self, value, start, steps, layer, tree, keypair, index):
        for j in range(start, start + steps):
            value = self.thash(adrs(layer, tree, WOTS_HASH, keypair, index, j), value)
        return value

    def wots_pk_from_sig(self, sig, node, layer, tree, keypair):
        ends = b""
        for i, digit in enumerate(self.wots_digits(node)):
            ends += self.chain(sig[i], digit, 15 - digit, layer, tree, keypair, i)
        return self.thash(adrs(layer, tree, WOTS_PK, keypair), ends)

    def wots_sign(self, node, layer, tree, keypair):
        sig = []
        for i, digit in enumerate(self.wots_digits(node)):
            secret = self.prf(adrs(layer, tree, WOTS_PRF, keypair, i))
            sig.append(self.chain(secret, 0, digit, layer, tree, keypair, i))
        return sig

    def wots_pk(self, layer, tree, keypair):
        ends = b""
        for i in range(self.p["len"]):
            secret = self.prf(adrs(layer, tree, WOTS_PRF, keypair, i))
            ends += self.chain(secret, 0, 15, layer, tree, keypair, i)
        return self.thash(adrs(layer, tree, WOTS_PK, keypair), ends)

    # XMSS
    def xmss_levels(self, layer, tree):
        hp = self.p["hp"]
        levels = [[self.wots_pk(layer, tree, i) for i in range(1 << hp)]]
        for z in range(1, hp + 1):
            below = levels[-1]
            levels.append([self.thash(adrs(layer, tree, TREE, 0, z, i), below[2 * i] + below[2 * i + 1])
                           for i in range(len(below) // 2)])
        return levels

    def sign_layer(self, node, layer, tree, leaf):
        levels = self.xmss_levels(layer, tree)
        sig = self.wots_sign(node, layer, tree, leaf)
        auth = [levels[j][(leaf >> j) ^ 1] for j in range(self.p["hp"])]
        return sig, auth, levels[-1][0]

    def verify_layer(self, sig, auth, node, layer, tree, leaf):
        value = self.wots_pk_from_sig(sig, node, layer, tree, leaf)
        for j in range(self.p["hp"]):
            index = leaf >> (j + 1)
            if (leaf >> j) & 1:
                value = self.thash(adrs(layer, tree, TREE, 0, j + 1, index), auth[j] + value)
            else:
                value = self.thash(adrs(layer, tree, TREE, 0, j + 1, index), value + auth[j])
        return value

    # FORS
    def fors_secret(self, tree, keypair, index):
        return self.prf(adrs(0, tree, FORS_PRF, keypair, 0, index))

    def fors_leaf(self, tree, keypair, index):
        return self.thash(adrs(0, tree, FORS_TREE, keypair, 0, index), self.fors_secret(tree, keypair, index))

    def fors_sign(self, md, tree, keypair):
        a = self.p["a"]
        sig = []
        roots = b""
        for i, index in enumerate(base_2b(md, a, self.p["k"])):
            level = [self.fors_leaf(tree, keypair, (i << a) + x) for x in range(1 << a)]
            auth = []
            for z in range(1, a + 1):
                auth.append(level[(index >> (z - 1)) ^ 1])
                base = i << (a - z)
                level = [self.thash(adrs(0, tree, FORS_TREE, keypair, z, base + x), level[2 * x] + level[2 * x + 1])
                         for x in range(len(level) // 2)]
            sig.append((self.fors_secret(tree, keypair, (i << a) + index), auth))
            roots += level[0]
        return sig, self.thash(adrs(0, tree, FORS_ROOTS, keypair), roots)

    def fors_pk_from_sig(self, sig, md, tree, keypair):
        a = self.p["a"]
        roots = b""
        for i, index in enumerate(base_2b(md, a, self.p["k"])):
            secret, auth = sig[i]
            position = (i << a) + index
            value = self.thash(adrs(0, tree, FORS_TREE, keypair, 0, position), secret)
            for j in range(a):
                position >>= 1
                if (index >> j) & 1:
                    value = self.thash(adrs(0, tree, FORS_TREE, keypair, j + 1, position), auth[j] + value)
                else:
                    value = self.thash(adrs(0, tree, FORS_TREE, keypair, j + 1, position), value + auth[j])
            roots += value
        return self.thash(adrs(0, tree, FORS_ROOTS, keypair), roots)
