#!/usr/bin/env python3
import argparse
import os
import random
import sys

import mcc_model as model
from mcc_model import P, WORDS


class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, width):
        return self.random.getrandbits(width)

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.random.getrandbits(width)
            if value < limit:
                return value

    def element(self):
        return tuple(self.below(P) for _ in range(4))

    def image(self, timestamp_bits=28):
        return [(self.bits(16), self.bits(16), self.bits(timestamp_bits)) for _ in range(WORDS)]


def load_page(page, image, header_unused=0, marks=None):
    marks = marks or {}
    beats = [model.header_beat(page, header_unused)]
    for index, (value_lo, value_hi, timestamp) in enumerate(image):
        first, last = marks.get(index, (False, index == WORDS - 1))
        beats.append(model.word_beat(value_lo, value_hi, timestamp, first, last))
    return beats


class Trace:
    def __init__(self, source):
        self.source = source
        self.records = []
        self.load = []
        self.page = None
        self.stored = None
        self.clock = 0

    def cfg(self, opcode, coefficients):
        self.records.append(model.cfg_record(opcode, coefficients))

    def open(self, page, image, unused=0):
        self.records.append(model.open_record(page, unused))
        self.page = page
        self.stored = [timestamp for _, _, timestamp in image]
        self.clock = 2**28

    def access(self, index, timestamp=None, page=None, unused=0):
        if timestamp is None:
            self.clock += 1 + self.source.below(1000)
            timestamp = self.clock
        page = self.page if page is None else page
        if timestamp >= 2**30:
            raise ValueError("timestamp beyond 30 bits")
        address = page << 11 | index
        self.records.append(model.access_record(address, self.source.bits(16), self.source.bits(16),
                                                timestamp, unused))
        if page == self.page:
            self.stored[index] = timestamp

    def close(self, unused=0):
        self.records.append(model.close_record(unused))

    def random_accesses(self, count):
        index = self.source.below(WORDS)
        # a quarter repeat the last address, half of those with a stale timestamp
        for _ in range(count):
            choice = self.source.below(8)
            if choice >= 2:
                index = self.source.below(WORDS)
            if choice == 1:
                timestamp = max(0, self.stored[index] - self.source.below(2))
                self.access(index, timestamp)
            else:
                self.access(index)


def stray_beat(source, page):
    while True:
        marks = source.below(3)
        beat = source.bits(62) | marks << 62
        if not (model.is_header(beat) and beat & model.PAGE_MASK == page):
            return beat


# CASES

def one_page(source):
    trace = Trace(source)
    page = source.bits(19)
    trace.cfg(model.OP_CFG_BETA, (P - 1,) + source.element()[1:])
    trace.cfg(model.OP_CFG_GAMMA, source.element())

    # loaded timestamps at the top of the range
    image = source.image()
    image[5] = image[5][:2] + (2**30 - 1,)
    image[6] = image[6][:2] + (2**29,)
    trace.open(page, image)
    trace.load += load_page(page, image)

    # page edges, unsigned compare, back-to-back pairs
    trace.access(WORDS - 1)
    trace.access(0)
    trace.access(5, 2**29 + 7)
    trace.access(6, 2**29 - 1)
    trace.access(6, 2**29 + 1)
    trace.access(9, 2**30 - 1)
    trace.access(9, 2**29)
    trace.access(12)
    trace.access(12, trace.stored[12])
    trace.random_accesses(31)
    trace.close()
    return trace


def two_pages(source):
    trace = Trace(source)
    first_page = 0x7FFFF
    second_page = source.bits(19)
    trace.cfg(model.OP_CFG_BETA, source.element())
    trace.cfg(model.OP_CFG_GAMMA, source.element())

    # first page behind stray beats and another page
    image = source.image()
    trace.open(first_page, image)
    trace.load.append(model.word_beat(first_page & 0xFFFF, first_page >> 16, 0))
    trace.load.append(model.word_beat(source.bits(16), source.bits(16), source.bits(30), last=True))
    trace.load += load_page(second_page, source.image())[:3]
    trace.load += load_page(first_page, image, header_unused=source.bits(43))
    trace.random_accesses(12)
    trace.close()

    # new challenges between pages
    trace.cfg(model.OP_CFG_GAMMA, source.element())
    trace.cfg(model.OP_CFG_BETA, source.element())

    # second page after a stale header
    image = source.image()
    trace.open(second_page, image)
    trace.load.append(model.header_beat(first_page))
    trace.load += load_page(second_page, image)
    trace.access(WORDS - 1)
    trace.random_accesses(12)
    trace.close()
    return trace


def protocol_errors(source):
    trace = Trace(source)
    page = source.bits(19)
    other_page = page ^ 0x40

    # idle errors, enough to saturate the rejected count
    trace.records.append(model.reserved_record(0x0))
    trace.access(3, 100, page=page)
    trace.close(unused=source.bits(124))
    reserved = [0x0] + list(range(0x6, 0x10))
    for k in range(4096):
        trace.records.append(model.reserved_record(reserved[k % len(reserved)], source.bits(124)))

    # challenges, then rejected ones that must not replace them
    beta = source.element()
    gamma = source.element()
    trace.cfg(model.OP_CFG_BETA, beta)
    trace.cfg(model.OP_CFG_GAMMA, gamma)
    trace.cfg(model.OP_CFG_BETA, beta[:2] + (P,) + beta[3:])
    trace.cfg(model.OP_CFG_GAMMA, gamma[:3] + (2**31 - 1,))

    # load with saturated drops and bad marks
    image = source.image()
    trace.open(page, image, unused=source.bits(11))
    for _ in range(4100):
        trace.load.append(stray_beat(source, page))
    image[0] = (page & 0xFFFF, page >> 16, 0)
    trace.load += load_page(page, image, marks={0: (True, False), 1000: (False, True)})

    # errors while open
    trace.access(7, unused=source.bits(32))
    trace.cfg(model.OP_CFG_BETA, source.element())
    trace.records.append(model.open_record(other_page))
    trace.records.append(model.open_record(page))
    trace.access(7, page=other_page)
    trace.records.append(model.reserved_record(0xF, source.bits(124)))
    trace.access(7, trace.stored[7] - 1)
    trace.close()

    # second page clean except a missing last mark
    image = source.image()
    trace.open(page, image)
    trace.load += load_page(page, image, marks={WORDS - 1: (False, False)})
    for _ in range(4):
        trace.access(source.below(WORDS))
    trace.close()
    return trace


def no_challenge(source):
    trace = Trace(source)
    trace.cfg(model.OP_CFG_GAMMA, source.element())
    trace.cfg(model.OP_CFG_BETA, (P,) + source.element()[1:])

    # page without beta
    image = source.image()
    trace.open(0, image)
    trace.load += load_page(0, image)
    trace.random_accesses(6)
    trace.access(40)
    trace.access(40, trace.stored[40])
    trace.close()

    # page without accesses
    trace.cfg(model.OP_CFG_BETA, source.element())
    page = source.bits(19)
    image = source.image(timestamp_bits=30)
    trace.open(page, image)
    trace.load += load_page(page, image)
    trace.close()
    return trace


CASES = [
    ("one_page", one_page, 1),
    ("two_pages", two_pages, 2),
    ("protocol_errors", protocol_errors, 3),
    ("no_challenge", no_challenge, 4),
]


# WRITING AND COMPARING

def build(lanes=3):
    cases = {}
    for name, builder, seed in CASES:
        trace = builder(Source(seed))
        sweep, products = model.run(trace.records, trace.load, lanes)
        cases[name] = {
            "rec.hex": (trace.records, 32),
            "pld.hex": (trace.load, 16),
            "swp.hex": (sweep, 16),
            "prd.hex": (products, 16),
        }
    return cases


def write_cases(directory, cases):
    for name, files in cases.items():
        os.makedirs(os.path.join(directory, name), exist_ok=True)
        for file_name, (values, digits) in files.items():
            model.write_hex(os.path.join(directory, name, file_name), values, digits)


def compare_trees(generated, committed):
    problems = []
    # Loose files beside the case folders are inputs of other checks.
    committed_folders = {name for name in os.listdir(committed) if os.path.isdir(os.path.join(committed, name))}
    names = sorted(set(os.listdir(generated)) | committed_folders)
    names = [name for name in names if name != "README.rst"]
    if not names:
        problems.append("no cases found")
    for name in names:
        missing = [directory for directory in (generated, committed)
                   if not os.path.isdir(os.path.join(directory, name))]
        if missing:
            problems.append(f"{name}: missing from {missing[0]}")
            continue
        files = sorted(set(os.listdir(os.path.join(generated, name)))
                       | set(os.listdir(os.path.join(committed, name))))
        for file_name in files:
            paths = [os.path.join(directory, name, file_name) for directory in (generated, committed)]
            if not all(os.path.isfile(path) for path in paths):
                problems.append(f"{name}/{file_name}: present on one side only")
                continue
            with open(paths[0]) as handle:
                new_lines = handle.read().splitlines()
            with open(paths[1]) as handle:
                old_lines = handle.read().splitlines()
            for number, (new, old) in enumerate(zip(new_lines, old_lines), start=1):
                if new != old:
                    problems.append(f"{name}/{file_name}:{number}: generated {new}, committed {old}")
                    break
            else:
                if len(new_lines) != len(old_lines):
                    problems.append(f"{name}/{file_name}: generated {len(new_lines)} lines, "
                                    f"committed {len(old_lines)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="write the Jambolan-MCC known-answer vectors")
    parser.add_argument("out", help="folder to write the cases into")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--compare", metavar="DIR", help="committed cases to compare against")
    args = parser.parse_args()

    write_cases(args.out, build(args.lanes))
    if not args.compare:
        return 0

    problems = compare_trees(args.out, args.compare)
    for problem in problems:
        print(problem, file=sys.stderr)
    if problems:
        print(f"FAIL: {len(problems)} differences against {args.compare}", file=sys.stderr)
        return 1
    print(f"cases match {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
