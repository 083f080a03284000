from collections import defaultdict

from model import (
    ADDEND_ACC, ADDEND_PORT_B, ADDEND_ZERO, CODE_PORT_B, LATENCY_WRITE, TEMP_FIRST,
    TEMP_LAST, Value,
)

NEVER = -(10**9)


class ScheduleError(Exception):
    pass


class Placement:
    def __init__(self, lane, start, ops):
        self.lane = lane
        self.start = start
        self.ops = ops


class Scheduler:
    def __init__(self, work, lanes, node_limit=20000):
        self.work = work
        self.lanes = lanes
        self.node_limit = node_limit
        self.interval = work.interval if work.modulo else None
        self.period = work.interval * work.unroll if work.modulo else None
        self.producer = {}
        for chain in work.chains:
            if chain.dest is not None:
                self.producer[chain.dest] = chain
        self.written_entry = {}
        for value in self.producer:
            if value.entry is not None:
                self.written_entry[value.entry] = value
        self.order = self._topological_order()

    def _operands(self, op):
        yield op.a
        if isinstance(op.b, Value):
            yield op.b

    def _topological_order(self):
        done = set()
        order = []
        pending = sorted(self.work.chains, key=self._priority)
        while pending:
            progress = False
            for chain in list(pending):
                needs = [v for op in chain.ops for v in self._operands(op)
                         if not v.live_in and v in self.producer]
                if all(self.producer[v] in done for v in needs):
                    order.append(chain)
                    done.add(chain)
                    pending.remove(chain)
                    progress = True
            if not progress:
                raise ScheduleError("dependency cycle in " + self.work.kind)
        return order

    def _priority(self, chain):
        # Each step right after its own tuple, so that a dead end shows early.
        depth = 0
        for op in chain.ops:
            for value in self._operands(op):
                if value in self.producer:
                    depth = 1
        group = chain.name.split(".")[0]
        return (group[-1:] if group[-1:].isdigit() else "", depth)

    # SEARCH STATE

    def _reset(self):
        self.slots = {}
        self.placed = {}
        self.write = {}
        self.reads = defaultdict(list)
        self.lane_used = [0] * self.lanes
        self.nodes = 0

    def _slot(self, lane, time):
        if self.interval is None:
            return (lane, time)
        return (lane, time % self.interval)

    def _ready(self, value):
        if value.live_in:
            return NEVER
        return self.write[value] + 1

    def _op_ready(self, op, first, chain):
        ready = max(self._ready(v) for v in self._operands(op))
        if first and chain.start is not None:
            ready = max(ready, self._ready(chain.start))
        return ready

    def _ordered_ops(self, chain):
        keyed = []
        for index, op in enumerate(chain.ops):
            keyed.append((max(self._ready(v) for v in self._operands(op)), index, op))
        keyed.sort(key=lambda item: (item[0], item[1]))
        ops = [item[2] for item in keyed]
        earliest = max(item[0] - m for m, item in enumerate(keyed))
        if chain.start is not None:
            earliest = max(earliest, self._ready(chain.start))
        return ops, max(0, earliest)

    def _reads_of(self, chain, start, ops):
        reads = []
        for m, op in enumerate(ops):
            for value in self._operands(op):
                reads.append((value, start + m))
            if m == 0 and chain.start is not None:
                reads.append((chain.start, start))
        return reads

    def _feasible(self, chain, lane, start, ops):
        interval = self.interval
        for m, op in enumerate(ops):
            if self._slot(lane, start + m) in self.slots:
                return False
            if self._op_ready(op, m == 0, chain) > start + m:
                return False
            if (self.work.staging_in_first_stage and not isinstance(op.b, Value)
                    and 1 <= op.b <= 8 and start + m >= interval):
                return False
        reads = self._reads_of(chain, start, ops)
        for value, time in reads:
            if not value.live_in and value.entry is None and self.period is not None:
                if time > self.write[value] + self.period:
                    return False
            if value.live_in and value.entry in self.written_entry:
                new = self.written_entry[value.entry]
                if new in self.write:
                    if time > self.write[new]:
                        return False
                    if interval is not None and time < self.write[new] - interval + 1:
                        return False
        dest = chain.dest
        if dest is not None and dest.entry is not None:
            written = start + len(ops) - 1 + LATENCY_WRITE
            old_reads = [time for value, time in reads
                         if value.live_in and value.entry == dest.entry]
            for value, times in self.reads.items():
                if value.live_in and value.entry == dest.entry:
                    old_reads += times
            for time in old_reads:
                if time > written:
                    return False
                if interval is not None and time < written - interval + 1:
                    return False
        return True

    def _commit(self, chain, lane, start, ops):
        for m in range(len(ops)):
            self.slots[self._slot(lane, start + m)] = chain
        for value, time in self._reads_of(chain, start, ops):
            self.reads[value].append(time)
        if chain.dest is not None:
            self.write[chain.dest] = start + len(ops) - 1 + LATENCY_WRITE
        self.placed[chain] = Placement(lane, start, ops)
        self.lane_used[lane] += 1

    def _undo(self, chain):
        placement = self.placed.pop(chain)
        for m in range(len(placement.ops)):
            del self.slots[self._slot(placement.lane, placement.start + m)]
        for value, time in self._reads_of(chain, placement.start, placement.ops):
            self.reads[value].remove(time)
        if chain.dest is not None:
            del self.write[chain.dest]
        self.lane_used[placement.lane] -= 1

    def _free_segments(self):
        segments = []
        for lane in range(self.lanes):
            free = [(lane, t) not in self.slots for t in range(self.interval)]
            if all(free):
                segments.append(self.interval)
                continue
            if not any(free):
                continue
            first_used = free.index(False)
            run = 0
            for step in range(1, self.interval + 1):
                if free[(first_used + step) % self.interval]:
                    run += 1
                else:
                    if run:
                        segments.append(run)
                    run = 0
        return segments

    def _packable(self, index):
        # The remaining chains must still fit in the free runs of the
        # modulo table; with 58 of 60 slots used this prunes most dead ends.
        if self.interval is None:
            return True
        lengths = sorted((len(chain.ops) for chain in self.order[index:]), reverse=True)
        segments = sorted(self._free_segments(), reverse=True)
        if sum(lengths) > sum(segments):
            return False
        return self._pack(tuple(lengths), tuple(segments), {})

    def _pack(self, lengths, segments, memo):
        if not lengths:
            return True
        key = (lengths, segments)
        if key in memo:
            return memo[key]
        first, rest = lengths[0], lengths[1:]
        result = False
        seen = set()
        for position, room in enumerate(segments):
            if room < first or room in seen:
                continue
            seen.add(room)
            left = list(segments)
            left[position] = room - first
            if self._pack(rest, tuple(sorted(left, reverse=True)), memo):
                result = True
                break
        memo[key] = result
        return result

    def _search(self, index, horizon):
        if index == len(self.order):
            return True
        self.nodes += 1
        if self.nodes > self.node_limit:
            return False
        if not self._packable(index):
            return False
        chain = self.order[index]
        ops, earliest = self._ordered_ops(chain)
        for start in range(earliest, horizon - len(ops) + 2):
            tried_empty_lane = False
            for lane in range(self.lanes):
                if self.lane_used[lane] == 0:
                    if tried_empty_lane:
                        continue
                    tried_empty_lane = True
                if not self._feasible(chain, lane, start, ops):
                    continue
                self._commit(chain, lane, start, ops)
                if self._search(index + 1, horizon):
                    return True
                self._undo(chain)
                if self.nodes > self.node_limit:
                    return False
        return False

    def run(self, horizon_limit=200):
        # A one-shot table is list-scheduled, earliest start first. A PAIR
        # table is searched with a growing horizon, so that its latency stays short.
        if self.interval is None:
            self._reset()
            if self._search(0, horizon_limit):
                return horizon_limit
            raise ScheduleError(f"no schedule for {self.work.kind} at {self.lanes} lanes")
        horizon = max(len(chain.ops) for chain in self.work.chains) - 1
        while horizon <= horizon_limit:
            self._reset()
            if self._search(0, horizon):
                return horizon
            horizon += 1
        raise ScheduleError(f"no schedule for {self.work.kind} at {self.lanes} lanes")

    # TEMPORARY ALLOCATION

    def temporaries(self):
        arcs = []
        copies = self.work.unroll if self.work.modulo else 1
        for value, written in self.write.items():
            if value.entry is not None:
                continue
            last = max(self.reads[value])
            for parity in range(copies):
                shift = parity * (self.interval or 0)
                arcs.append((value, parity, written + shift, last + shift))
        return arcs

    def allocate(self, preference):
        arcs = sorted(self.temporaries(), key=lambda arc: (arc[2], arc[0].name, arc[1]))
        period = self.period
        occupied = defaultdict(list)
        assignment = {}

        def overlaps(first, second):
            if period is None:
                return first[0] < second[1] and second[0] < first[1]
            for shift in (-period, 0, period):
                if first[0] < second[1] + shift and second[0] + shift < first[1]:
                    return True
            return False

        for value, parity, written, last in arcs:
            span = (written, last)
            if period is not None:
                span = (written % period, written % period + (last - written))
            choice = None
            for entry in preference:
                if all(not overlaps(span, other) for other in occupied[entry]):
                    if not occupied[entry]:
                        choice = entry
                        break
                    if choice is None:
                        choice = entry
            if choice is None:
                raise ScheduleError(f"no temporary entry for {value.name}")
            occupied[choice].append(span)
            assignment[(value, parity)] = choice
        return assignment

    # TABLE ROWS

    def rows(self, assignment):
        copies = self.work.unroll if self.work.modulo else 1
        slots = {}
        length = 0
        for chain, placement in self.placed.items():
            for parity in range(copies):
                shift = parity * (self.interval or 0)
                for m, op in enumerate(placement.ops):
                    time = placement.start + m
                    if self.work.modulo:
                        row = (time + shift) % self.period
                        stage = time // self.interval
                    else:
                        row = time
                        stage = 0
                    length = max(length, row + 1)

                    def entry(value):
                        if value.entry is not None:
                            return value.entry
                        return assignment[(value, parity)]

                    slot = {
                        "valid": 1,
                        "stage": stage,
                        "read_a": entry(op.a),
                        "read_b": 0,
                        "b_code": CODE_PORT_B,
                        "addend": ADDEND_ACC,
                        "sub": int(chain.sub),
                        "x11": int(op.x11),
                        "wb": 0,
                        "wb_addr": 0,
                        "tag": 0,
                        "name": f"{chain.name}" + (f"/{parity}" if copies > 1 else ""),
                    }
                    if isinstance(op.b, Value):
                        slot["read_b"] = entry(op.b)
                    else:
                        slot["b_code"] = op.b
                    if m == 0:
                        if chain.start is not None:
                            slot["addend"] = ADDEND_PORT_B
                            slot["read_b"] = entry(chain.start)
                        else:
                            slot["addend"] = ADDEND_ZERO
                    if m == len(placement.ops) - 1:
                        if chain.dest is not None:
                            slot["wb"] = 1
                            slot["wb_addr"] = entry(chain.dest)
                        if chain.tag is not None:
                            slot["tag"] = 8 | chain.tag
                    key = (row, placement.lane)
                    if key in slots:
                        raise ScheduleError(f"slot {key} taken twice in {self.work.kind}")
                    slots[key] = slot
        if self.work.modulo:
            length = self.period
        table = []
        for row in range(length):
            table.append([slots.get((row, lane)) for lane in range(self.lanes)])
        return table

    def latency(self):
        return max(p.start + len(p.ops) - 1 for p in self.placed.values()) + LATENCY_WRITE


def temporary_entries():
    return list(range(TEMP_FIRST, TEMP_LAST + 1))
