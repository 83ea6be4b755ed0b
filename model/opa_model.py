#!/usr/bin/env python3
"""Bit-exact reference model of Duckweed-OPA."""

import argparse
import sys
from pathlib import Path

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
SIGN = 0x80000000
CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
NEGATIVE_ZERO = 0x80000000

ENTRIES = 256
BANKS = 4
SIZE = 4
BEATS = 8

ZERO, NORMAL, INFINITE, NAN = range(4)


# FP32 operations

def unpack(bits):
    """Return (kind, sign, significand, exponent) with value = significand * 2**exponent."""
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return (NAN if fraction else INFINITE), sign, 0, 0
    if field == 0:
        # subnormals flush to a zero of the same sign
        return ZERO, sign, 0, 0
    return NORMAL, sign, fraction | 0x800000, field - 150


def round_pack(sign, significand, exponent):
    """Round sign * significand * 2**exponent (significand > 0) to FP32."""
    width = significand.bit_length()
    if width > 24:
        shift = width - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = significand << (24 - width)
        exponent -= 24 - width

    # Tininess is judged on the rounded value with unbounded exponent, so a
    # result that rounds up to 2**-126 is kept.
    field = exponent + 150
    if field >= 0xFF:
        return (sign << 31) | INFINITY
    if field <= 0:
        return sign << 31
    return (sign << 31) | (field << 23) | (kept & 0x7FFFFF)


def fp32_add(a, b, subtract=False):
    """a + b, or a - b when subtract."""
    if subtract:
        b ^= SIGN
    kind_a, sign_a, sig_a, exp_a = unpack(a)
    kind_b, sign_b, sig_b, exp_b = unpack(b)

    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN
    if kind_a == INFINITE:
        if kind_b == INFINITE and sign_a != sign_b:
            return CANONICAL_NAN
        return (sign_a << 31) | INFINITY
    if kind_b == INFINITE:
        return (sign_b << 31) | INFINITY

    if kind_a == ZERO and kind_b == ZERO:
        return (sign_a & sign_b) << 31
    if kind_a == ZERO:
        return round_pack(sign_b, sig_b, exp_b)
    if kind_b == ZERO:
        return round_pack(sign_a, sig_a, exp_a)

    exponent = min(exp_a, exp_b)
    value_a = sig_a << (exp_a - exponent)
    value_b = sig_b << (exp_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return round_pack(int(total < 0), abs(total), exponent)


def fp32_mul(a, b):
    kind_a, sign_a, sig_a, exp_a = unpack(a)
    kind_b, sign_b, sig_b, exp_b = unpack(b)
    sign = sign_a ^ sign_b

    if kind_a == NAN or kind_b == NAN:
        return CANONICAL_NAN
    if kind_a == INFINITE or kind_b == INFINITE:
        if kind_a == ZERO or kind_b == ZERO:
            return CANONICAL_NAN
        return (sign << 31) | INFINITY
    if kind_a == ZERO or kind_b == ZERO:
        return sign << 31
    return round_pack(sign, sig_a * sig_b, exp_a + exp_b)


def fp16_widen(half):
    sign = (half >> 15) & 1
    field = (half >> 10) & 0x1F
    fraction = half & 0x3FF
    if field == 0x1F:
        return CANONICAL_NAN if fraction else (sign << 31) | INFINITY
    if field == 0:
        if fraction == 0:
            return sign << 31
        return round_pack(sign, fraction, -24)
    return (sign << 31) | ((field + 112) << 23) | (fraction << 13)


# Datapath steps

def feed_x(word, conjugate=False, half=False):
    """Return the x broadcast (a, b, s) of one operand element."""
    if half:
        a = fp16_widen(word & 0xFFFF)
        b = fp16_widen((word >> 16) & 0xFFFF)
    else:
        a = word & MASK32
        b = (word >> 32) & MASK32
    if conjugate:
        b ^= SIGN
    return a, b, fp32_add(a, b)


def feed_y(word, conjugate=False, half=False):
    """Return the y broadcast (c, t, u) of one operand element."""
    if half:
        c = fp16_widen(word & 0xFFFF)
        d = fp16_widen((word >> 16) & 0xFFFF)
    else:
        c = word & MASK32
        d = (word >> 32) & MASK32
    if conjugate:
        d ^= SIGN
    return c, fp32_add(c, d), fp32_add(d, c, subtract=True)


def products(x_broadcast, y_broadcast):
    """Return (k1, k2, k3)."""
    a, b, s = x_broadcast
    c, t, u = y_broadcast
    return fp32_mul(s, c), fp32_mul(a, u), fp32_mul(b, t)


def post_add(k1, k2, k3):
    """Return (p_re, p_im)."""
    return fp32_add(k1, k3, subtract=True), fp32_add(k1, k2)


def rotate(real, imag, rotation):
    if rotation == 0:
        return real, imag
    if rotation == 1:
        return imag ^ SIGN, real
    if rotation == 2:
        return real ^ SIGN, imag ^ SIGN
    return imag, real ^ SIGN


def accumulate(accumulator, rotated):
    return fp32_add(accumulator[0], rotated[0]), fp32_add(accumulator[1], rotated[1])


def cell_update(x_broadcast, y_broadcast, rotation, accumulator):
    """One multiply-accumulate of a cell. accumulator None means the first update of a tile."""
    p_re, p_im = post_add(*products(x_broadcast, y_broadcast))
    rotated = rotate(p_re, p_im, rotation)
    if accumulator is None:
        accumulator = (NEGATIVE_ZERO, NEGATIVE_ZERO)
    return accumulate(accumulator, rotated)


# Command words

def encode_cmd_addr(x_addr, y_addr, count):
    return (x_addr & 0xFF) | ((y_addr & 0xFF) << 8) | (((count - 1) & 0xFF) << 16)


def encode_cmd_mode(bank=0, rotation=0, conj_x=False, conj_y=False, fp16_x=False,
                    fp16_y=False, clear=False, drain=False):
    return ((bank & 3) | ((rotation & 3) << 2) | (int(conj_x) << 4) | (int(conj_y) << 5)
            | (int(fp16_x) << 6) | (int(fp16_y) << 7) | (int(clear) << 8) | (int(drain) << 9))


def decode_cmd(cmd_addr, cmd_mode):
    return {
        "x_addr": cmd_addr & 0xFF,
        "y_addr": (cmd_addr >> 8) & 0xFF,
        "count": ((cmd_addr >> 16) & 0xFF) + 1,
        "bank": cmd_mode & 3,
        "rotation": (cmd_mode >> 2) & 3,
        "conj_x": bool((cmd_mode >> 4) & 1),
        "conj_y": bool((cmd_mode >> 5) & 1),
        "fp16_x": bool((cmd_mode >> 6) & 1),
        "fp16_y": bool((cmd_mode >> 7) & 1),
        "clear": bool((cmd_mode >> 8) & 1),
        "drain": bool((cmd_mode >> 9) & 1),
    }


def split_vector(vector):
    return [(vector >> (64 * i)) & MASK64 for i in range(SIZE)]


def join_vector(elements):
    return sum((element & MASK64) << (64 * i) for i, element in enumerate(elements))


class UndefinedState(Exception):
    pass


class DuckweedOpa:
    """Register and command level model: operand buffers, banks and result beats."""

    def __init__(self):
        self.x_buffer = [None] * ENTRIES
        self.y_buffer = [None] * ENTRIES
        self.banks = [None] * BANKS

    def reset_clk(self):
        # operand buffers keep their contents through a reset
        self.banks = [None] * BANKS

    def load(self, address, x=None, y=None):
        """Write a 256-bit x and/or y vector (or a list of four elements) to one entry."""
        if x is not None:
            self.x_buffer[address & 0xFF] = split_vector(x) if isinstance(x, int) else list(x)
        if y is not None:
            self.y_buffer[address & 0xFF] = split_vector(y) if isinstance(y, int) else list(y)

    def execute(self, cmd_addr, cmd_mode):
        """Run one command and return its result beats (empty without DRAIN)."""
        cmd = decode_cmd(cmd_addr, cmd_mode)
        bank = cmd["bank"]
        tile = self.banks[bank]
        if tile is None and not cmd["clear"]:
            raise UndefinedState(f"bank {bank} continued before a command with CLEAR")

        for k in range(cmd["count"]):
            x_entry = (cmd["x_addr"] + k) % ENTRIES
            y_entry = (cmd["y_addr"] + k) % ENTRIES
            x_vector = self.x_buffer[x_entry]
            y_vector = self.y_buffer[y_entry]
            if x_vector is None or y_vector is None:
                raise UndefinedState(f"update reads unloaded entry x {x_entry} or y {y_entry}")

            x_broadcasts = [feed_x(element, cmd["conj_x"], cmd["fp16_x"]) for element in x_vector]
            y_broadcasts = [feed_y(element, cmd["conj_y"], cmd["fp16_y"]) for element in y_vector]
            first = cmd["clear"] and k == 0
            tile = [[cell_update(x_broadcasts[i], y_broadcasts[j], cmd["rotation"],
                                 None if first else tile[i][j])
                     for j in range(SIZE)] for i in range(SIZE)]

        self.banks[bank] = tile
        return self.drain(bank) if cmd["drain"] else []

    def drain(self, bank):
        tile = self.banks[bank]
        if tile is None:
            raise UndefinedState(f"bank {bank} drained before a command with CLEAR")
        return [tile_beat(tile, j) for j in range(BEATS)]


def element_word(element):
    real, imag = element
    return (imag << 32) | real


def tile_beat(tile, j):
    """Result beat j: C[j mod 2][j div 2] in bits 63:0, C[2 + j mod 2][j div 2] in bits 127:64."""
    low = element_word(tile[j % 2][j // 2])
    high = element_word(tile[2 + j % 2][j // 2])
    return (high << 64) | low


# Case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def run_case(prefix):
    """Replay NAME.x/y/cmd.hex and return (expected beats, model beats)."""
    prefix = str(prefix)
    model = DuckweedOpa()
    x_vectors = read_hex(prefix + ".x.hex")
    y_vectors = read_hex(prefix + ".y.hex")
    for address in range(ENTRIES):
        model.load(address, x=x_vectors[address], y=y_vectors[address])

    commands = read_hex(prefix + ".cmd.hex")
    beats = []
    for word in commands[1:1 + commands[0]]:
        beats.extend(model.execute(word & MASK32, word >> 32))

    expected = read_hex(prefix + ".res.hex")
    return expected[1:1 + expected[0]], beats


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Duckweed-OPA reference model")
    commands = parser.add_subparsers(dest="operation", required=True)
    for name in ("add", "sub", "mul"):
        operation = commands.add_parser(name, help=f"FP32 {name} of two hex patterns")
        operation.add_argument("a")
        operation.add_argument("b")
    widen = commands.add_parser("widen", help="FP16 to FP32 widening of a hex pattern")
    widen.add_argument("half")
    case = commands.add_parser("case", help="replay a top-level case and compare its results")
    case.add_argument("prefix", help="path without suffix, for example tests/cases/rotations")
    args = parser.parse_args(argv)

    if args.operation == "add":
        print(f"{fp32_add(int(args.a, 16), int(args.b, 16)):08x}")
    elif args.operation == "sub":
        print(f"{fp32_add(int(args.a, 16), int(args.b, 16), subtract=True):08x}")
    elif args.operation == "mul":
        print(f"{fp32_mul(int(args.a, 16), int(args.b, 16)):08x}")
    elif args.operation == "widen":
        print(f"{fp16_widen(int(args.half, 16)):08x}")
    else:
        expected, beats = run_case(args.prefix)
        misses = 0
        for index in range(max(len(expected), len(beats))):
            want = expected[index] if index < len(expected) else None
            got = beats[index] if index < len(beats) else None
            if want != got:
                misses += 1
                print(f"beat {index}: file {want if want is None else f'{want:032x}'}"
                      f" model {got if got is None else f'{got:032x}'}")
        print(f"{len(beats)} beats, {misses} differ")
        return 1 if misses else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
