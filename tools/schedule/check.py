#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import field  # noqa: E402
from field import P, ext_mul, fingerprint, mont_mul, to_mont  # noqa: E402
from model import (  # noqa: E402
    ADDEND_ACC, ADDEND_PORT_B, ADDEND_ZERO, CODE_CFG, CODE_LIMIT, CODE_ONE, CODE_ZERO,
    COMMANDS, ENTRIES, ENTRY_C, ENTRY_Q, ENTRY_R, ENTRY_W, LATENCY_WRITE, MODE_ACCESS,
    MODE_LOAD, MODE_SWEEP, TEMP_FIRST, TEMP_LAST,
)

FIELDS = (
    ("valid", 1), ("stage", 2), ("read_a", 6), ("read_b", 6), ("b_code", 4),
    ("addend", 2), ("sub", 1), ("x11", 1), ("wb", 1), ("wb_addr", 6), ("tag", 4),
)
MODE_NAMES = {MODE_LOAD: "LOAD", MODE_ACCESS: "ACCESS", MODE_SWEEP: "SWEEP"}
COMMAND_WRITES = {
    "CFG_BETA": range(0, 4),
    "CFG_GAMMA": range(4, 16),
    "OPEN": range(ENTRY_R, ENTRY_Q + 4),
    "LOAD_END": range(ENTRY_W, ENTRY_Q + 4),
    "CLOSE_END": range(ENTRY_R, ENTRY_R + 4),
}


class Fault(Exception):
    pass


class Faults:
    def __init__(self, limit=20):
        self.items = []
        self.limit = limit

    def add(self, text):
        if text not in self.items:
            self.items.append(text)

    def __bool__(self):
        return bool(self.items)


# PACKAGE READER

def read_package(path):
    text = open(path).read()
    integers = {m.group(1): int(m.group(2))
                for m in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    vectors = {}
    for m in re.finditer(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\{(.*?)\}\s*;", text, re.S):
        body = "\n".join(line.split("//")[0] for line in m.group(2).splitlines())
        words = re.findall(r"(\d+)'([dh])([0-9a-fA-F_]+)", body)
        # The first word is the most significant, so element 0 is the last one.
        vectors[m.group(1)] = [(int(width), int(value.replace("_", ""), 16 if base == "h" else 10))
                               for width, base, value in reversed(words)]
    tables = {}
    for name in vectors:
        found = re.fullmatch(r"PROGRAM_LANES(\d+)", name)
        if not found:
            continue
        lanes = int(found.group(1))
        suffix = f"LANES{lanes}"
        try:
            interval = integers[f"INTERVAL_{suffix}"]
            pair_rows = integers[f"PAIR_ROWS_{suffix}"]
            stages = integers[f"STAGES_{suffix}"]
            total = integers[f"ROWS_{suffix}"]
            first = [value for _, value in vectors[f"COMMAND_FIRST_{suffix}"]]
            last = [value for _, value in vectors[f"COMMAND_LAST_{suffix}"]]
        except KeyError as missing:
            raise Fault(f"{lanes} lanes: {missing} is missing") from None
        slots = [decode(width, value) for width, value in vectors[name]]
        if len(slots) != total * lanes:
            raise Fault(f"{lanes} lanes: ROWS is {total} but the table holds {len(slots)} slots")
        rows = [slots[r * lanes:(r + 1) * lanes] for r in range(total)]
        if len(first) != len(COMMANDS) or len(last) != len(COMMANDS):
            raise Fault(f"{lanes} lanes: command row lists do not have {len(COMMANDS)} entries")
        table = {"lanes": lanes, "interval": interval, "stages": stages,
                 "PAIR": rows[:pair_rows]}
        for index, kind in enumerate(COMMANDS):
            if not (pair_rows <= first[index] <= last[index] < total):
                raise Fault(f"{lanes} lanes: {kind} rows {first[index]}..{last[index]} are outside the table")
            table[kind] = rows[first[index]:last[index] + 1]
        tables[lanes] = table
    if not tables:
        raise Fault("no PROGRAM_LANES tables found")
    return tables


def decode(width, word):
    total = sum(w for _, w in FIELDS)
    if width != total:
        raise Fault(f"slot literal is {width} bits, expected {total}")
    slot = {}
    shift = total
    for name, w in FIELDS:
        shift -= w
        slot[name] = (word >> shift) & ((1 << w) - 1)
    return slot if slot["valid"] else None


# STATIC CHECKS

def pair_time(table, row, stage):
    interval = table["interval"]
    parity = (row // interval - stage) % 2
    return parity, stage * interval + row % interval


def static_checks(table, faults):
    lanes = table["lanes"]
    interval = table["interval"]
    pair = table["PAIR"]
    if interval * lanes != 60:
        faults.add(f"{lanes} lanes: PAIR interval {interval} is not 60/LANES")
    if len(pair) != 2 * interval:
        faults.add(f"{lanes} lanes: PAIR table has {len(pair)} rows, not two intervals")
    for kind in ("PAIR",) + COMMANDS:
        rows = table[kind]
        ops = 0
        by_time = {}
        for r, row in enumerate(rows):
            for lane, slot in enumerate(row):
                if slot is None:
                    continue
                ops += 1
                where = f"{lanes} lanes {kind} row {r} lane {lane}"
                if slot["read_a"] >= ENTRIES or slot["read_b"] >= ENTRIES:
                    faults.add(f"{where}: read address beyond entry 47")
                if slot["b_code"] >= CODE_LIMIT:
                    faults.add(f"{where}: operand B code {slot['b_code']} is undefined")
                if slot["addend"] > ADDEND_PORT_B:
                    faults.add(f"{where}: addend select {slot['addend']} is undefined")
                if slot["addend"] == ADDEND_PORT_B and slot["b_code"] == 0:
                    faults.add(f"{where}: port B carries both operand B and the addend")
                if slot["wb"] and slot["wb_addr"] >= ENTRY_C:
                    faults.add(f"{where}: write to read-only entry {slot['wb_addr']}")
                uses_b = slot["b_code"] == 0 or slot["addend"] == ADDEND_PORT_B
                # A product with constant zero needs neither flag.
                if (not uses_b and slot["read_b"]) or (not slot["wb"] and slot["wb_addr"]) \
                        or (not slot["tag"] & 8 and slot["tag"]) \
                        or (slot["b_code"] == CODE_ZERO and (slot["x11"] or slot["sub"])):
                    faults.add(f"{where}: an unused field is not zero")
                if slot["b_code"] == CODE_ZERO and slot["read_a"] != ENTRY_C:
                    faults.add(f"{where}: zero is not formed as MontMul(C, 0)")
                if slot["tag"] & 8 and kind != "CLOSE_END":
                    faults.add(f"{where}: {kind} captures a result")
                if kind != "PAIR" and slot["wb"] and not (
                        slot["wb_addr"] in COMMAND_WRITES[kind]
                        or TEMP_FIRST <= slot["wb_addr"] <= TEMP_LAST):
                    faults.add(f"{where}: {kind} writes entry {slot['wb_addr']}")
                if kind == "PAIR":
                    if slot["stage"] >= table["stages"]:
                        faults.add(f"{where}: stage {slot['stage']} beyond STAGES")
                    if 1 <= slot["b_code"] <= 8 and slot["stage"] != 0:
                        faults.add(f"{where}: staging field used after the first stage")
                    if slot["b_code"] >= CODE_CFG:
                        faults.add(f"{where}: CFG coefficient used outside a CFG command")
                    if slot["wb"] and slot["wb_addr"] < ENTRY_R:
                        faults.add(f"{where}: PAIR writes challenge entry {slot['wb_addr']}")
                    key = pair_time(table, r, slot["stage"]) + (lane,)
                else:
                    if slot["stage"] != 0:
                        faults.add(f"{where}: command slot in stage {slot['stage']}")
                    if 1 <= slot["b_code"] <= 8:
                        faults.add(f"{where}: staging field used by a command")
                    if slot["b_code"] >= CODE_CFG and kind not in ("CFG_BETA", "CFG_GAMMA"):
                        faults.add(f"{where}: CFG coefficient used by {kind}")
                    key = (0, r, lane)
                by_time[key] = slot
        for (parity, time, lane), slot in by_time.items():
            if slot["addend"] == ADDEND_ACC and (parity, time - 1, lane) not in by_time:
                faults.add(f"{lanes} lanes {kind}: accumulate at time {time} lane {lane}"
                           f" has no preceding op of its iteration")
        if kind == "PAIR" and ops != 2 * 58:
            faults.add(f"{lanes} lanes: PAIR table holds {ops} ops, not 58 per iteration")
        write_check(table, kind, rows, faults)


def write_check(table, kind, rows, faults):
    lanes = table["lanes"]
    period = len(rows) if kind == "PAIR" else None
    modes = (MODE_LOAD, MODE_ACCESS, MODE_SWEEP) if kind == "PAIR" else (None,)
    for mode in modes:
        writes = defaultdict(list)
        for r, row in enumerate(rows):
            for lane, slot in enumerate(row):
                if slot is None or not slot["wb"]:
                    continue
                cycle = r + LATENCY_WRITE
                if period:
                    cycle %= period
                writes[(cycle, remap(slot["wb_addr"], mode))].append(lane)
        for (cycle, entry), users in writes.items():
            if len(users) > 1:
                label = MODE_NAMES.get(mode, kind)
                faults.add(f"{lanes} lanes {label}: lanes {users} write entry {entry}"
                           f" in the same cycle ({cycle})")


def remap(entry, mode):
    if mode == MODE_LOAD and ENTRY_R <= entry < ENTRY_W + 4:
        return entry + 4
    if mode == MODE_SWEEP and ENTRY_W <= entry < ENTRY_W + 4:
        return entry + 4
    return entry


def coverage_check(table, faults):
    written = set()
    for kind in ("PAIR",) + COMMANDS:
        for row in table[kind]:
            for slot in row:
                if slot is not None and slot["wb"]:
                    written.add(slot["wb_addr"])
    missing = [e for e in range(TEMP_FIRST, TEMP_LAST + 1) if e not in written]
    if missing:
        faults.add(f"{table['lanes']} lanes: temporaries {missing} are never written")


# CYCLE SIMULATION

class Machine:
    def __init__(self, table, faults, rng):
        self.table = table
        self.lanes = table["lanes"]
        self.faults = faults
        self.entries = [None] * ENTRIES
        for e in range(ENTRY_C):
            self.entries[e] = {"value": rng.randrange(2**31), "writer": ("reset",), "index": None}
        self.entries[ENTRY_C] = {"value": field.C64, "writer": ("constant",), "index": 0}
        self.pending = defaultdict(list)
        self.cycle = 0
        self.last_issue = -100
        self.acc = [None] * self.lanes
        self.previous_time = [None] * self.lanes
        self.captures = {}
        self.terms = defaultdict(list)
        self.chains = [None] * self.lanes
        self.streams = 0

    def land(self, cycle):
        for event in self.pending.pop(cycle, []):
            entry, value, writer, index = event
            self.entries[entry] = {"value": value, "writer": writer, "index": index}

    def coefficient_index(self, entry, record):
        if entry == ENTRY_C:
            return None
        if entry < ENTRY_Q + 4:
            return entry % 4
        return record["index"]

    def issue(self, lane, slot, context, cycle):
        where = f"{self.lanes} lanes {context['label']} cycle {cycle} lane {lane}"
        mode = context.get("mode")
        read_a = remap(slot["read_a"], mode)
        read_b = remap(slot["read_b"], mode)
        record_a = self.entries[read_a]
        uses_b = slot["b_code"] == 0 or slot["addend"] == ADDEND_PORT_B
        record_b = self.entries[read_b] if uses_b else None
        self.reaching(read_a, record_a, context, where)
        if uses_b:
            self.reaching(read_b, record_b, context, where)
        index_a = self.coefficient_index(read_a, record_a)
        if slot["b_code"] == 0:
            operand_b = record_b["value"]
            index_b = self.coefficient_index(read_b, record_b)
        else:
            operand_b = staging(slot["b_code"], context)
            index_b = slot["b_code"] - CODE_CFG if slot["b_code"] >= CODE_CFG else None
        product = mont_mul(record_a["value"], operand_b)
        term = (index_a or 0) + (index_b or 0)
        if bool(slot["x11"]) != (term >= 4) and slot["b_code"] != CODE_ZERO:
            self.faults.add(f"{where}: x11 flag {slot['x11']} on a term of degree {term}")
        if slot["x11"]:
            product = product * 11 % P
        if slot["b_code"] == CODE_ZERO:
            term = None
        if slot["addend"] == ADDEND_ZERO:
            addend = 0
            chain_index = None if term is None else term % 4
            self.chains[lane] = {"index": chain_index, "terms": []}
        elif slot["addend"] == ADDEND_ACC:
            if self.acc[lane] is None or self.previous_time[lane] != cycle - 1:
                self.faults.add(f"{where}: accumulate without an op in the previous cycle")
                addend = 0
                self.chains[lane] = {"index": None, "terms": []}
            else:
                addend = self.acc[lane]
        else:
            addend = record_b["value"]
            chain_index = self.coefficient_index(read_b, record_b)
            self.chains[lane] = {"index": chain_index, "terms": []}
        chain = self.chains[lane]
        if chain["index"] is not None and term is not None and term % 4 != chain["index"]:
            self.faults.add(f"{where}: term of degree {term} in a chain for coefficient {chain['index']}")
        both = index_a is not None and index_b is not None
        chain["terms"].append((index_a, index_b, slot["x11"], both))
        result = (addend - product) % P if slot["sub"] else (addend + product) % P
        self.acc[lane] = result
        self.previous_time[lane] = cycle
        self.last_issue = max(self.last_issue, cycle)
        if slot["wb"]:
            entry = remap(slot["wb_addr"], mode)
            if entry < ENTRY_Q + 4 and chain["index"] is not None and entry % 4 != chain["index"]:
                self.faults.add(f"{where}: coefficient {chain['index']} written to entry {entry}")
            writer = (context["kind"], context.get("stream"), context.get("iteration"))
            self.pending[cycle + LATENCY_WRITE].append((entry, result, writer, chain["index"]))
            if all(t[3] for t in chain["terms"]):
                self.terms[(context["kind"], context.get("iteration"), entry // 4)].append(
                    (entry % 4, chain["terms"], where))
        if slot["tag"] & 8:
            source = read_a // 4 * 4
            expected = {ENTRY_R: 0, ENTRY_W: 4}.get(source)
            if expected is None or slot["tag"] & 7 != expected + (index_a or 0):
                self.faults.add(f"{where}: capture tag {slot['tag'] & 7} for entry {read_a}")
            if slot["tag"] & 7 in self.captures:
                self.faults.add(f"{where}: tag {slot['tag'] & 7} captured twice")
            self.captures[slot["tag"] & 7] = (result, cycle + LATENCY_WRITE)

    def reaching(self, entry, record, context, where):
        writer = record["writer"]
        if context["kind"] != "PAIR":
            if ENTRY_Q + 4 <= entry < ENTRY_C and writer[0] != context["kind"]:
                self.faults.add(f"{where}: temporary {entry} read before this command wrote it")
            return
        iteration = context["iteration"]
        stream = context["stream"]
        if ENTRY_Q + 4 <= entry < ENTRY_C:
            if writer != ("PAIR", stream, iteration):
                self.faults.add(f"{where}: temporary {entry} holds the value of {writer},"
                                f" not of iteration {iteration}")
        elif ENTRY_R <= entry < ENTRY_Q + 4:
            expected = context["previous"]
            same_stream = writer[0] == "PAIR" and writer[1] == stream
            if same_stream and writer[2] == iteration:
                self.faults.add(f"{where}: entry {entry} overwritten before its last read")
            elif expected is not None and writer != ("PAIR", stream, expected):
                self.faults.add(f"{where}: entry {entry} read before iteration {expected}"
                                f" wrote it (8-cycle recurrence)")
            elif expected is None and same_stream:
                self.faults.add(f"{where}: entry {entry} holds a value of a later iteration")
        elif writer[0] == "PAIR":
            self.faults.add(f"{where}: challenge entry {entry} was written by a PAIR iteration")

    def drain(self):
        for cycle in sorted(self.pending):
            self.land(cycle)
        self.cycle = self.last_issue + LATENCY_WRITE + 1

    def command(self, kind, cfg=None):
        start = max(self.cycle, self.last_issue + LATENCY_WRITE + 1)
        context = {"kind": kind, "label": kind, "cfg": cfg}
        for r, row in enumerate(self.table[kind]):
            self.land(start + r - 1)
            for lane, slot in enumerate(row):
                if slot is not None:
                    self.issue(lane, slot, context, start + r)
        self.drain()

    def pairs(self, mode, pairs, gaps, half):
        # A stream starts as soon as the previous work has written back, in
        # either half of the two-interval table. Iteration n starts gaps[n]
        # intervals after iteration n - 1.
        interval = self.table["interval"]
        rows = self.table["PAIR"]
        begin = max(self.cycle, self.last_issue + LATENCY_WRITE + 1)
        self.streams += 1
        if not pairs:
            return
        starts = [0]
        for gap in gaps[1:len(pairs)]:
            starts.append(starts[-1] + gap)
        for k in range(starts[-1] + self.table["stages"]):
            for phase in range(interval):
                cycle = begin + k * interval + phase
                self.land(cycle - 1)
                row = ((k + half) % 2) * interval + phase
                for lane, slot in enumerate(rows[row]):
                    if slot is None:
                        continue
                    begun = k - slot["stage"]
                    if begun not in starts:
                        continue
                    n = starts.index(begun)
                    context = {"kind": "PAIR", "label": f"{MODE_NAMES[mode]} iteration {n}",
                               "mode": mode, "pair": pairs[n], "iteration": n,
                               "previous": n - 1 if n else None, "stream": self.streams}
                    self.issue(lane, slot, context, cycle)
        self.drain()

    def step_checks(self):
        for (kind, iteration, group), chains in self.terms.items():
            where = chains[0][2]
            coefficients = sorted(c[0] for c in chains)
            pairs = set()
            flags = 0
            for coefficient, terms, _ in chains:
                for index_a, index_b, x11, _ in terms:
                    pairs.add((index_a, index_b))
                    flags += x11
            if coefficients != [0, 1, 2, 3] or len(pairs) != 16:
                self.faults.add(f"{where}: product step into group {group} is incomplete")
            if flags != 6:
                self.faults.add(f"{where}: product step into group {group} has {flags} x11 flags")
        self.terms.clear()

    def element(self, base):
        return tuple(self.entries[base + i]["value"] for i in range(4))


def staging(code, context):
    if code == CODE_ZERO:
        return 0
    if code == CODE_ONE:
        return 1
    if code >= CODE_CFG:
        return context["cfg"][code - CODE_CFG]
    pair = context["pair"]
    if code == 5:
        return pair["a0"] if context["mode"] == MODE_ACCESS else pair["a0"] | 1
    names = {1: "a0", 2: "lo0", 3: "hi0", 4: "t0", 6: "lo1", 7: "hi1", 8: "t1"}
    return pair[names[code]]


# SCENARIOS

def mont_element(element):
    return tuple(to_mont(x) for x in element)


def scaled(element, power):
    return tuple(x * pow(2, power, P) % P for x in element)


def random_pair(rng, mode):
    pair = {"a0": rng.randrange(2**30), "lo0": rng.randrange(2**16), "hi0": rng.randrange(2**16),
            "t0": rng.randrange(2**30), "lo1": rng.randrange(2**16), "hi1": rng.randrange(2**16),
            "t1": rng.randrange(2**30)}
    if mode != MODE_ACCESS:
        pair["a0"] &= ~1
    if rng.random() < 0.1:
        pair.update(lo0=2**16 - 1, hi0=2**16 - 1, t0=2**30 - 1, a0=(2**30 - 2))
    return pair


def tuples_of(pair, mode):
    a1 = pair["a0"] if mode == MODE_ACCESS else pair["a0"] | 1
    return ((pair["a0"], pair["lo0"], pair["hi0"], pair["t0"]),
            (a1, pair["lo1"], pair["hi1"], pair["t1"]))


def compare(faults, label, got, expected):
    def show(values):
        return [("missing" if x is None else hex(x)) for x in values]

    if got != expected:
        faults.add(f"{label}: got {show(got)}, expected {show(expected)}")


def scenario(table, faults, rng, counts, gap_choices):
    machine = Machine(table, faults, rng)
    lanes = table["lanes"]
    beta = tuple(rng.randrange(P) for _ in range(4))
    gamma = tuple(rng.randrange(P) for _ in range(4))
    if rng.random() < 0.3:
        gamma = (P - 1, P - 1, P - 1, P - 1)
    label = f"{lanes} lanes"

    machine.command("CFG_BETA", beta)
    compare(faults, f"{label} CFG_BETA beta", machine.element(0), mont_element(beta))
    machine.command("CFG_GAMMA", gamma)
    gamma2 = ext_mul(gamma, gamma)
    gamma3 = ext_mul(gamma2, gamma)
    for k, power in enumerate((gamma, gamma2, gamma3)):
        compare(faults, f"{label} CFG_GAMMA G{k + 1}", machine.element(4 + 4 * k), scaled(power, 64))
    machine.command("OPEN")
    one = mont_element(field.ONE)
    for base in (ENTRY_R, ENTRY_W, ENTRY_Q):
        compare(faults, f"{label} OPEN entry {base}", machine.element(base), one)
    machine.step_checks()

    read_set = field.ONE
    write_set = field.ONE
    for mode, count in zip((MODE_LOAD, MODE_ACCESS, MODE_SWEEP), counts):
        pairs = [random_pair(rng, mode) for _ in range(count)]
        gaps = [rng.choice(gap_choices) for _ in pairs]
        machine.pairs(mode, pairs, gaps, rng.randrange(2))
        machine.step_checks()
        for pair in pairs:
            first, second = tuples_of(pair, mode)
            d0 = fingerprint(beta, gamma, *first)
            d1 = fingerprint(beta, gamma, *second)
            if mode == MODE_ACCESS:
                read_set = ext_mul(read_set, d0)
                write_set = ext_mul(write_set, d1)
            elif mode == MODE_LOAD:
                write_set = ext_mul(ext_mul(write_set, d0), d1)
            else:
                read_set = ext_mul(ext_mul(read_set, d0), d1)
        if mode == MODE_LOAD:
            machine.command("LOAD_END")
            machine.step_checks()
            compare(faults, f"{label} LOAD_END W", machine.element(ENTRY_W), mont_element(write_set))
            compare(faults, f"{label} LOAD_END Q", machine.element(ENTRY_Q), one)
        if mode == MODE_ACCESS:
            compare(faults, f"{label} ACCESS R", machine.element(ENTRY_R), mont_element(read_set))
            compare(faults, f"{label} ACCESS W", machine.element(ENTRY_W), mont_element(write_set))
    machine.command("CLOSE_END")
    machine.step_checks()
    captured = tuple(machine.captures.get(tag, (None,))[0] for tag in range(8))
    compare(faults, f"{label} CLOSE_END captures", captured, read_set + write_set)
    compare(faults, f"{label} final beta", machine.element(0), mont_element(beta))
    for k, power in enumerate((gamma, gamma2, gamma3)):
        compare(faults, f"{label} final G{k + 1}", machine.element(4 + 4 * k), scaled(power, 64))
    return machine


def check(path, seed, rounds):
    faults = Faults()
    try:
        tables = read_package(path)
    except Fault as error:
        faults.add(str(error))
        return faults, {}
    for lanes in (3, 4):
        if lanes not in tables:
            faults.add(f"no table for {lanes} lanes")
    for lanes, table in sorted(tables.items()):
        static_checks(table, faults)
        coverage_check(table, faults)
        if faults:
            continue
        rng = random.Random(seed + lanes)
        plans = [((3, 4, 3), [1]), ((5, 3, 4), [1, 2]), ((4, 6, 2), [1, 1, 3]),
                 ((0, 2, 1), [1]), ((1, 0, 0), [2])]
        for round_index in range(rounds):
            counts, gaps = plans[round_index % len(plans)]
            scenario(table, faults, rng, counts, gaps)
            if faults:
                break
    return faults, tables


def main():
    parser = argparse.ArgumentParser(description="Check the sequencer's schedule package.")
    parser.add_argument("package")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=10)
    args = parser.parse_args()
    if not os.path.exists(args.package):
        print(f"check: {args.package} not found", file=sys.stderr)
        return 1
    try:
        faults, tables = check(args.package, args.seed, args.rounds)
    except Exception as error:  # a crash is not a verdict on the tables
        print(f"check: cannot check {args.package}: {error!r}", file=sys.stderr)
        return 2
    if faults:
        for item in faults.items[:faults.limit]:
            print(f"FAULT {item}")
        print(f"check: {len(faults.items)} fault(s) in {args.package}")
        return 1
    for lanes, table in sorted(tables.items()):
        print(f"check: {lanes} lanes, PAIR interval {table['interval']}, {args.rounds} scenarios pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
