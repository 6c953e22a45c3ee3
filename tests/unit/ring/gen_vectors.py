import hashlib
from pathlib import Path

RATE = 136
MD_BYTES = 49

# F for n = 16, 24, 32, a full-rate message and two multi-block messages
LENGTHS = [64, 80, 96, 135, 200, 300]


def message(index, length):
    return hashlib.shake_128(b"ring vector %d" % index).digest(length)


def pad(data):
    padded = bytearray(data + b"\x1f")
    padded += bytes(-len(padded) % RATE)
    padded[-1] |= 0x80
    return bytes(padded)


def word(data):
    return data[::-1].hex()


def main():
    here = Path(__file__).resolve().parent
    block_lines = []
    expect_lines = []
    first = 0
    for index, length in enumerate(LENGTHS):
        data = message(index, length)
        padded = pad(data)
        count = len(padded) // RATE
        block_lines.append("// vector %d, %d bytes, blocks %d to %d" % (index, length, first, first + count - 1))
        for b in range(count):
            block_lines.append(word(padded[RATE * b:RATE * (b + 1)]))
        expect_lines.append("// vector %d" % index)
        expect_lines.append(word(hashlib.shake_256(data).digest(MD_BYTES)))
        first += count
    (here / "blocks.hex").write_text("\n".join(block_lines) + "\n")
    (here / "expect.hex").write_text("\n".join(expect_lines) + "\n")


if __name__ == "__main__":
    main()
