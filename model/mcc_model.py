#!/usr/bin/env python3
import argparse
import sys

# FIELD AND EXTENSION

P = 2**31 - 2**27 + 1
NONRESIDUE = 11
ONE = (1, 0, 0, 0)
ZERO = (0, 0, 0, 0)


def ext_add(x, y):
    return tuple((a + b) % P for a, b in zip(x, y))


def ext_sub(x, y):
    return tuple((a - b) % P for a, b in zip(x, y))


def ext_mul(x, y):
    result = [0, 0, 0, 0]
    for i in range(4):
        for j in range(4):
            term = x[i] * y[j]
            if i + j >= 4:
                term *= NONRESIDUE
            result[(i + j) % 4] += term
    return tuple(c % P for c in result)


def ext_pow(x, exponent):
    result = ONE
    while exponent:
        if exponent & 1:
            result = ext_mul(result, x)
        x = ext_mul(x, x)
        exponent >>= 1
    return result


def constant(value):
    return (value % P, 0, 0, 0)


def fingerprint(gamma, address, value_lo, value_hi, timestamp):
    gamma2 = ext_mul(gamma, gamma)
    gamma3 = ext_mul(gamma2, gamma)
    f = constant(address)
    f = ext_add(f, ext_mul(gamma, constant(value_lo)))
    f = ext_add(f, ext_mul(gamma2, constant(value_hi)))
    f = ext_add(f, ext_mul(gamma3, constant(timestamp)))
    return f


def fold(product, beta, gamma, address, value_lo, value_hi, timestamp):
    f = fingerprint(gamma, address, value_lo, value_hi, timestamp)
    return ext_mul(product, ext_sub(beta, f))


# MONTGOMERY ARITHMETIC

MONT_BITS = 32
MONT_MASK = (1 << MONT_BITS) - 1
MONT_NEG_INV = 15 * 2**27 - 1    # -p^-1 mod 2^32
MONT_C = 2**64 % P               # 0x45DDDDE3


def mont_mul(x, y):
    if not (0 <= x < 2**31 and 0 <= y < 2**31):
        raise ValueError("MontMul operand out of range")
    product = x * y
    m = ((product & MONT_MASK) * MONT_NEG_INV) & MONT_MASK
    u = (product + m * P) >> MONT_BITS
    if u >= P:
        u -= P
    return u


def to_mont(x):
    return mont_mul(x % P, MONT_C)


def from_mont(x):
    return mont_mul(x, 1)


def mont_ext_mul(x, y):
    result = [0, 0, 0, 0]
    for i in range(4):
        for j in range(4):
            term = mont_mul(x[i], y[j])
            if i + j >= 4:
                term = term * NONRESIDUE % P
            result[(i + j) % 4] = (result[(i + j) % 4] + term) % P
    return tuple(result)


def mont_challenges(beta, gamma):
    beta_mont = tuple(mont_mul(c, MONT_C) for c in beta)
    gamma_mont = tuple(mont_mul(c, MONT_C) for c in gamma)
    g1 = tuple(mont_mul(c, MONT_C) for c in gamma_mont)
    g2 = mont_ext_mul(gamma_mont, g1)
    g3 = mont_ext_mul(gamma_mont, g2)
    return beta_mont, (g1, g2, g3)


def mont_difference(beta_mont, powers, address, value_lo, value_hi, timestamp):
    g1, g2, g3 = powers
    d = []
    for i in range(4):
        coefficient = beta_mont[i]
        if i == 0:
            coefficient -= mont_mul(MONT_C, address)
        coefficient -= mont_mul(g1[i], value_lo)
        coefficient -= mont_mul(g2[i], value_hi)
        coefficient -= mont_mul(g3[i], timestamp)
        d.append(coefficient % P)
    return tuple(d)


# RECORD AND BEAT FORMATS

OP_ACCESS = 0x1
OP_OPEN = 0x2
OP_CLOSE = 0x3
OP_CFG_BETA = 0x4
OP_CFG_GAMMA = 0x5

WORDS = 2048
PAGE_MASK = (1 << 19) - 1
FIRST_MARK = 1 << 62
LAST_MARK = 1 << 63


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def access_record(address, value_lo, value_hi, timestamp, unused=0):
    return ((OP_ACCESS << 124) | bits(unused, 31, 0) << 92 | timestamp << 62
            | value_hi << 46 | value_lo << 30 | address)


def open_record(page, unused=0):
    return (OP_OPEN << 124) | page << 11 | bits(unused, 10, 0)


def close_record(unused=0):
    return (OP_CLOSE << 124) | bits(unused, 123, 0)


def cfg_record(opcode, coefficients):
    word = opcode << 124
    for i, c in enumerate(coefficients):
        word |= c << (31 * i)
    return word


def reserved_record(opcode, unused=0):
    return (opcode << 124) | bits(unused, 123, 0)


def header_beat(page, unused=0):
    return FIRST_MARK | bits(unused, 42, 0) << 19 | page


def word_beat(value_lo, value_hi, timestamp, first=False, last=False):
    beat = timestamp << 32 | value_hi << 16 | value_lo
    if first:
        beat |= FIRST_MARK
    if last:
        beat |= LAST_MARK
    return beat


def is_header(beat):
    return beat & FIRST_MARK and not beat & LAST_MARK


# STATUS

ORDER = 1 << 51
IDLE = 1 << 52
PAGE = 1 << 53
OPCODE = 1 << 54
FIELD = 1 << 55
LOAD_LAST = 1 << 56
LOAD_FIRST = 1 << 57
NO_CHALLENGE = 1 << 58
REJECTING = ORDER | IDLE | PAGE | OPCODE | FIELD


class Status:
    def __init__(self):
        self.violations = 0
        self.first_violation = None
        self.rejected = 0
        self.dropped = 0
        self.flags = 0

    def violation(self, index):
        self.violations = min(self.violations + 1, 0xFFFF)
        if self.first_violation is None:
            self.first_violation = index

    def reject(self, flag):
        self.flags |= flag
        self.rejected = min(self.rejected + 1, 0xFFF)

    def drop(self):
        self.dropped = min(self.dropped + 1, 0xFFF)

    def word(self, lanes):
        return (self.violations
                | (self.first_violation or 0) << 16
                | self.rejected << 27
                | self.dropped << 39
                | self.flags
                | lanes << 59)


def decode_status(word):
    return {
        "violations": bits(word, 15, 0),
        "first_violation": bits(word, 26, 16),
        "rejected": bits(word, 38, 27),
        "dropped": bits(word, 50, 39),
        "flags": word & (REJECTING | LOAD_LAST | LOAD_FIRST | NO_CHALLENGE),
        "lanes": bits(word, 61, 59),
    }


# BLOCK MODEL

class LoadStarved(Exception):
    pass


class Checker:
    def __init__(self, load_beats, lanes=3):
        if lanes not in (3, 4):
            raise ValueError("LANES must be 3 or 4")
        self.lanes = lanes
        self.load = iter(load_beats)
        self.beta = None
        self.gamma = None
        self.page = None
        self.challenged = False
        self.memory = [0] * WORDS
        self.read_product = ONE
        self.write_product = ONE
        self.status = Status()
        self.sweep_beats = []
        self.product_beats = []

    def next_load_beat(self):
        try:
            return next(self.load)
        except StopIteration:
            raise LoadStarved("load stream ended while the block waits on it") from None

    def fold_tuple(self, product, address, value_lo, value_hi, timestamp):
        if self.challenged:
            return fold(product, self.beta, self.gamma, address, value_lo, value_hi, timestamp)
        return product

    def record(self, word):
        opcode = bits(word, 127, 124)
        if opcode in (OP_CFG_BETA, OP_CFG_GAMMA):
            self.configure(opcode, word)
        elif opcode == OP_OPEN:
            self.open_page(bits(word, 29, 11))
        elif opcode == OP_ACCESS:
            self.access(word)
        elif opcode == OP_CLOSE:
            self.close_page()
        else:
            self.status.reject(OPCODE)

    def configure(self, opcode, word):
        # A CFG while open is flagged ORDER alone, even with a bad coefficient.
        if self.page is not None:
            self.status.reject(ORDER)
            return
        coefficients = tuple(bits(word, 31 * i + 30, 31 * i) for i in range(4))
        if any(c >= P for c in coefficients):
            self.status.reject(FIELD)
            return
        if opcode == OP_CFG_BETA:
            self.beta = coefficients
        else:
            self.gamma = coefficients

    def open_page(self, page):
        if self.page is not None:
            self.status.reject(ORDER)
            return

        # page state
        self.page = page
        self.challenged = self.beta is not None and self.gamma is not None
        if not self.challenged:
            self.status.flags |= NO_CHALLENGE
        self.read_product = ONE
        self.write_product = ONE

        # header search, a beat with both marks set is no header
        while True:
            beat = self.next_load_beat()
            if is_header(beat) and bits(beat, 18, 0) == page:
                break
            self.status.drop()

        # page words
        for index in range(WORDS):
            beat = self.next_load_beat()
            if beat & FIRST_MARK:
                self.status.flags |= LOAD_FIRST
            if bool(beat & LAST_MARK) != (index == WORDS - 1):
                self.status.flags |= LOAD_LAST
            stored = bits(beat, 61, 0)
            self.memory[index] = stored
            self.write_product = self.fold_tuple(self.write_product, page * WORDS + index,
                                                 bits(stored, 15, 0), bits(stored, 31, 16),
                                                 bits(stored, 61, 32))

    def access(self, word):
        if self.page is None:
            self.status.reject(IDLE)
            return
        address = bits(word, 29, 0)
        if bits(address, 29, 11) != self.page:
            self.status.reject(PAGE)
            return
        value_lo = bits(word, 45, 30)
        value_hi = bits(word, 61, 46)
        timestamp = bits(word, 91, 62)

        # read, compare, write
        index = bits(address, 10, 0)
        stored = self.memory[index]
        old_lo = bits(stored, 15, 0)
        old_hi = bits(stored, 31, 16)
        old_timestamp = bits(stored, 61, 32)
        if old_timestamp >= timestamp:
            self.status.violation(index)
        self.memory[index] = timestamp << 32 | value_hi << 16 | value_lo

        # fold both tuples
        self.read_product = self.fold_tuple(self.read_product, address, old_lo, old_hi, old_timestamp)
        self.write_product = self.fold_tuple(self.write_product, address, value_lo, value_hi, timestamp)

    def close_page(self):
        if self.page is None:
            self.status.reject(IDLE)
            return

        # sweep
        self.sweep_beats.append(header_beat(self.page))
        for index in range(WORDS):
            stored = self.memory[index]
            self.sweep_beats.append(stored | (LAST_MARK if index == WORDS - 1 else 0))
            self.read_product = self.fold_tuple(self.read_product, self.page * WORDS + index,
                                                bits(stored, 15, 0), bits(stored, 31, 16),
                                                bits(stored, 61, 32))

        # products and status
        self.product_beats.append(header_beat(self.page))
        if self.challenged:
            products = self.read_product + self.write_product
        else:
            products = ZERO + ZERO
        for k in range(0, 8, 2):
            self.product_beats.append(products[k + 1] << 31 | products[k])
        self.product_beats.append(LAST_MARK | self.status.word(self.lanes))
        self.status = Status()
        self.page = None


def run(records, load_beats, lanes=3):
    load_beats = list(load_beats)
    checker = Checker(load_beats, lanes)
    for word in records:
        checker.record(word)
    left = sum(1 for _ in checker.load)
    if left:
        raise ValueError(f"{left} load beats were never taken")
    return checker.sweep_beats, checker.product_beats


def compare_beats(expected, actual):
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            mismatches.append((index, want, got))
    return mismatches


# HEX FILES

def read_hex(path, digits=None):
    with open(path) as handle:
        lines = handle.read().split()
    if not lines:
        raise ValueError(f"{path}: empty file")
    for number, line in enumerate(lines, start=1):
        if digits and len(line) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits")
    count = int(lines[0], 16)
    values = [int(line, 16) for line in lines[1:]]
    if count != len(values):
        raise ValueError(f"{path}: count line says {count}, file has {len(values)} beats")
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Jambolan-MCC reference model")
    parser.add_argument("records", help="rec.hex input")
    parser.add_argument("load", help="pld.hex input")
    parser.add_argument("sweep", help="swp.hex output")
    parser.add_argument("products", help="prd.hex output")
    parser.add_argument("--lanes", type=int, default=3)
    args = parser.parse_args()

    sweep, products = run(read_hex(args.records, 32), read_hex(args.load, 16), args.lanes)
    write_hex(args.sweep, sweep, 16)
    write_hex(args.products, products, 16)


if __name__ == "__main__":
    sys.exit(main())
