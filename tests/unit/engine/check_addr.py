"""Checks the logged blocks of tb_addr against hashlib's SHAKE256."""
import hashlib
import sys

ROUND_CONSTANTS = [
    0x0000000000000001, 0x0000000000008082, 0x800000000000808A, 0x8000000080008000,
    0x000000000000808B, 0x0000000080000001, 0x8000000080008081, 0x8000000000008009,
    0x000000000000008A, 0x0000000000000088, 0x0000000080008009, 0x000000008000000A,
    0x000000008000808B, 0x800000000000008B, 0x8000000000008089, 0x8000000000008003,
    0x8000000000008002, 0x8000000000000080, 0x000000000000800A, 0x800000008000000A,
    0x8000000080008081, 0x8000000000008080, 0x0000000080000001, 0x8000000080008008,
]
ROTATIONS = [
    [0, 36, 3, 41, 18], [1, 44, 10, 45, 2], [62, 6, 43, 15, 61],
    [28, 55, 25, 21, 56], [27, 20, 39, 8, 14],
]
MASK = (1 << 64) - 1


def rotate(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK if count else value


def keccak_f(lanes):
    for constant in ROUND_CONSTANTS:
        parity = [lanes[x][0] ^ lanes[x][1] ^ lanes[x][2] ^ lanes[x][3] ^ lanes[x][4] for x in range(5)]
        for x in range(5):
            mix = parity[(x - 1) % 5] ^ rotate(parity[(x + 1) % 5], 1)
            for y in range(5):
                lanes[x][y] ^= mix
        moved = [[0] * 5 for _ in range(5)]
        for x in range(5):
            for y in range(5):
                moved[y][(2 * x + 3 * y) % 5] = rotate(lanes[x][y], ROTATIONS[x][y])
        for x in range(5):
            for y in range(5):
                lanes[x][y] = moved[x][y] ^ (~moved[(x + 1) % 5][y] & moved[(x + 2) % 5][y])
        lanes[0][0] ^= constant


def sponge(blocks):
    lanes = [[0] * 5 for _ in range(5)]
    for block in blocks:
        for i in range(17):
            lanes[i % 5][i // 5] ^= (block >> (64 * i)) & MASK
        keccak_f(lanes)
    return b"".join(lanes[i % 5][i // 5].to_bytes(8, "little") for i in range(4))


def node_bytes(value, n):
    return value.to_bytes(32, "little")[:n]


def adrs_bytes(layer, tree, kind, keypair, chain, index):
    return (layer.to_bytes(4, "big") + tree.to_bytes(12, "big") + kind.to_bytes(4, "big")
            + keypair.to_bytes(4, "big") + chain.to_bytes(4, "big") + index.to_bytes(4, "big"))


def main(path):
    failures = 0
    checked = 0
    nodes = {}
    words = []
    blocks = []
    job = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "SET":
            n = 8 * (2 + int(fields[1]) // 2)
            values = [int(v, 16) for v in fields[2:8]]
            pk_seed, pk_root = node_bytes(values[0], n), node_bytes(values[1], n)
            sk_seed = node_bytes(values[2] ^ values[3], n)
            sk_prf = node_bytes(values[4] ^ values[5], n)
        elif fields[0] == "NODE":
            nodes[(int(fields[1]), int(fields[2]))] = node_bytes(int(fields[3], 16), n)
        elif fields[0] == "WORD":
            value, keep = int(fields[1], 16), int(fields[2], 16)
            words.append(value.to_bytes(8, "little")[:bin(keep).count("1")])
        elif fields[0] == "JOB":
            job = fields[1:]
        elif fields[0] == "BLOCK":
            blocks.append((int(fields[1], 16), int(fields[2])))
        elif fields[0] == "END":
            kind = int(job[0])
            layer, tree, adrs_kind, keypair, chain, index = (int(v, 16) for v in job[1:7])
            left, addr0, addr1, count = int(job[7]), int(job[8], 16), int(job[9], 16), int(job[10])
            adrs = adrs_bytes(layer, tree, adrs_kind, keypair, chain, index)
            base = [addr0, addr1]
            first = nodes.get((left, base[left]), b"")
            second = nodes.get((1 - left, base[1 - left]), b"")
            message = b"".join(words)
            if kind == 0:
                data = pk_seed + adrs + first
            elif kind == 1:
                data = pk_seed + adrs + first + second
            elif kind == 2:
                chain_nodes = b""
                for i in range(count):
                    buffer = left ^ (i % 2)
                    chain_nodes += nodes[(buffer, base[buffer] + i // 2)]
                data = pk_seed + adrs + chain_nodes
            elif kind == 3:
                data = pk_seed + adrs + sk_seed
            elif kind == 4:
                data = first + pk_seed + pk_root + message
            else:
                data = sk_prf + first + message
            expected_blocks = len(data) // 136 + 1
            ends = [last for _, last in blocks]
            if len(blocks) != expected_blocks or ends != [0] * (expected_blocks - 1) + [1]:
                print(f"FAIL kind {kind} n {n} length {len(data)}: {len(blocks)} blocks, last flags {ends}")
                failures += 1
            elif sponge([b for b, _ in blocks]) != hashlib.shake_256(data).digest(32):
                print(f"FAIL kind {kind} n {n} length {len(data)}: digest differs")
                failures += 1
            checked += 1
            nodes, words, blocks, job = {}, [], [], None
    print(f"{checked} jobs checked, {failures} failures")
    return 1 if failures or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
