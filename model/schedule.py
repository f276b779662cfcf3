# ---------------------------------------------------------------------------
# schedule.py   Whole-block inactivation schedule with cycle counts
# ---------------------------------------------------------------------------

import argparse
import math
import random

from model import rfc6330
from model.blocks import LossyBlock
from model.decoder import scale, symbol_bytes, symbol_int

SLOTS = 128
ACCUMULATORS = 4

# Rand calls of a tuple, one a cycle, and of the MT pair of one HDPC column
TUPLE_CALLS = 6
MT_CALLS = 2

# Cycles of a tuple with each table in a 128x64 macro, two neighbouring words a read
REVISED_BUILD_CYCLES = 4

# A symbol enters as two 256-bit beats, and the engine holds work in both cycles
BEAT_CYCLES = 2

# Inactive columns the coefficient vectors hold
INACTIVE_LIMIT = 32

# Row numbers of the column counters; LDPC rows count down from the top
ROW_NUMBERS = 128

# Symbols of one block that may hold slots, and the slots of the revised engine (third bank pair)
BLOCK_SLOTS = 128
REVISED_SLOTS = 192

# Spacing of one flow's symbols at the specification's rate, and the counter update after the beats
ARRIVAL_CYCLES = 12
COUNTER_LATENCY = 1

# Busy cycles of a block, in the order they are reported
PARTS = ("collect", "peel", "pull", "bottom", "hdpc", "core", "output")

KINDS = ("INGRESS", "ROW", "PEEL", "STUCK", "LOAD", "ZERO", "XOR", "STORE", "VSTORE", "MAC", "MACD", "MACH", "EMIT",
         "HCLR", "HSTEP", "HSTEPZ", "HLAST", "HADD", "HFOLD", "NEXT", "COEF", "BINARY", "ELIM", "GJROW",
         "WEIGHT")

# Contents of a slot that was allocated but never written
UNWRITTEN = (1 << 512) - 1


class ScheduleError(AssertionError):
    pass


class Options:
    """Hardware choices that change the cycle count, never the result.

    row_cache "warm" keeps the rows of the previous block of the same K' in the A-words, "cold" builds
    every row. overlap takes the next block's symbols during the tail. bind "rank" takes them once the
    core has full rank, "tail" from the K'-th row. arrival spaces the next block's symbols as the
    specification's rate does (None: at the beats). mt "kept" makes the MT pairs of a new K' at the start
    of the tail, "collect" in the row builder's free cycles during the collection.
    """

    def __init__(self, lanes=32, issue_width=2, stuck_rule="heavy", store_distance=2, output="best",
                 peel_rate=2, ldpc="peel", fold="bus", interleave=True, fold_rate=1, gj_rate=1,
                 accumulators=ACCUMULATORS, slot_policy="balance", read_window=4, row_cache="warm",
                 inactive_limit=INACTIVE_LIMIT, elim="rows", beat_cycles=BEAT_CYCLES, overlap=True,
                 slots=SLOTS, block_slots=BLOCK_SLOTS, bind="rank", arrival=None, latency=0,
                 peel_turnaround=2, stuck_cycles=1, vector_ops=False, mt="kept", build_cycles=TUPLE_CALLS,
                 numbering="list", pair_slots=64):
        self.lanes = lanes
        self.issue_width = issue_width
        self.stuck_rule = stuck_rule
        self.store_distance = store_distance
        self.output = output
        self.peel_rate = peel_rate
        self.ldpc = ldpc
        self.fold = fold
        self.interleave = interleave
        self.fold_rate = fold_rate
        self.gj_rate = gj_rate
        self.slot_policy = slot_policy
        self.accumulators = accumulators
        self.read_window = read_window
        self.row_cache = row_cache
        self.inactive_limit = inactive_limit
        self.elim = elim
        self.beat_cycles = beat_cycles
        self.overlap = overlap
        self.slots = slots
        self.block_slots = block_slots
        self.bind = bind
        self.arrival = arrival
        self.latency = latency
        self.peel_turnaround = peel_turnaround
        self.stuck_cycles = stuck_cycles
        self.vector_ops = vector_ops
        self.mt = mt
        self.build_cycles = build_cycles
        self.numbering = numbering
        self.pair_slots = pair_slots

    def hold(self, build):
        """Busy cycles of one received symbol: its beats or its row build, then the counter update."""
        return max(self.beat_cycles, build) + self.latency


def revised(**changes):
    """The schedule after the review: third bank pair, next block bound at the K'-th row and paced at the
    specification's rate, counter latency, pipelined peel pick, vector writes as operations."""
    settings = dict(slots=REVISED_SLOTS, block_slots=BLOCK_SLOTS, bind="tail", arrival=ARRIVAL_CYCLES,
                    latency=COUNTER_LATENCY, peel_turnaround=3, stuck_cycles=2, vector_ops=True, mt="collect",
                    numbering="split", gj_rate=2, fold_rate=2, build_cycles=REVISED_BUILD_CYCLES)
    settings.update(changes)
    return Options(**settings)


def each_bit(bits):
    while bits:
        low = bits & -bits
        yield low.bit_length() - 1
        bits ^= low


# ---------------------------------------------------------------------------
# Operation program
# ---------------------------------------------------------------------------


class Op:
    __slots__ = ("index", "part", "kind", "chain", "read", "write", "factor", "hd", "column", "isi",
                 "depends", "gate", "earliest", "pace", "issue", "done", "arrival")

    def __init__(self, index, part, kind, chain):
        self.index = index
        self.part = part
        self.kind = kind
        self.chain = chain
        self.read = None
        self.write = None
        self.factor = None
        self.hd = None
        self.column = None
        self.isi = None
        self.depends = []
        self.gate = None
        self.earliest = 0
        self.pace = None
        self.issue = None
        self.done = None
        self.arrival = None


class Gate:
    """A sequencer step: opens a fixed number of cycles after its inputs are known."""

    def __init__(self, name, cycles, ops=(), before=()):
        self.name = name
        self.cycles = cycles
        self.ops = list(ops)
        self.before = list(before)
        self.open = None

    def update(self, start):
        if self.open is not None:
            return self.open
        times = [start]
        for op in self.ops:
            if op.issue is None:
                return None
            times.append(op.issue + 1)
        for gate in self.before:
            opened = gate.update(start)
            if opened is None:
                return None
            times.append(opened)
        self.open = max(times) + self.cycles
        return self.open


class Program:
    """Symbol operations in program order: accumulator chains, the HDPC stream and the fold stream."""

    def __init__(self, last_store, last_reads):
        self.ops = []
        self.chains = []
        self.streams = {"hdpc": [], "fold": [], "next": []}
        self.last_store = last_store
        self.last_reads = last_reads
        self.gates = {}
        self.counts = {part: dict.fromkeys(KINDS, 0) for part in PARTS}

    def chain(self):
        self.chains.append([])
        return len(self.chains) - 1

    def add(self, part, kind, chain, read=None, write=None, factor=None, hd=None, column=None, isi=None, gate=None):
        op = Op(len(self.ops), part, kind, chain)
        op.read = read
        op.write = write
        op.factor = factor
        op.hd = hd
        op.column = column
        op.isi = isi
        op.gate = gate
        if read is not None:
            if read in self.last_store:
                op.depends.append(self.last_store[read])
            self.last_reads.setdefault(read, []).append(op)
        if kind in ("STORE", "VSTORE", "NEXT"):
            op.depends.extend(self.last_reads.pop(write, []))
            self.last_store[write] = op
        self.ops.append(op)
        if chain in self.streams:
            self.streams[chain].append(op)
        else:
            self.chains[chain].append(op)
        self.counts[part][kind] += 1
        return op

    def count(self, part, kind, value=1):
        self.counts[part][kind] += value


# ---------------------------------------------------------------------------
# Cycle scheduler
# ---------------------------------------------------------------------------


class Scheduler:
    """Issues a program on the bank pairs, four accumulators, the lanes, the HDPC unit and the sequencer.

    At most two operations issue in a cycle. A read takes its bank pair in the issue cycle and a STORE
    takes it in the next cycle, when it writes, so a read of a stored slot issues two cycles after the
    STORE at the earliest. Two reads may go into one accumulator in one cycle. A MAC holds the lanes for
    64 / LANES cycles, so 40 lanes take five MACs in eight cycles. Writes of the next block's symbols take
    a pair only in a cycle that this block leaves free.
    """

    def __init__(self, program, options, start):
        self.program = program
        self.options = options
        self.start = start
        self.port = set()
        self.lanes_free = float(start)
        self.hd_ready = None

    def pair(self, slot):
        return slot // self.options.pair_slots

    def depends_ready(self, op, cycle):
        if cycle < op.earliest:
            return False
        if op.pace is not None and (op.pace[0].issue is None or cycle < op.pace[0].issue + op.pace[1]):
            return False
        for other in op.depends:
            if other.issue is None:
                return False
            if other.kind in ("STORE", "VSTORE") and cycle < other.issue + self.options.store_distance:
                return False
            if other.kind not in ("STORE", "VSTORE") and cycle <= other.issue:
                return False
        if op.gate is not None:
            opened = op.gate.update(self.start)
            if opened is None or cycle < opened:
                return False
        return True

    def port_free(self, op, cycle):
        if op.read is not None and (self.pair(op.read), cycle) in self.port:
            return False
        if op.kind == "NEXT" and (self.pair(op.write), cycle) in self.port:
            return False
        if op.kind in ("STORE", "VSTORE") and (self.pair(op.write), cycle + 1) in self.port:
            return False
        return True

    def lanes_ready(self, op, cycle):
        return op.kind not in ("MAC", "MACD", "MACH") or self.lanes_free < cycle + 1

    def take(self, op, cycle):
        if op.read is not None:
            self.port.add((self.pair(op.read), cycle))
        if op.kind == "NEXT":
            self.port.add((self.pair(op.write), cycle))
        if op.kind in ("STORE", "VSTORE"):
            self.port.add((self.pair(op.write), cycle + 1))
        op.issue = cycle
        op.done = cycle + 1
        if op.kind in ("MAC", "MACD", "MACH"):
            self.lanes_free = max(self.lanes_free, float(cycle)) + 64.0 / self.options.lanes
            op.done = int(math.ceil(self.lanes_free))

    def pick(self, chain, head, c, cycle, reads, last_issue, busy_until, emits, next_emit, emitted):
        op = chain[head]
        if op.kind == "XOR":
            window = []
            for other in chain[head:]:
                if other.kind != "XOR" or len(window) == self.options.read_window:
                    break
                if other.issue is None:
                    window.append(other)
            for other in window:
                if reads < 2 and self.depends_ready(other, cycle) and self.port_free(other, cycle):
                    return other
            return None
        if not self.depends_ready(op, cycle) or not self.port_free(op, cycle):
            return None
        if op.kind in ("STORE", "VSTORE", "EMIT"):
            if last_issue[c] is not None and cycle <= last_issue[c]:
                return None
            if cycle < busy_until[c]:
                return None
            if op.kind == "EMIT" and (emits[next_emit] is not op or (emitted is not None and cycle <= emitted)):
                return None
        elif op.kind == "ZERO":
            if reads:
                return None
        else:
            if reads >= 2 or not self.lanes_ready(op, cycle):
                return None
            if op.kind == "MACH" and (self.hd_ready is None or cycle < self.hd_ready):
                return None
        return op

    def run(self):
        program = self.program
        options = self.options
        heads = [0] * len(program.chains)
        last_issue = [None] * len(program.chains)
        busy_until = [0] * len(program.chains)
        waiting = [c for c in range(len(program.chains)) if program.chains[c]]
        active = []
        emits = [op for op in program.ops if op.kind == "EMIT"]
        next_emit = 0
        emitted = None
        stream_heads = dict.fromkeys(program.streams, 0)
        hd_writers = program.streams["hdpc"] + program.streams["fold"]
        remaining = len(program.ops)
        owner_log = []

        # next-block symbols that arrive during the peel are written at once, since the peel leaves the
        # symbol banks free
        ops = program.streams["next"]
        written = None
        while stream_heads["next"] < len(ops):
            op = ops[stream_heads["next"]]
            if op.depends or op.gate is not None or op.pace is not None:
                break
            when = op.earliest if written is None else max(op.earliest, written + 1)
            if when >= self.start:
                break
            self.take(op, when)
            written = when
            stream_heads["next"] += 1
            remaining -= 1
        cycle = self.start
        while remaining:
            if cycle > self.start + 100000:
                raise ScheduleError("schedule does not finish")
            while len(active) < options.accumulators and waiting:
                active.append(waiting.pop(0))
            if self.hd_ready is None and all(op.issue is not None for op in hd_writers):
                self.hd_ready = max([self.start] + [op.done for op in hd_writers])

            # oldest unfinished operation owns the cycle, the core while it waits for the sequencer
            heads_now = [program.chains[c][heads[c]] for c in active]
            heads_now += [ops[stream_heads[name]] for name, ops in program.streams.items()
                          if stream_heads[name] < len(ops)]
            if heads_now:
                oldest = min(heads_now, key=lambda op: op.index)
                gated = oldest.gate is not None and (oldest.gate.update(self.start) is None
                                                     or cycle < oldest.gate.open)
                owner_log.append("core" if gated else oldest.part)
            else:
                owner_log.append(None)
            issued = 0

            # streams: one operation a cycle each, in order; the next block's writes last
            for name, ops in program.streams.items():
                if name == "next":
                    continue
                rate = options.fold_rate if name == "fold" else 1
                taken = 0
                while taken < rate and stream_heads[name] < len(ops):
                    op = ops[stream_heads[name]]
                    uses_issue = (op.read is not None or name == "hdpc") and name != "next"
                    if uses_issue and issued >= options.issue_width:
                        break
                    if not (self.depends_ready(op, cycle) and self.port_free(op, cycle) and self.lanes_ready(op, cycle)):
                        break
                    self.take(op, cycle)
                    stream_heads[name] += 1
                    remaining -= 1
                    taken += 1
                    if uses_issue:
                        issued += 1

            # accumulator chains, oldest first; XORs of one row may issue in any order within the window
            for c in list(active):
                reads = 0
                chain = program.chains[c]
                while issued < options.issue_width and heads[c] < len(chain):
                    op = self.pick(chain, heads[c], c, cycle, reads, last_issue, busy_until, emits, next_emit, emitted)
                    if op is None:
                        break
                    self.take(op, cycle)
                    if op.kind in ("MAC", "MACH"):
                        busy_until[c] = max(busy_until[c], op.done)
                    if op.kind == "EMIT":
                        emitted = cycle
                        next_emit += 1
                    if op.kind in ("LOAD", "XOR", "MAC", "MACH"):
                        reads += 1
                    last_issue[c] = cycle
                    while heads[c] < len(chain) and chain[heads[c]].issue is not None:
                        heads[c] += 1
                    remaining -= 1
                    issued += 1
                    if op.kind in ("STORE", "VSTORE", "EMIT", "ZERO"):
                        break
                if heads[c] == len(chain):
                    active.remove(c)

            ops = program.streams["next"]
            if stream_heads["next"] < len(ops):
                op = ops[stream_heads["next"]]

                # a write to a slot that this block never used may move to such a slot in an idle pair
                if self.depends_ready(op, cycle) and not self.port_free(op, cycle) and not op.depends:
                    for later in ops[stream_heads["next"] + 1:]:
                        if not later.depends and (self.pair(later.write), cycle) not in self.port:
                            op.write, later.write = later.write, op.write
                            break
                if self.depends_ready(op, cycle) and self.port_free(op, cycle):
                    self.take(op, cycle)
                    stream_heads["next"] += 1
                    remaining -= 1
            cycle += 1
        # the block's own work ends before any later write of the next block's symbols
        own = [op for op in program.ops if op.kind != "NEXT"]
        end = max([self.start] + [op.done for op in own])
        owner = dict.fromkeys(PARTS, 0)
        for part in owner_log[:end - self.start]:
            owner[part or "collect"] += 1
        if own and end - self.start > len(owner_log):
            owner[own[-1].part] += end - self.start - len(owner_log)
        for gate in program.gates.values():
            opened = gate.update(self.start)
            if opened is not None and opened > end:
                owner["core"] += opened - end
                end = opened
        return end, owner


# ---------------------------------------------------------------------------
# Executor: replays the issued operations against the banks
# ---------------------------------------------------------------------------


def execute(program, slots, params, tables, hd):
    """Runs the scheduled program; a read sees a STORE only from the cycle after the STORE writes.

    Returns the emitted symbols by ISI and the H constants hd.
    """
    events = []
    for op in program.ops:
        if op.issue is None:
            raise ScheduleError("operation %d never issued" % op.index)
        events.append((op.issue, 1, op.index, op))
        if op.kind == "STORE":
            events.append((op.issue + 1, 2, op.index, op))
        if op.kind == "NEXT":
            events.append((op.issue, 3, op.index, op))
    events.sort(key=lambda event: (event[0], event[1], event[2]))
    hd_last = max([op.done for op in program.streams["hdpc"] + program.streams["fold"]] + [0])
    accumulators = {}
    emitted = {}
    fold = 0
    y = 0
    width = params.kprime + params.s
    hd = list(hd)
    for cycle, phase, _, op in events:
        if phase == 2:
            slots[op.write] = accumulators[op.chain]
            continue
        if phase == 3:
            slots[op.write] = op.factor
            continue
        kind = op.kind
        if kind == "LOAD":
            accumulators[op.chain] = slots[op.read]
        elif kind == "ZERO":
            accumulators[op.chain] = 0
        elif kind == "XOR":
            accumulators[op.chain] ^= slots[op.read]
        elif kind == "MAC":
            accumulators[op.chain] ^= scale(slots[op.read], op.factor)
        elif kind == "MACD":
            hd[op.hd] ^= scale(slots[op.read], op.factor)
        elif kind == "MACH":
            if op.issue < hd_last:
                raise ScheduleError("MACH reads hd before its last update")
            accumulators[op.chain] ^= scale(hd[op.hd], op.factor)
        elif kind == "EMIT":
            emitted[op.isi] = accumulators[op.chain]
        elif kind == "HCLR":
            y = 0
            hd = [0] * params.h
        elif kind in ("HSTEP", "HSTEPZ", "HLAST"):
            data = slots[op.read] if op.read is not None else 0
            y = scale(y, rfc6330.GF_ALPHA) ^ data
            if op.column < width - 1:
                for h in rfc6330.hdpc_mt_pair(params, tables, op.column):
                    hd[h] ^= y
            else:
                for h in range(params.h):
                    hd[h] ^= scale(y, rfc6330.gf_pow_alpha(h))
        elif kind == "HADD":
            hd[op.hd] ^= slots[op.read]
        elif kind == "HFOLD":
            if op.read is not None:
                fold = slots[op.read]
            for h in each_bit(op.factor):
                hd[h] ^= scale(fold, rfc6330.gf_pow_alpha(op.column))
    return emitted, hd


# ---------------------------------------------------------------------------
# A-words of one engine
# ---------------------------------------------------------------------------


class RowStore:
    """The A-words of one engine: halves of 128 rows, each holding the LT rows of one K'.

    A block takes the half that holds its K', or else the half that no bound block uses and that was
    used least recently. A row is kept at address ISI. A row of ISI 128 or more, or one whose address
    this block or the other bound block holds, is built into a free address, which the row-to-A-word
    table records. A table write clears every valid flag, including those of rows under construction.
    With policy "isi" a built row always goes to address ISI, as in the draft schedule.
    """

    def __init__(self, halves=2, policy="free"):
        self.halves = [{"kprime": None, "rows": {}, "used": -1} for _ in range(halves)]
        self.policy = policy
        self.views = {}
        self.table_write = None
        self.opened = 0
        self.builds = 0
        self.hits = 0
        self.moved = 0

    def write_tables(self, cycle):
        self.table_write = cycle

    def valid(self, entry, kprime):
        if entry is None or entry[1] != kprime:
            return False
        built = entry[2]
        return self.table_write is None or (built is not None and built > self.table_write)

    def open(self, kprime):
        self.opened += 1
        busy = {view.half for view in self.views.values()}
        same = [h for h, half in enumerate(self.halves) if half["kprime"] == kprime]
        if same:
            chosen = same[0]
        else:
            idle = [h for h in range(len(self.halves)) if h not in busy]
            chosen = min(idle, key=lambda h: self.halves[h]["used"]) if idle else 0
            self.halves[chosen]["kprime"] = kprime
        self.halves[chosen]["used"] = self.opened
        view = BlockRows(self, self.opened, chosen, kprime)
        self.views[view.name] = view
        return view


class BlockRows:
    """One block's use of the A-words: the addresses it reads until it completes."""

    def __init__(self, store, name, half, kprime):
        self.store = store
        self.name = name
        self.half = half
        self.kprime = kprime
        self.pinned = {}

    def clash(self, address, isi):
        for view in self.store.views.values():
            if view is self or view.half != self.half or address not in view.pinned:
                continue
            if view.kprime != self.kprime or view.pinned[address] != isi:
                return True
        return False

    def kept(self, isi, cycle=None):
        if isi >= ROW_NUMBERS or self.pinned.get(isi, isi) != isi:
            return False
        entry = self.store.halves[self.half]["rows"].get(isi)
        if entry is not None and entry[0] == isi and self.store.valid(entry, self.kprime):
            self.pinned[isi] = isi
            return True
        return False

    def row(self, isi, cycle=None):
        """True when the row is kept; otherwise it is built and written into an A-word."""
        if self.kept(isi, cycle):
            self.store.hits += 1
            return True
        self.store.builds += 1
        if self.store.policy == "isi" and isi < ROW_NUMBERS:
            address = isi
        else:
            taken = set(self.pinned) | {a for a in range(ROW_NUMBERS) if self.clash(a, isi)}
            address = isi if isi < ROW_NUMBERS and isi not in taken else None
            if address is None:
                address = next(a for a in range(ROW_NUMBERS - 1, -1, -1) if a not in taken)
                self.store.moved += 1
        if self.clash(address, isi):
            raise ScheduleError("A-word %d of a block in progress overwritten" % address)
        self.store.halves[self.half]["rows"][address] = (isi, self.kprime, cycle)
        self.pinned[address] = isi
        return False

    def close(self):
        self.store.views.pop(self.name, None)


# ---------------------------------------------------------------------------
# Block decode
# ---------------------------------------------------------------------------


class Row:
    __slots__ = ("bits", "slot", "kind", "isi", "weight", "order")

    def __init__(self, bits, slot, kind, isi, weight, order):
        self.bits = bits
        self.slot = slot
        self.kind = kind
        self.isi = isi
        self.weight = weight
        self.order = order


def gf_row_add(target, source, factor):
    return [t ^ rfc6330.gf_mul(factor, v) for t, v in zip(target, source)]


class BlockSchedule:
    """One block: collect, peel, pull, bottom rows, HDPC pass, core solve and output."""

    def __init__(self, k, tables, options=None, rows=None, placement=None, arrivals=None, not_before=None,
                 next_arrivals=None, mt_ready=None):
        """rows: this block's A-words (None: row_cache decides); placement: slots that the previous block
        gave to this block's first symbols; arrivals: absolute cycles of this block's first beats, so
        that the tail starts at the K'-th row, or at not_before when the previous block is still in its
        tail; next_arrivals: absolute cycles of the next block's symbols; mt_ready: cycle from which the
        MT pairs of this K' are known."""
        self.params = rfc6330.BlockParams(k)
        self.tables = tables
        self.options = options or Options()
        self.slots = [None] * self.options.slots
        self.free = list(range(self.options.slots))
        self.placement = list(placement or [])
        self.aword = rows
        self.arrivals = arrivals
        self.not_before = not_before
        self.clock = None
        self.next_arrivals = next_arrivals
        self.mt_ready = mt_ready
        self.reported = []
        self.holds = []
        self.row_number = 0
        self.ldpc_number = 0
        self.vector_writes = 0
        self.peak_slots = 0
        self.rows = []
        self.received_isi = set()
        self.seen_esi = set()
        self.received = 0
        self.state = "COLLECT"
        self.busy = 0
        self.tail_attempts = 0
        self.owner = dict.fromkeys(PARTS, 0)
        self.counts = {part: dict.fromkeys(KINDS, 0) for part in PARTS}
        self.recovered = {}
        self.peeled = None
        self.inactive = []
        self.bottom = []
        self.last_store = {}
        self.last_reads = {}
        self.hd = [0] * self.params.h
        self.output_mode = None
        self.own_collect = 0
        self.next_taken = 0
        self.next_ops = []
        self.tail_begin = 0
        self.next_pace = self.options.beat_cycles
        for isi in range(self.params.k, self.params.kprime):
            self.add_row(rfc6330.lt_row(self.params, tables, isi), None, "padding", isi,
                         cycles=self.build_cycles(isi, padding=True))
        if self.options.ldpc == "peel":
            for bits in rfc6330.ldpc_rows(self.params):
                self.add_row(bits, None, "ldpc", None, cycles=0)

    def allocate(self):
        if not self.free:
            raise ScheduleError("no free symbol slot")

        # one block holds at most 128 slots; the rest of the third pair is for the next block
        used = self.options.slots - len(self.free)
        if used >= self.options.block_slots:
            raise ScheduleError("block holds %d slots" % used)

        # the pair with more free slots, so that both pairs can be read in one cycle
        if self.options.slot_policy == "lowest":
            slot = min(self.free)
        else:
            pairs = {}
            for s in self.free:
                pairs.setdefault(s // self.options.pair_slots, []).append(s)
            pair = max(sorted(pairs), key=lambda p: len(pairs[p]))
            slot = min(pairs[pair])
        self.take_slot(slot)
        return slot

    def take_slot(self, slot):
        self.free.remove(slot)
        self.slots[slot] = UNWRITTEN
        self.peak_slots = max(self.peak_slots, self.options.slots - len(self.free))

    def build_cycles(self, isi, padding=False):
        """Cycles of the row builder for one row; a row kept from a block of the same K' is read from
        its A-word at address ISI."""
        if self.aword is not None:
            kept = self.aword.row(isi, self.clock_now(padding))
            return 1 if kept else self.options.build_cycles
        if self.options.row_cache == "warm" and isi < ROW_NUMBERS:
            return 1
        return self.options.build_cycles

    def clock_now(self, padding):
        if self.arrivals is None:
            return None
        return self.arrivals[0 if padding else self.received - 1]

    def spend(self, part, cycles):
        self.owner[part] += cycles
        self.busy += cycles
        if part == "collect":
            self.own_collect += cycles

    # -----------------------------------------------------------------------
    # Collect
    # -----------------------------------------------------------------------

    def add_row(self, bits, slot, kind, isi, cycles=1):
        weight = bin(bits & ((1 << self.params.w) - 1)).count("1")

        # received and padding rows count up from 0 in arrival order, LDPC rows down from 127
        if self.options.numbering == "list":
            number = len(self.rows)
            self.row_number += kind != "ldpc"
        elif kind == "ldpc":
            number = ROW_NUMBERS - 1 - self.ldpc_number
            self.ldpc_number += 1
        else:
            number = self.row_number
            self.row_number += 1
        if self.row_number + self.params.s > ROW_NUMBERS:
            raise ScheduleError("row numbers of received and LDPC rows meet")
        row = Row(bits, slot, kind, isi, weight, number)
        self.rows.append(row)
        self.counts["collect"]["ROW"] += 1
        self.spend("collect", cycles)
        return row

    def accept(self, esi, data):
        """One received symbol; returns True once the lost source symbols are out."""
        assert self.state == "COLLECT"
        params = self.params
        if esi in self.seen_esi:
            return False
        self.seen_esi.add(esi)
        isi = params.isi(esi)
        self.received += 1
        if isi < params.k:
            self.received_isi.add(isi)
        if self.placement:
            slot = self.placement.pop(0)
            self.take_slot(slot)
        else:
            slot = self.allocate()
        self.slots[slot] = symbol_int(data)
        self.counts["collect"]["INGRESS"] += 1
        hold = self.options.hold(self.build_cycles(isi))
        self.holds.append(hold)
        if self.arrivals is not None:
            self.clock = max(self.arrivals[self.received - 1] + hold, self.not_before or 0)
        row = self.add_row(rfc6330.lt_row(params, self.tables, isi), slot, "received", isi, cycles=hold)
        if self.peeled is not None:
            return self.retry(row)
        if sum(1 for r in self.rows if r.kind != "ldpc") < params.kprime:
            return False
        return self.tail()

    # -----------------------------------------------------------------------
    # Peel: column singletons from counters in flip-flops
    # -----------------------------------------------------------------------

    def peel(self):
        """Column-singleton peeling of the LT rows over the LT columns; returns peeled and set-aside rows."""
        params = self.params
        active = (1 << params.w) - 1
        count = [0] * params.w
        holder = [0] * params.w
        for row in self.rows:
            for column in each_bit(row.bits & active):
                count[column] += 1
                holder[column] ^= row.order
        left = {row.order: row for row in self.rows}
        peeled = []
        aside = []

        # a row read in cycle t updates the counters at the end of t + 1, so picks see it from t + 2, or
        # from t + 3 with the pick registered before the A-word address
        turnaround = self.options.peel_turnaround
        pending = []
        cycle = 0
        while left or pending:
            for row in [row for pick, row in pending if pick <= cycle - turnaround]:
                for other in each_bit(row.bits & active):
                    count[other] -= 1
                    holder[other] ^= row.order
            pending = [(pick, row) for pick, row in pending if pick > cycle - turnaround]
            if not left:
                cycle += 1
                continue
            flight = {row.order for _, row in pending}
            singles = [c for c in range(params.w)
                       if count[c] == 1 and active >> c & 1 and holder[c] in left and holder[c] not in flight]
            if singles:
                # a second singleton joins when its row lies in the other A-word bank
                taken = [(left.pop(holder[singles[0]]), singles[0])]
                if self.options.peel_rate > 1:
                    second = next((c for c in singles[1:] if holder[c] in left
                                   and holder[c] % 2 != taken[0][0].order % 2), None)
                    if second is not None:
                        taken.append((left.pop(holder[second]), second))
                for row, column in taken:
                    peeled.append((row, column))
                    active &= ~(1 << column)
                    pending.append((cycle, row))
            elif not pending:
                if self.options.stuck_rule == "heavy":
                    row = max(left.values(), key=lambda r: (r.weight, r.order))
                else:
                    row = max(left.values(), key=lambda r: r.order)
                del left[row.order]
                aside.append(row)

                # the heaviest-row search over 128 weights takes stuck_cycles
                cycle += self.options.stuck_cycles - 1
                pending.append((cycle, row))
            cycle += 1
        cycles = cycle
        return peeled, aside, cycles

    # -----------------------------------------------------------------------
    # Tail
    # -----------------------------------------------------------------------

    def new_program(self):
        return Program(self.last_store, self.last_reads)

    def tail(self):
        params = self.params
        self.tail_attempts += 1
        self.state = "TAIL"
        program = self.new_program()

        # the counters take an LDPC row beside each received or padding row, so only a short block waits
        stored = sum(1 for row in self.rows if row.kind != "ldpc")
        if self.options.ldpc == "peel" and self.tail_attempts == 1:
            self.spend("collect", max(0, params.s - stored))

        # peel; the pull runs in the reverse order
        # the engine reports BUSY through the peel and TAIL only once the inactive columns fit
        if self.clock is not None and self.tail_attempts == 1:
            self.own_collect = 0
            self.busy = self.clock
        self.tail_begin = self.busy
        self.reported.append("BUSY")
        peeled, aside, cycles = self.peel()
        self.peeled = peeled
        program.count("peel", "PEEL", len(peeled))
        program.count("peel", "STUCK", len(aside))
        self.spend("peel", cycles + self.options.peel_turnaround)
        solved = {column for _, column in peeled}
        self.inactive = [c for c in range(params.l) if c not in solved]
        self.inactive_index = {column: i for i, column in enumerate(self.inactive)}
        self.y_slot = {}
        self.u_vector = {}
        self.tail_start = self.busy

        # too many inactive columns for the coefficient vectors: wait for one more symbol and peel again
        if len(self.inactive) > self.options.inactive_limit:
            self.peeled = None
            self.state = "COLLECT"
            self.reported.append("COLLECT")
            for kind in ("PEEL", "STUCK"):
                self.counts["peel"][kind] += program.counts["peel"][kind]
            return False

        self.reported.append("TAIL")

        # bottom rows: LT rows set aside and the LDPC rows; each follows the last pull it needs
        bottom = list(aside)
        if self.options.ldpc == "bottom":
            bottom += [Row(bits, None, "ldpc", None, 0, -1 - i) for i, bits in enumerate(rfc6330.ldpc_rows(params))]
        solve = list(reversed(peeled))
        position = {column: index for index, (_, column) in enumerate(solve)}
        after = {}
        for row in bottom:
            needed = [position[c] for c in each_bit(row.bits) if c in position]
            if not self.options.interleave:
                last = len(solve) - 1
            elif needed:
                last = max(needed)
            else:
                last = -1
            after.setdefault(last, []).append(row)
        for row in after.get(-1, []):
            self.bottom_row(program, row)
        for index, (row, column) in enumerate(solve):
            self.pull_row(program, row, column)
            for other in after.get(index, []):
                self.bottom_row(program, other)
        bottoms = [op for op in program.ops if op.part == "bottom"]

        # the coefficient walk takes each column with its HDPC step, and H cycles for the last column
        self.hdpc_pass(program)
        program.count("core", "COEF", params.kprime + params.s + params.h)
        self.coef_gate = Gate("coef", params.h, ops=program.streams["hdpc"])
        return self.solve_and_output(program, bottoms)

    def split(self, bits):
        """Pulled columns of a row and its vector over the inactive columns."""
        sources = []
        vector = 0
        for column in each_bit(bits):
            if column in self.y_slot:
                sources.append(column)
                vector ^= self.u_vector[column]
            elif column in self.inactive_index:
                vector ^= 1 << self.inactive_index[column]
            else:
                raise ScheduleError("column %d is used before it is solved" % column)
        return sources, vector

    def reduce_chain(self, program, part, slot, sources):
        """LOAD or ZERO, one XOR per pulled column, STORE; returns the slot of the result."""
        if slot is not None and not sources:
            # the symbol stays, but its vector is written, and that takes the pair's B-word bank
            if self.options.vector_ops:
                program.add(part, "VSTORE", program.chain(), write=slot)
                self.vector_writes += 1
            return slot
        chain = program.chain()
        target = slot
        if slot is not None:
            program.add(part, "LOAD", chain, read=slot)
        else:
            target = self.allocate()
            if not sources:
                program.add(part, "ZERO", chain)
        for index, column in enumerate(sources):
            kind = "LOAD" if slot is None and index == 0 else "XOR"
            program.add(part, kind, chain, read=self.y_slot[column])
        program.add(part, "STORE", chain, write=target)
        return target

    def pull_row(self, program, row, column):
        sources, vector = self.split(row.bits & ~(1 << column))
        self.y_slot[column] = self.reduce_chain(program, "pull", row.slot, sources)
        self.u_vector[column] = vector

    def bottom_row(self, program, row):
        sources, vector = self.split(row.bits)
        slot = row.slot
        if sources or slot is not None:
            slot = self.reduce_chain(program, "bottom", slot, sources)
        self.bottom.append((vector, slot))

    def hdpc_pass(self, program):
        """Coefficient rows of the HDPC rows over the inactive columns, and the HDPC symbol stream."""
        params = self.params
        width = params.kprime + params.s
        count = len(self.inactive)

        def vector(column):
            vec = [0] * count
            if column in self.u_vector:
                for i in each_bit(self.u_vector[column]):
                    vec[i] = 1
            else:
                vec[self.inactive_index[column]] = 1
            return vec

        rows = [[0] * count for _ in range(params.h)]
        acc = [0] * count
        for j in range(width):
            acc = [rfc6330.gf_mul(rfc6330.GF_ALPHA, a) ^ b for a, b in zip(acc, vector(j))]
            if j < width - 1:
                for h in rfc6330.hdpc_mt_pair(params, self.tables, j):
                    rows[h] = [r ^ a for r, a in zip(rows[h], acc)]
            else:
                for h in range(params.h):
                    rows[h] = gf_row_add(rows[h], acc, rfc6330.gf_pow_alpha(h))
        for h in range(params.h):
            rows[h] = [r ^ a for r, a in zip(rows[h], vector(width + h))]
        self.hdpc_rows = rows

        # without kept MT pairs the row builder makes them, two Rand calls a column
        program.add("hdpc", "HCLR", "hdpc")
        for j in range(width):
            slot = self.y_slot.get(j)
            kind = "HLAST" if j == width - 1 else ("HSTEP" if slot is not None else "HSTEPZ")
            op = program.add("hdpc", kind, "hdpc", read=slot, column=j)
            if self.mt_ready is not None:
                op.earliest = self.mt_ready
            elif self.options.row_cache == "cold" and self.options.mt == "kept":
                op.earliest = self.tail_start + MT_CALLS * (j + 1)
        for h in range(params.h):
            slot = self.y_slot.get(width + h)
            if slot is not None:
                program.add("hdpc", "HADD", "hdpc", read=slot, hd=h)

    # -----------------------------------------------------------------------
    # Core solve
    # -----------------------------------------------------------------------

    def core_solve(self):
        """Binary elimination of the bottom rows, then the HDPC rows over the columns left free.

        Returns None on short rank, else a dict: pivots (inactive index -> (bottom combination T, free
        part G)), free columns, Q (HDPC row -> GF weights over the bottom rows), chosen HDPC rows and M.
        """
        count = len(self.inactive)
        size = len(self.bottom)
        work = [(vector, 1 << b) for b, (vector, _) in enumerate(self.bottom)]
        pivots = {}
        used = set()
        steps = 0
        for column in range(count):
            row = next((b for b in range(size) if b not in used and work[b][0] >> column & 1), None)
            if row is None:
                continue
            used.add(row)
            steps += 1
            for b in range(size):
                if b != row and work[b][0] >> column & 1:
                    work[b] = (work[b][0] ^ work[row][0], work[b][1] ^ work[row][1])
            pivots[column] = row
        free = [c for c in range(count) if c not in pivots]
        pivot_rows = {column: work[row] for column, row in pivots.items()}

        # HDPC rows over the free columns, with Q over the bottom rows
        h_count = self.params.h
        reduced = []
        q_rows = []
        for h in range(h_count):
            row = list(self.hdpc_rows[h])
            q = [0] * size
            for column, (vector, combination) in pivot_rows.items():
                factor = row[column]
                if not factor:
                    continue
                for c in each_bit(vector):
                    row[c] ^= factor
                for b in each_bit(combination):
                    q[b] ^= factor
            reduced.append([row[c] for c in free])
            q_rows.append(q)
        elimination = len(pivot_rows)

        # Gauss-Jordan of the free part, augmented with the identity
        width = len(free)
        work = [reduced[h] + [1 if i == h else 0 for i in range(h_count)] for h in range(h_count)]
        chosen = []
        gj = 0
        for f in range(width):
            pivot = next((h for h in range(h_count) if h not in chosen and work[h][f]), None)
            if pivot is None:
                return None, (steps, elimination, gj)
            chosen.append(pivot)
            inverse = rfc6330.gf_inv(work[pivot][f])
            work[pivot] = [rfc6330.gf_mul(inverse, v) for v in work[pivot]]
            gj += 1
            for h in range(h_count):
                if h != pivot and work[h][f]:
                    work[h] = gf_row_add(work[h], work[pivot], work[h][f])
                    gj += 1
        matrix = [work[chosen[f]][width:] for f in range(width)]
        return {"pivots": pivot_rows, "free": free, "q": q_rows, "m": matrix}, (steps, elimination, gj)

    # -----------------------------------------------------------------------
    # Output
    # -----------------------------------------------------------------------

    def solve_and_output(self, program, bottoms):
        params = self.params
        solved, (steps, elimination, gj) = self.core_solve()
        program.count("core", "BINARY", steps)
        program.count("core", "ELIM", elimination)
        program.count("core", "GJROW", gj)
        binary = Gate("binary", steps, ops=bottoms)
        if self.options.elim == "rows" or solved is None:
            # the ten HDPC rows take one pivot a cycle, Q included
            elim = Gate("elim", elimination, before=[self.coef_gate, binary])
            fold_gates = [elim] * len(self.bottom)
        else:
            # one column of A, then of Q, a cycle from a column multiplexer over the HDPC rows
            start = Gate("start", 0, before=[self.coef_gate, binary])
            free = solved["free"]
            pivots = solved["pivots"].values()
            cycles = sum(1 + sum(1 for vector, _ in pivots if vector >> column & 1) for column in free)
            elim = Gate("elim", cycles, before=[start])
            fold_gates = []
            for b in range(len(self.bottom)):
                cycles += max(1, sum(1 for _, combination in pivots if combination >> b & 1))
                fold_gates.append(Gate("q", cycles, before=[start]))
            program.count("core", "ELIM", cycles - elimination)
        self.fold_gates = fold_gates
        final = Gate("gj", math.ceil(gj / self.options.gj_rate), before=[elim])
        program.gates = {"coef": self.coef_gate, "binary": binary, "elim": elim, "gj": final}
        if solved is None:
            self.run(program)
            self.state = "COLLECT"
            return False

        # each lost symbol: pulled part E, inactive vector v
        lost = []
        for isi in range(params.k):
            if isi in self.received_isi:
                continue
            sources, vector = self.split(rfc6330.lt_row(params, self.tables, isi))
            lost.append((isi, sources, vector))
        first_output = len(program.ops)

        free = solved["free"]
        mode = self.options.output
        if mode == "best":
            mode = "lost" if len(lost) <= len(free) else "free"
        needed = {column for _, sources, _ in lost for column in sources}
        room = min(len(self.free), self.options.block_slots - (self.options.slots - len(self.free)))
        spare = room + sum(1 for c in self.y_slot if c not in needed)
        if mode == "free" and spare < len(free):
            mode = "direct"
        self.output_mode = mode
        self.chain_isi = {}
        if mode == "direct":
            self.output_direct(program, solved, lost, final)
        else:
            self.output_fold(program, solved, lost, final, elim, binary, mode == "lost")

        # the builder makes each lost row that is not kept, after the MT pairs of a new K', and every
        # other cycle when it also builds the rows of a next block bound in the tail
        if self.aword is not None:
            unkept = [isi for isi, _, _ in lost if not self.aword.kept(isi)]
        elif self.options.row_cache == "cold":
            unkept = [isi for isi, _, _ in lost]
        else:
            unkept = []
        begin = self.tail_start
        if self.options.row_cache == "cold" and self.options.mt == "kept":
            begin += MT_CALLS * (params.kprime + params.s)
        share = 2 if self.options.bind == "tail" else 1
        built = {isi: begin + share * self.options.build_cycles * (i + 1) for i, isi in enumerate(unkept)}
        for op in program.ops[first_output:]:
            if self.chain_isi.get(op.chain) in built:
                op.earliest = max(op.earliest, built[self.chain_isi[op.chain]])
        if self.options.overlap:
            self.add_next_block(program, final)
        self.run(program)
        self.state = "DONE"
        return True

    def add_next_block(self, program, ranked):
        """Symbols of a next block, written into slots that this block does not hold or no longer needs.

        Free slots go first, then pulled symbols that no output reads, then the slots of the output in
        program order, each from the pair that has given the next block fewer slots. A write waits for
        every earlier read of its slot and for the end of the HDPC stream. With bind "rank" the next
        block is taken once the core has full rank, with bind "tail" from the K'-th row, and its symbols
        are written no earlier than they arrive.
        """
        rng = random.Random(len(program.ops))
        output = [op.read if op.read is not None else op.write for op in program.ops
                  if op.part == "output" and (op.read is not None or op.write is not None)]
        late = []
        for slot in output:
            if slot not in late:
                late.append(slot)
        early = [self.y_slot[c] for c in sorted(self.y_slot) if self.y_slot[c] not in late]
        early += [slot for _, slot in self.bottom if slot is not None and slot not in late and slot not in early]
        last_hdpc = program.streams["hdpc"][-1] if program.streams["hdpc"] else None
        options = self.options

        # arrival cycles: given by the workload, or paced from the K'-th row of this block
        arrivals = self.next_arrivals
        if arrivals is None:
            count = self.received
            if options.arrival is None:
                arrivals = [None] * count
            else:
                hold = self.holds[-1] if self.holds else options.hold(1)
                arrivals = [self.tail_begin - hold + options.arrival * (i + 1) for i in range(count)]
        candidates = self.next_slots(sorted(self.free), early, late, len(arrivals))
        self.next_taken = len(candidates)
        self.next_pace = options.beat_cycles
        self.next_ops = []

        # without kept rows every next row is built, after the builder has made this block's MT pairs and lost rows
        builder_free = 0
        if options.row_cache == "cold" and options.bind == "rank":
            self.next_pace = max(self.next_pace, options.build_cycles)
            lost = self.params.k - len(self.received_isi)
            builder_free = self.tail_start + MT_CALLS * (self.params.kprime + self.params.s) + options.build_cycles * lost
        previous = None
        for slot, arrival in zip(candidates, arrivals):
            gate = ranked if options.bind == "rank" else None
            op = program.add("collect", "NEXT", "next", write=slot, factor=rng.getrandbits(512), gate=gate)
            op.earliest = builder_free if arrival is None else max(builder_free, arrival)
            op.arrival = arrival
            if slot not in self.free and last_hdpc is not None:
                op.depends.append(last_hdpc)
            if previous is not None and arrival is None:
                op.pace = (previous, self.next_pace)
            previous = op
            self.next_ops.append(op)

    def next_slots(self, free, early, late, count):
        """Slots for the next block in release order, balanced over the pairs."""
        queues = {}
        for rank, slots in enumerate((free, early, late)):
            for slot in slots:
                queues.setdefault(slot // self.options.pair_slots, []).append((rank, slot))
        given = dict.fromkeys(queues, 0)
        chosen = []
        while len(chosen) < count and any(queues.values()):
            ready = [pair for pair in queues if queues[pair]]
            if self.options.slot_policy == "balance" and self.options.bind == "tail":
                pair = min(ready, key=lambda p: (queues[p][0][0], given[p], p))
            else:
                pair = min(ready, key=lambda p: (queues[p][0][0], free.index(queues[p][0][1]) if queues[p][0][0] == 0
                                                 else (early + late).index(queues[p][0][1])))
            chosen.append(queues[pair].pop(0)[1])
            given[pair] += 1
        return chosen

    def bottom_parts(self, solved, vector):
        """Bottom-row weights (binary) and free-column weights of an inactive vector."""
        free = solved["free"]
        t = 0
        g = 0
        for i in each_bit(vector):
            if i in solved["pivots"]:
                pivot_vector, combination = solved["pivots"][i]
                t ^= combination
                for position, column in enumerate(free):
                    if pivot_vector >> column & 1:
                        g ^= 1 << position
            else:
                g ^= 1 << free.index(i)
        return t, g

    def output_direct(self, program, solved, lost, final):
        """Each lost symbol from its pulled part, MACs over the bottom rows and MACH over hd."""
        free = solved["free"]
        matrix = solved["m"]
        h_count = self.params.h
        weight_cycles = 0
        chains = []
        for isi, sources, vector in lost:
            t, g = self.bottom_parts(solved, vector)
            hd_weights = [0] * h_count
            for position in each_bit(g):
                hd_weights = [a ^ b for a, b in zip(hd_weights, matrix[position])]
            bottom_weights = [t >> b & 1 for b in range(len(self.bottom))]
            for h in range(h_count):
                if hd_weights[h]:
                    bottom_weights = gf_row_add(bottom_weights, solved["q"][h], hd_weights[h])
            weight_cycles += 2 + sum(1 for w in hd_weights if w)
            chains.append((isi, sources, bottom_weights, hd_weights))
        program.count("core", "WEIGHT", weight_cycles)
        weights_gate = Gate("weight", weight_cycles, before=[final])
        program.gates["weight"] = weights_gate
        for isi, sources, bottom_weights, hd_weights in chains:
            chain = program.chain()
            self.chain_isi[chain] = isi
            opened = False
            for column in sources:
                program.add("output", "XOR" if opened else "LOAD", chain, read=self.y_slot[column])
                opened = True
            terms = [("slot", self.bottom[b][1], w) for b, w in enumerate(bottom_weights)]
            terms += [("hd", h, w) for h, w in enumerate(hd_weights)]
            for source, where, weight in terms:
                if not weight or where is None:
                    continue
                if not opened:
                    program.add("output", "ZERO", chain)
                    opened = True
                if source == "slot":
                    kind = "XOR" if weight == 1 else "MAC"
                    program.add("output", kind, chain, read=where, factor=weight, gate=weights_gate)
                else:
                    program.add("output", "MACH", chain, hd=where, factor=weight, gate=weights_gate)
            if not opened:
                program.add("output", "ZERO", chain)
            program.add("output", "EMIT", chain, isi=isi)

    def has_room(self):
        return self.free and self.options.slots - len(self.free) < self.options.block_slots

    def spare_slot(self, spare):
        return self.allocate() if self.has_room() else spare.pop(0)

    def output_fold(self, program, solved, lost, final, elim, binary, per_lost):
        """Folds Q times the bottom rows into hd, then MACH over hd for each lost symbol or for C_F."""
        free = solved["free"]
        matrix = solved["m"]
        h_count = self.params.h
        used = [h for h in range(h_count) if any(matrix[f][h] for f in range(len(free)))]
        needed = {column for _, sources, _ in lost for column in sources}
        spare = [self.y_slot[c] for c in sorted(self.y_slot) if c not in needed]

        # pulled part and bottom-row part of each lost symbol, stored while the core is solved
        partial = []
        for isi, sources, vector in lost:
            t, g = self.bottom_parts(solved, vector)
            reads = [(self.y_slot[column], None) for column in sources]
            reads += [(self.bottom[b][1], binary) for b in each_bit(t) if self.bottom[b][1] is not None]
            room = min(len(self.free), self.options.block_slots - (self.options.slots - len(self.free)))
            if len(reads) < 2 or room + len(spare) <= len(free):
                partial.append((isi, reads, g))
                continue
            chain = program.chain()
            self.chain_isi[chain] = isi
            for index, (slot, gate) in enumerate(reads):
                program.add("output", "XOR" if index else "LOAD", chain, read=slot, gate=gate)
            slot = self.spare_slot(spare)
            program.add("output", "STORE", chain, write=slot)
            partial.append((isi, [(slot, None)], g))

        # hd of the used HDPC rows gets Q times the bottom rows
        hdpc_last = program.streams["hdpc"][-1] if program.streams["hdpc"] else None
        if self.options.fold == "bus":
            # one bottom row a time in the fold register, times alpha^k on the bus, into the hd rows
            # whose weight has bit k set
            for b in range(len(self.bottom)):
                slot = self.bottom[b][1]
                if slot is None:
                    continue
                first = True
                for bit in range(8):
                    mask = sum(1 << h for h in used if solved["q"][h][b] >> bit & 1)
                    if mask:
                        program.add("output", "HFOLD", "fold", read=slot if first else None, factor=mask,
                                    column=bit, gate=self.fold_gates[b])
                        first = False
        else:
            for h in used:
                for b, weight in enumerate(solved["q"][h]):
                    slot = self.bottom[b][1]
                    if weight and slot is not None:
                        program.add("output", "MACD", "fold", read=slot, hd=h, factor=weight,
                                    gate=self.fold_gates[b])

        # few lost symbols: each takes its own weights over hd, so no free-column symbol is stored
        if per_lost:
            weights_gate = Gate("weight", len(partial), before=[final])
            program.gates["weight"] = weights_gate
            program.count("core", "WEIGHT", len(partial))
            for isi, reads, g in partial:
                chain = program.chain()
                self.chain_isi[chain] = isi
                for index, (slot, gate) in enumerate(reads):
                    program.add("output", "XOR" if index else "LOAD", chain, read=slot, gate=gate)
                weights = [0] * h_count
                for position in each_bit(g):
                    weights = [a ^ b for a, b in zip(weights, matrix[position])]
                opened = bool(reads)
                for h, weight in enumerate(weights):
                    if weight:
                        if not opened:
                            program.add("output", "ZERO", chain)
                            opened = True
                        program.add("output", "MACH", chain, hd=h, factor=weight, gate=weights_gate)
                if not opened:
                    program.add("output", "ZERO", chain)
                program.add("output", "EMIT", chain, isi=isi)
            return

        # free-column symbols
        free_slots = []
        for f in range(len(free)):
            slot = self.spare_slot(spare)
            free_slots.append(slot)
            chain = program.chain()
            program.add("output", "ZERO", chain)
            for h in range(h_count):
                if matrix[f][h]:
                    program.add("output", "MACH", chain, hd=h, factor=matrix[f][h], gate=final)
            program.add("output", "STORE", chain, write=slot)

        # lost symbols
        for isi, reads, g in partial:
            chain = program.chain()
            self.chain_isi[chain] = isi
            reads = reads + [(free_slots[position], None) for position in each_bit(g)]
            for index, (slot, gate) in enumerate(reads):
                program.add("output", "XOR" if index else "LOAD", chain, read=slot, gate=gate)
            if not reads:
                program.add("output", "ZERO", chain)
            program.add("output", "EMIT", chain, isi=isi)

    # -----------------------------------------------------------------------
    # Schedule and replay
    # -----------------------------------------------------------------------

    def run(self, program):
        start = self.busy
        end, owner = Scheduler(program, self.options, start).run()
        emitted, self.hd = execute(program, self.slots, self.params, self.tables, self.hd)
        self.recovered.update(emitted)
        for part in PARTS:
            self.owner[part] += owner[part]
            for kind in KINDS:
                self.counts[part][kind] += program.counts[part][kind]
        self.busy = end
        self.program = program

    def retry(self, row):
        """A symbol after a short core joins the bottom rows, and the core is solved again."""
        self.tail_attempts += 1
        self.state = "TAIL"
        program = self.new_program()
        self.bottom_row(program, row)
        self.coef_gate = Gate("coef", 0)
        bottoms = list(program.ops)
        return self.solve_and_output(program, bottoms)


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------


class ScheduleResult:
    def __init__(self, block, status):
        self.status = status
        self.params = block.params
        self.used = block.received
        self.recovered = {isi: symbol_bytes(value) for isi, value in block.recovered.items()}
        self.counts = block.counts
        self.owner = dict(block.owner)
        self.busy = block.busy
        self.next_lag = 0
        self.next_stall = 0
        self.tail_length = None
        self.hidden = 0
        if status == "done":
            self.tail_length = block.busy - block.tail_begin
        if block.options.overlap and status == "done":
            # this block's own symbols came in during the previous tail, the next block's during this one;
            # the steady state takes the same count hidden, and each later symbol costs its hold
            ops = block.next_ops
            self.hidden = sum(1 for op in ops if op.issue < block.busy)
            if block.options.arrival is None:
                left = (block.received - self.hidden) * block.next_pace
            else:
                left = sum(block.holds[self.hidden:])
            self.busy = block.busy - block.own_collect + left
            self.owner["collect"] += left - block.own_collect

            # a write later than the arrival of the second symbol after it fills the input buffer
            arrivals = [op.arrival for op in ops]
            for index, op in enumerate(ops):
                if arrivals[index] is None:
                    continue
                self.next_lag = max(self.next_lag, op.issue - arrivals[index])
                if index + 2 < len(ops) and op.issue > arrivals[index + 2]:
                    self.next_stall += op.issue - arrivals[index + 2]
        self.tail_attempts = block.tail_attempts
        self.peak_slots = block.peak_slots
        self.inactive = len(block.inactive)
        self.bottom_rows = len(block.bottom)
        self.output_mode = block.output_mode
        self.program = getattr(block, "program", None)
        self.reported = list(block.reported)
        self.vector_writes = block.vector_writes
        self.end = block.busy
        self.tail_begin = block.tail_begin
        self.next_slots = [op.write for op in block.next_ops]
        hdpc = self.program.streams["hdpc"] if self.program is not None else []
        self.walk_end = max([op.done for op in hdpc if op.done is not None], default=None)


def decode_block(k, tables, arrivals, options=None):
    """arrivals: iterable of (esi, 64-byte data) in arrival order."""
    block = BlockSchedule(k, tables, options)
    for esi, data in arrivals:
        if block.accept(esi, data):
            return ScheduleResult(block, "done")
    return ScheduleResult(block, "short")


# ---------------------------------------------------------------------------
# Budget
# ---------------------------------------------------------------------------


def ordered(block, order, rng):
    """Arrivals in source order (received sources, then repairs), random order, or repairs first."""
    if order == "source":
        return list(block.arrivals_limited(block.k - len(block.lost) + 64))
    arrivals = list(block.arrivals_limited(block.k - len(block.lost) + 40))
    if order == "random":
        rng.shuffle(arrivals)
        return arrivals
    return [a for a in arrivals if a[0] >= block.k] + [a for a in arrivals if a[0] < block.k]


def measure(kprime, blocks, seed, loss, tables, options, order="source"):
    """Decodes blocks at K = K' and checks every recovered symbol; returns sums over the blocks."""
    rng = random.Random("%d-%d" % (seed, kprime))
    order_rng = random.Random("%d-%d-order" % (seed, kprime))
    total = {"owner": dict.fromkeys(PARTS, 0), "counts": {part: dict.fromkeys(KINDS, 0) for part in PARTS},
             "received": 0, "busy": 0, "inactive": 0, "bottom": 0, "attempts": 0, "peak": 0, "lost": 0,
             "modes": {}, "stall": 0, "lag": 0, "vector": 0, "hidden": 0, "tail": 0, "worst": 0.0}
    for _ in range(blocks):
        block = LossyBlock(rng, kprime, tables, loss)
        arrivals = list(ordered(block, order, order_rng))
        result = decode_block(kprime, tables, arrivals, options)
        assert result.status == "done"

        # in another order the block may complete before every received source is in
        received = {esi for esi, _ in arrivals[:result.used]}
        lost = [esi for esi in range(kprime) if esi not in received]
        assert sorted(result.recovered) == lost
        total["stall"] += result.next_stall
        total["lag"] = max(total["lag"], result.next_lag)
        total["vector"] += result.vector_writes
        total["hidden"] += result.hidden
        total["tail"] += result.tail_length or 0
        total["worst"] = max(total["worst"], result.busy / result.used)
        for esi in lost:
            assert result.recovered[esi] == block.source[esi], "recovered symbol differs from the source"
        for part in PARTS:
            total["owner"][part] += result.owner[part]
            for kind in KINDS:
                total["counts"][part][kind] += result.counts[part][kind]
        total["received"] += result.used
        total["busy"] += result.busy
        total["inactive"] += result.inactive
        total["bottom"] += result.bottom_rows
        total["attempts"] += result.tail_attempts
        total["peak"] = max(total["peak"], result.peak_slots)
        total["lost"] += len(lost)
        total["modes"][result.output_mode] = total["modes"].get(result.output_mode, 0) + 1
    assert sum(total["owner"].values()) == total["busy"]
    return total


def report(kprime_list, blocks, seed, loss, lanes_list, output, revised_schedule=False, order="source"):
    tables = rfc6330.make_tables()

    def make(lanes, **changes):
        if revised_schedule:
            return revised(lanes=lanes, output=output, **changes)
        return Options(lanes=lanes, output=output, **changes)

    print("%s schedule, loss %.2f, %d blocks per K', seed %d, output %s, order %s"
          % ("revised whole-block" if revised_schedule else "whole-block", loss, blocks, seed, output, order))
    for kprime in kprime_list:
        results = {lanes: measure(kprime, blocks, seed, loss, tables, make(lanes), order)
                   for lanes in lanes_list}
        first = results[lanes_list[0]]
        print()
        print("K' = %d: %.1f symbols received, %.1f lost, %.1f inactive columns, %.1f bottom rows, "
              "%.2f tail attempts, peak %d slots, output %s"
              % (kprime, first["received"] / blocks, first["lost"] / blocks, first["inactive"] / blocks,
                 first["bottom"] / blocks, first["attempts"] / blocks, first["peak"],
                 ", ".join("%s %d" % item for item in sorted(first["modes"].items()))))
        if revised_schedule:
            print("  tail %.1f cycles from the K'-th row, next-block symbols written in it %.1f, vector writes %.1f, "
                  "latest next-block write %d cycles after its arrival, ingress waits %d cycles"
                  % (first["tail"] / blocks, first["hidden"] / blocks, first["vector"] / blocks, first["lag"],
                     first["stall"]))
        kinds = [kind for kind in KINDS if any(first["counts"][part][kind] for part in PARTS)]
        print("  %-8s" % "part" + "".join("%7s" % kind[:6] for kind in kinds)
              + "".join("  cyc/L%-3d" % lanes for lanes in lanes_list))
        for part in PARTS + ("total",):
            parts = PARTS if part == "total" else (part,)
            line = "  %-8s" % part
            line += "".join("%7.1f" % (sum(first["counts"][p][kind] for p in parts) / blocks) for kind in kinds)
            for lanes in lanes_list:
                line += "  %8.1f" % (sum(results[lanes]["owner"][p] for p in parts) / blocks)
            print(line)
        print("  cycles per received symbol:" + "".join(
            "  LANES %d: %.2f" % (lanes, results[lanes]["busy"] / results[lanes]["received"]) for lanes in lanes_list)
            + "  (worst block %.2f)" % first["worst"])

        # the same blocks with one thing changed
        if revised_schedule:
            variants = (("rows built (new K')", dict(row_cache="cold")),
                        ("rows built in six cycles", dict(row_cache="cold", build_cycles=TUPLE_CALLS)),
                        ("one Gauss-Jordan row and one fold step a cycle", dict(gj_rate=1, fold_rate=1)),
                        ("peel pick in one cycle", dict(peel_turnaround=2, stuck_cycles=1)))
        else:
            variants = (("next block after the tail", dict(overlap=False)),
                        ("rows built, next block in the tail", dict(row_cache="cold")),
                        ("rows built, next block after the tail", dict(row_cache="cold", overlap=False)))
        for name, changes in variants:
            line = "  %s:" % name
            for lanes in lanes_list:
                total = measure(kprime, blocks, seed, loss, tables, make(lanes, **changes), order)
                line += "  LANES %d: %.2f" % (lanes, total["busy"] / total["received"])
            print(line)


def budget_table(blocks, seed, loss, lanes=32, order="source"):
    """Cycles per received symbol of the revised schedule at every K', rows kept and rows built."""
    tables = rfc6330.make_tables()
    print("revised whole-block schedule at every K', loss %.2f, %d blocks, seed %d, LANES %d, order %s"
          % (loss, blocks, seed, lanes, order))
    print("  %4s %9s %9s %9s %9s" % ("K'", "kept", "built", "tail", "worst"))
    for kprime in rfc6330.KPRIME_VALUES:
        kept = measure(kprime, blocks, seed, loss, tables, revised(lanes=lanes), order)
        built = measure(kprime, blocks, seed, loss, tables, revised(lanes=lanes, row_cache="cold"), order)
        print("  %4d %9.2f %9.2f %9.1f %9.2f" % (kprime, kept["busy"] / kept["received"],
                                                built["busy"] / built["received"], kept["tail"] / blocks,
                                                kept["worst"]))


def main():
    parser = argparse.ArgumentParser(description="Cycle counts of the whole-block decode schedule")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=10)
    parser.add_argument("--loss", type=float, default=0.10)
    parser.add_argument("--kprime", type=int, nargs="+", default=[42, 101])
    parser.add_argument("--lanes", type=int, nargs="+", default=[32, 40])
    parser.add_argument("--output", choices=("best", "direct", "lost", "free"), default="best")
    parser.add_argument("--order", choices=("source", "random", "repair"), default="source")
    parser.add_argument("--revised", action="store_true", help="the schedule after the review")
    parser.add_argument("--every-kprime", action="store_true", help="revised schedule at all 23 K' values")
    args = parser.parse_args()
    if args.every_kprime:
        budget_table(args.blocks, args.seed, args.loss, args.lanes[0], args.order)
        return
    report(args.kprime, args.blocks, args.seed, args.loss, args.lanes, args.output, args.revised, args.order)


if __name__ == "__main__":
    main()
