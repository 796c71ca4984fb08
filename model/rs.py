"""Reed-Solomon codec of G.9701 over GF(256), following the lane's decoding rules bit for bit."""

import argparse
import random
from dataclasses import dataclass, field

PRIMITIVE = 0x11D
ALPHA = 0x02

# Log and antilog tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(256)")
    return EXP[255 - LOG[a]]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_alpha_pow(k):
    return EXP[k % 255]


# Polynomials are lists of coefficients, lowest degree first.
def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= gf_mul(ai, bj)
    return product


def generator(r):
    poly = [1]
    for i in range(r):
        poly = poly_mul(poly, [gf_alpha_pow(i), 1])
    return poly


def encode(message, n, r):
    """Systematic codeword of n bytes: the n - r message bytes, then r check bytes.

    Byte p is the coefficient of x^(n-1-p), so the first byte sent is the highest power.
    """
    if len(message) != n - r:
        raise ValueError("message length must be n - r")
    g = generator(r)
    remainder = [0] * r
    for byte in message:
        feedback = byte ^ remainder[r - 1]
        for i in range(r - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ gf_mul(feedback, g[i])
        remainder[0] = gf_mul(feedback, g[0])
    return list(message) + remainder[::-1]


def syndromes(word, r):
    """S_k = r(alpha^k) for k = 0 .. r-1, one byte per step as the syndrome unit does it."""
    result = [0] * r
    for byte in word:
        for k in range(r):
            result[k] = gf_mul(result[k], gf_alpha_pow(k)) ^ byte
    return result


def berlekamp_massey(s):
    """Inverse-free Berlekamp-Massey over all syndromes.

    Returns (locator, L). The locator is a non-zero multiple of the one with constant term 1,
    which is what the hardware iteration produces. Roots and error values do not depend on
    the multiple.
    """
    r = len(s)
    locator = [1] + [0] * r
    previous = [1] + [0] * r
    gamma = 1
    length = 0
    for step in range(r):
        delta = 0
        for i in range(0, min(step, r) + 1):
            delta ^= gf_mul(locator[i], s[step - i])
        shifted = [0] + previous[:-1]
        updated = [gf_mul(gamma, locator[i]) ^ gf_mul(delta, shifted[i]) for i in range(r + 1)]
        if delta != 0 and 2 * length <= step:
            previous = locator
            length = step + 1 - length
            gamma = delta
        else:
            previous = shifted
        locator = updated
    return locator, length


def normalise(poly):
    scale = gf_inv(poly[0])
    return [gf_mul(scale, c) for c in poly]


def evaluator(s, locator):
    """Omega(x) = S(x) * Lambda(x) mod x^R."""
    r = len(s)
    omega = [0] * r
    for i in range(r):
        for j in range(0, i + 1):
            if j < len(locator):
                omega[i] ^= gf_mul(s[i - j], locator[j])
    return omega


def odd_part(poly):
    return [c if i % 2 == 1 else 0 for i, c in enumerate(poly)]


def derivative(poly):
    """Formal derivative in characteristic 2: only odd terms survive, each lowered by one."""
    return [poly[i] if i % 2 == 1 else 0 for i in range(1, len(poly))] or [0]


@dataclass
class Decoded:
    ok: bool
    corrected: list
    positions: list = field(default_factory=list)
    values: list = field(default_factory=list)
    syndromes: list = field(default_factory=list)
    locator: list = field(default_factory=list)
    omega: list = field(default_factory=list)
    length: int = 0
    reason: str = ""

    @property
    def fixed(self):
        return self.ok and len(self.positions) > 0


def decode(word, n, r):
    """Decode one received codeword of n bytes with r check bytes.

    Fails when L > t, or when the Chien search finds a root count in positions 0 .. n-1
    that differs from L. On failure the raw bytes are returned unchanged.
    """
    if len(word) != n:
        raise ValueError("word length must be n")
    t = r // 2
    s = syndromes(word, r)
    if not any(s):
        return Decoded(True, list(word), syndromes=s, locator=[1], omega=[0] * r)

    raw_locator, length = berlekamp_massey(s)
    locator = normalise(raw_locator)
    omega = evaluator(s, locator)
    result = Decoded(False, list(word), syndromes=s, locator=locator, omega=omega, length=length)
    if length > t:
        result.reason = "locator degree above t"
        return result

    # Chien search, degree position e is byte index n-1-e
    roots = []
    for e in range(n):
        x = gf_alpha_pow(-e)
        if poly_eval(locator, x) == 0:
            roots.append(e)
    if len(roots) != length:
        result.reason = "root count differs from locator degree"
        return result

    # Forney for generator roots from alpha^0: Y = Omega(x) / Lambda_odd(x)
    odd = odd_part(locator)
    corrected = list(word)
    for e in roots:
        x = gf_alpha_pow(-e)
        denominator = poly_eval(odd, x)
        if denominator == 0:
            result.reason = "repeated root"
            return result
        value = gf_div(poly_eval(omega, x), denominator)
        position = n - 1 - e
        corrected[position] ^= value
        result.positions.append(position)
        result.values.append(value)
    result.ok = True
    result.corrected = corrected
    return result


def reference_paper_values(word, n, r):
    """Error values by Y = Omega(X^-1) / Lambda'(X^-1), the Forney form of Iliev and Hristov,
    "Analysis of Reed-Solomon Codes: Application to Digital Video Broadcasting Systems",
    section III.C, equation 12. It holds for generator roots from alpha^1, not from alpha^0.

    Returns (position, X, value) for each root that the Chien search finds.
    """
    s = syndromes(word, r)
    locator = normalise(berlekamp_massey(s)[0])
    omega = evaluator(s, locator)
    slope = derivative(locator)
    found = []
    for e in range(n):
        x = gf_alpha_pow(-e)
        if poly_eval(locator, x) == 0:
            found.append((n - 1 - e, gf_alpha_pow(e), gf_div(poly_eval(omega, x), poly_eval(slope, x))))
    return found


def forney_comparison(seed=1, n=255, r=16, errors=5):
    """One corrupted codeword decoded both ways, one row per error."""
    generator_random = random.Random(seed)
    message = [generator_random.randrange(256) for _ in range(n - r)]
    codeword = encode(message, n, r)
    received = list(codeword)
    positions = generator_random.sample(range(n), errors)
    for position in positions:
        received[position] ^= generator_random.randrange(1, 256)
    decoded = decode(received, n, r)
    rows = []
    for position, x, paper in reference_paper_values(received, n, r):
        true = received[position] ^ codeword[position]
        ours = decoded.values[decoded.positions.index(position)]
        rows.append((position, x, true, ours, paper, gf_mul(paper, x)))
    return sorted(rows), decoded.corrected == codeword


def main():
    parser = argparse.ArgumentParser(description="G.9701 Reed-Solomon codec")
    parser.add_argument("--forney", action="store_true", help="compare the Forney forms on one codeword")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.forney:
        rows, recovered = forney_comparison(arguments.seed)
        print("RS(255,239) R=16, five errors, roots of g(x) from alpha^0")
        print(f"{'byte':>5} {'X':>5} {'error':>6} {'Omega/Lodd':>11} {'Omega/dL':>9} {'X*Omega/dL':>11}")
        for position, x, true, ours, paper, scaled in rows:
            print(f"{position:>5} 0x{x:02X}  0x{true:02X}        0x{ours:02X}      0x{paper:02X}        0x{scaled:02X}")
        print(f"codeword recovered with Omega/Lambda_odd: {recovered}")
        print(f"paper form equal to the error value: {all(r[2] == r[4] for r in rows)}")
        print(f"paper form times X equal to the error value: {all(r[2] == r[5] for r in rows)}")


if __name__ == "__main__":
    main()
