import hashlib
import random
import sys
from pathlib import Path

RATE = 136


def pad(message):
    data = bytearray(message)
    data.append(0x1F)
    while len(data) % RATE:
        data.append(0)
    data[-1] |= 0x80
    return bytes(data)


def word_hex(data):
    return int.from_bytes(data, "little").to_bytes(len(data), "big").hex()


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    out.mkdir(parents=True, exist_ok=True)

    # HASHES
    # PRF-like inputs are PK.seed, a 32-byte ADRS and SK.seed, with only the
    # secret bytes split at random and share 1 zero elsewhere.
    hashes = []
    n = 16
    hashes.append(("prf", rng.randbytes(n + 32), rng.randbytes(n)))
    hashes.append(("full", rng.randbytes(300), b""))
    for index in range(68):
        n = (16, 24, 32)[index % 3]
        hashes.append(("prf", rng.randbytes(n + 32), rng.randbytes(n)))
    hashes.append(("full", rng.randbytes(200), b""))

    share0_lines, share1_lines, flag_lines, gap_lines, expect_lines = [], [], [], [], []
    for tag, (kind, public, secret) in enumerate(hashes):
        message = public + secret
        padded = pad(message)
        mask = bytearray(len(padded))
        if kind == "prf":
            for i in range(len(public), len(message)):
                mask[i] = rng.randrange(256)
        else:
            mask = bytearray(rng.randbytes(len(padded)))
        share0 = bytes(a ^ b for a, b in zip(padded, mask))
        blocks = len(padded) // RATE
        for b in range(blocks):
            share0_lines.append(word_hex(share0[b * RATE:(b + 1) * RATE]))
            share1_lines.append(word_hex(bytes(mask[b * RATE:(b + 1) * RATE])))
            first = 1 if b == 0 else 0
            last = 2 if b == blocks - 1 else 0
            flag_lines.append(f"{first | last:02x}")
            gap = rng.choice((0, 0, 1, 3, 17, 40)) if b else rng.choice((0, 2, 9))
            gap_lines.append(f"{gap:02x}")
        expect_lines.append(word_hex(hashlib.shake_256(message).digest(32)))

    (out / "share0.hex").write_text("\n".join(share0_lines) + "\n")
    (out / "share1.hex").write_text("\n".join(share1_lines) + "\n")
    (out / "flags.hex").write_text("\n".join(flag_lines) + "\n")
    (out / "gaps.hex").write_text("\n".join(gap_lines) + "\n")
    (out / "expect.hex").write_text("\n".join(expect_lines) + "\n")
    (out / "counts.txt").write_text(f"{len(share0_lines)} {len(hashes)}\n")


if __name__ == "__main__":
    main()
