import os
import random
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine as eng
from slh_dsa import SETS, SlhDsa, pure_message

WORKERS = 4
MESSAGE = b"Qujing-SLH model check"

# SHAKE SET IDENTIFIERS
OID_LAST_ARC = {0: 26, 1: 27, 2: 28, 3: 29, 4: 30, 5: 31}
SHORT_NAMES = ["128s", "128f", "192s", "192f", "256s", "256f"]


def xor(first, second):
    return bytes(x ^ y for x, y in zip(first, second))


def make_key(p, seed):
    rng = random.Random(seed)
    n = p.n
    sk_seed, sk_prf, pk_seed = (rng.randbytes(n) for _ in range(3))
    sk, pk = SlhDsa(p).keygen_internal(sk_seed, sk_prf, pk_seed)
    masks = [rng.randbytes(n), rng.randbytes(n)]
    return sk, pk, masks


def key_segment(p, sk, masks, pk_root=None):
    n = p.n
    sk_seed, sk_prf, pk_seed, root = (sk[i * n:(i + 1) * n] for i in range(4))
    if pk_root is not None:
        root = pk_root
    return masks[0] + xor(sk_seed, masks[0]) + masks[1] + xor(sk_prf, masks[1]) + pk_seed + root


def flip_bit(data, bit):
    changed = bytearray(data)
    changed[bit // 8] ^= 1 << (bit % 8)
    return bytes(changed)


class Checks:
    def __init__(self, label):
        self.label = label
        self.results = []

    def expect(self, name, condition, detail=""):
        self.results.append((f"{self.label} {name}", bool(condition), detail))


# ENGINE VERIFY
def engine_verify(p, pk, message, sig):
    n = p.n
    stream = eng.InputStream()
    engine = eng.Engine()
    stream.segment(pk)
    engine.command(eng.LOAD_PUBLIC, p.code, stream)
    stream.segment(sig[:n])
    stream.segment(message)
    stream.segment(sig[n:n + p.fors_bytes])
    engine.command(eng.VERIFY_FORS, p.code, stream)
    offset = n + p.fors_bytes
    output = []
    for _ in range(p.d):
        stream.segment(sig[offset:offset + p.xmss_bytes])
        offset += p.xmss_bytes
        output += engine.command(eng.VERIFY_LAYER, p.code, stream).output
    return output, engine.verify_ok


# ONE PARAMETER SET
def check_set(code):
    p = SETS[code]
    scheme = SlhDsa(p)
    checks = Checks(SHORT_NAMES[code])
    n = p.n
    sk, pk, masks = make_key(p, 205 + code)
    message = pure_message(MESSAGE)

    engine = eng.Engine()
    stream = eng.InputStream()
    stream.segment(key_segment(p, sk, masks, pk_root=bytes(n)))
    engine.command(eng.LOAD_KEY, code, stream)
    engine.write_indices(p.d - 1, 0, 0)
    result = engine.command(eng.KEYGEN_LAYER, code, stream)
    checks.expect("keygen root", result.output_bytes() == pk[n:] and engine.pk_root == pk[n:])

    reference = scheme.sign_internal(message, sk)
    _, tree, leaf = scheme.split_digest(scheme.h_msg(reference[:n], pk[:n], pk[n:], message))

    engine = eng.Engine()
    stream = eng.InputStream()
    stream.segment(key_segment(p, sk, masks))
    stream.segment(pk[:n])
    stream.segment(message)
    stream.segment(message)
    engine.command(eng.LOAD_KEY, code, stream)
    signature = engine.command(eng.SIGN_FORS, code, stream).output_bytes()
    checks.expect("fors indices", engine.indices() == (0, tree, leaf))
    indices_ok = True
    for layer in range(p.d):
        result = engine.command(eng.SIGN_LAYER, code, stream)
        signature += result.output_bytes()
        leaf, tree = scheme.next_indices(tree)
        indices_ok &= engine.indices() == (layer + 1, tree, leaf) and result.error == eng.ERR_NONE
        indices_ok &= result.output[-1][1] and not any(last for _, last in result.output[:-1])
    checks.expect("layer indices and tlast", indices_ok)
    checks.expect("stepped signature", signature == reference, f"{len(signature)} of {p.sig_bytes} bytes")

    bad = flip_bit(reference, 8 * (n + p.fors_bytes // 2) + 3)
    checks.expect("verify accepts", scheme.verify_internal(message, reference, pk))
    checks.expect("verify rejects flip", not scheme.verify_internal(message, bad, pk))
    output, verify_ok = engine_verify(p, pk, message, reference)
    checks.expect("engine verify accepts", output == [(eng.STATUS_VALID, True)] and verify_ok)
    output, verify_ok = engine_verify(p, pk, message, bad)
    checks.expect("engine verify rejects flip", output == [(eng.STATUS_INVALID, True)] and not verify_ok)
    return checks.results, sk, reference


# ERROR OUTCOMES
def check_errors():
    p = SETS[1]
    checks = Checks("errors")
    sk, pk, masks = make_key(p, 7)
    engine = eng.Engine()
    stream = eng.InputStream()
    for opcode, set_code, error in [(0, 1, eng.ERR_BAD_OPCODE), (8, 1, eng.ERR_BAD_OPCODE),
                                    (15, 0, eng.ERR_BAD_OPCODE), (eng.LOAD_PUBLIC, 6, eng.ERR_BAD_SET),
                                    (eng.VERIFY_FORS, 7, eng.ERR_BAD_SET), (eng.SIGN_FORS, 1, eng.ERR_NO_KEY),
                                    (eng.KEYGEN_LAYER, 1, eng.ERR_NO_KEY), (eng.SIGN_LAYER, 1, eng.ERR_NO_KEY)]:
        result = engine.command(opcode, set_code, stream)
        checks.expect(f"opcode {opcode} set {set_code}", result.error == error and not result.output)

    segment = key_segment(p, sk, masks)
    stream.segment(segment[:-8])
    result = engine.command(eng.LOAD_KEY, 1, stream)
    checks.expect("short segment", result.error == eng.ERR_FORMAT and stream.remaining() == 0)
    checks.expect("short segment words", engine.sk_seed == [segment[:16], segment[16:32]]
                  and engine.pk_seed == segment[64:80] and engine.pk_root == segment[80:88] and not engine.key_loaded)

    stream.segment(pk + bytes(16))
    result = engine.command(eng.LOAD_PUBLIC, 1, stream)
    checks.expect("long segment", result.error == eng.ERR_NONE and engine.pk_root == pk[16:] and stream.remaining() == 0)

    # Five whole nodes where VERIFY_LAYER needs len + h', with the next segment queued behind them
    stream.segment(bytes(5 * p.n))
    stream.segment(pk)
    result = engine.command(eng.VERIFY_LAYER, 1, stream)
    checks.expect("short segment on a node boundary", result.error == eng.ERR_FORMAT and result.in_beats == 10
                  and stream.remaining() == 4)
    result = engine.command(eng.LOAD_PUBLIC, 1, stream)
    checks.expect("segment after a short one", result.error == eng.ERR_NONE and engine.pk_root == pk[16:]
                  and stream.remaining() == 0)
    return checks.results


# CASE FILE REPLAY
CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(path, digits):
    with open(path) as handle:
        lines = handle.read().split()
    count = int(lines[0], 16)
    body = lines[1:]
    if count != len(body) or any(len(line) != digits for line in body):
        raise ValueError(f"{path}: count or width wrong")
    return [int(line, 16) for line in body]


def replay_case(name):
    base = os.path.join(CASE_DIR, name)
    words = read_hex(base + ".cmd.hex", 32)
    stream = eng.InputStream()
    for value in read_hex(base + ".in.hex", 19):
        if value >> 73:
            raise ValueError(f"{name}: input beat has pad bits set")
        stream.beats.append(eng.Beat(value & (1 << 64) - 1, value >> 64 & 0xFF, bool(value >> 72 & 1)))
    expected = read_hex(base + ".out.hex", 17)
    if any(value >> 65 for value in expected):
        raise ValueError(f"{name}: output beat has pad bits set")
    expected = [(value & (1 << 64) - 1, bool(value >> 64)) for value in expected]

    engine = eng.Engine()
    produced = []
    position = 0
    while position < len(words):
        word = words[position]
        opcode, set_code = word >> 124, word >> 120 & 0xF
        layer, leaf, tree = word >> 112 & 0xFF, word >> 96 & 0xFFFF, word & (1 << 64) - 1
        error, flags, beats = word >> 92 & 0xF, word >> 88 & 0xF, word >> 64 & 0xFFFFFF
        label = f"{name} word {position}"
        if flags & 1:
            engine.write_indices(layer, tree, leaf)
        elif layer or leaf or tree:
            raise ValueError(f"{label}: indices given without the write flag")
        result = engine.command(opcode, set_code, stream)
        if result.error != error or len(result.output) != beats:
            raise ValueError(f"{label}: error {result.error} and {len(result.output)} beats")
        if flags & 2 and engine.verify_ok != bool(flags & 4):
            raise ValueError(f"{label}: VERIFY_OK differs")
        produced += result.output
        if flags & 8:
            position += 1
            check = words[position]
            if check != check & ((0xFF << 112) | (0xFFFF << 96) | (1 << 64) - 1):
                raise ValueError(f"{label}: check word has other bits set")
            if engine.indices() != (check >> 112 & 0xFF, check & (1 << 64) - 1, check >> 96 & 0xFFFF):
                raise ValueError(f"{label}: indices differ")
        position += 1
    if stream.remaining():
        raise ValueError(f"{name}: {stream.remaining()} input beats not taken")
    if produced != expected:
        raise ValueError(f"{name}: output beats differ")


def check_case_files():
    checks = Checks("case")
    with open(os.path.join(CASE_DIR, "index.txt")) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    checks.expect("index", names, "no cases listed")
    for name in names:
        try:
            replay_case(name)
            checks.expect(name, True)
        except (OSError, ValueError, RuntimeError) as problem:
            checks.expect(name, False, str(problem))
    return checks.results


# OPENSSL CROSS-CHECK
def der_length(length):
    if length < 0x80:
        return bytes([length])
    body = length.to_bytes((length.bit_length() + 7) // 8, "big")
    return bytes([0x80 | len(body)]) + body


def der(tag, body):
    return bytes([tag]) + der_length(len(body)) + body


def private_key_der(code, sk):
    oid = bytes([0x60, 0x86, 0x48, 0x01, 0x65, 0x03, 0x04, 0x03, OID_LAST_ARC[code]])
    algorithm = der(0x30, der(0x06, oid))
    return der(0x30, der(0x02, b"\x00") + algorithm + der(0x04, sk))


def openssl(*args):
    return subprocess.run(["openssl", *args], capture_output=True)


def check_openssl(code, sk, reference, work):
    checks = Checks(SHORT_NAMES[code] + " openssl")
    key = os.path.join(work, f"{code}.key.der")
    public = os.path.join(work, f"{code}.pub.der")
    message = os.path.join(work, "message.bin")
    signature = os.path.join(work, f"{code}.sig")
    model_signature = os.path.join(work, f"{code}.model.sig")
    bad_signature = os.path.join(work, f"{code}.bad.sig")
    with open(key, "wb") as handle:
        handle.write(private_key_der(code, sk))
    with open(message, "wb") as handle:
        handle.write(MESSAGE)
    with open(model_signature, "wb") as handle:
        handle.write(reference)
    with open(bad_signature, "wb") as handle:
        handle.write(flip_bit(reference, 8 * len(reference) // 2))

    run = openssl("pkey", "-inform", "DER", "-in", key, "-pubout", "-outform", "DER", "-out", public)
    checks.expect("key import", run.returncode == 0, run.stderr.decode().strip())
    if run.returncode != 0:
        return checks.results
    n = SETS[code].n
    with open(public, "rb") as handle:
        checks.expect("public key", handle.read().endswith(sk[2 * n:]))

    run = openssl("pkeyutl", "-sign", "-inkey", key, "-keyform", "DER", "-rawin", "-in", message,
                  "-pkeyopt", "deterministic:1", "-out", signature)
    checks.expect("sign", run.returncode == 0, run.stderr.decode().strip())
    if run.returncode == 0:
        with open(signature, "rb") as handle:
            checks.expect("same signature", handle.read() == reference)

    for name, path, wanted in [("verifies model", model_signature, 0), ("rejects flip", bad_signature, 1)]:
        run = openssl("pkeyutl", "-verify", "-pubin", "-inkey", public, "-keyform", "DER", "-rawin",
                      "-in", message, "-sigfile", path)
        checks.expect(name, run.returncode == wanted, run.stdout.decode().strip())
    return checks.results


def main():
    results = check_errors() + check_case_files()
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        outcomes = list(pool.map(check_set, range(len(SETS))))

    if shutil.which("openssl") is None:
        results.append(("openssl on PATH", False, "openssl is needed for the cross-check"))
    else:
        with tempfile.TemporaryDirectory() as work:
            for code, (_, sk, reference) in enumerate(outcomes):
                results += check_openssl(code, sk, reference, work)
    for set_results, _, _ in outcomes:
        results += set_results

    failed = 0
    for name, ok, detail in results:
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f" ({detail})" if detail and not ok else ""))
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
