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

# A symbol enters as two 256-bit beats, and the engine holds work in both cycles
BEAT_CYCLES = 2

# Inactive columns the coefficient vectors hold
INACTIVE_LIMIT = 32

# Busy cycles of a block, in the order they are reported
PARTS = ("collect", "peel", "pull", "bottom", "hdpc", "core", "output")

KINDS = ("INGRESS", "ROW", "PEEL", "STUCK", "LOAD", "ZERO", "XOR", "STORE", "MAC", "MACD", "MACH", "EMIT",
         "HCLR", "HSTEP", "HSTEPZ", "HLAST", "HADD", "HFOLD", "NEXT", "COEF", "BINARY", "ELIM", "GJROW",
         "WEIGHT")

# Contents of a slot that was allocated but never written
UNWRITTEN = (1 << 512) - 1


class ScheduleError(AssertionError):
    pass


class Options:
    """Hardware choices that change the cycle count, never the result.

    row_cache "warm" keeps the rows of the previous block of the same K' in the A-words, "cold" builds
    every row. overlap takes the next block's symbols during the tail.
    """

    def __init__(self, lanes=32, issue_width=2, stuck_rule="heavy", store_distance=2, output="best",
                 peel_rate=2, ldpc="peel", fold="bus", interleave=True, fold_rate=1, gj_rate=1,
                 accumulators=ACCUMULATORS, slot_policy="balance", read_window=4, row_cache="warm",
                 inactive_limit=INACTIVE_LIMIT, elim="rows", beat_cycles=BEAT_CYCLES, overlap=True):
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
                 "depends", "gate", "earliest", "pace", "issue", "done")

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
        if kind in ("STORE", "NEXT"):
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
    """Issues a program on two bank pairs, four accumulators, the lanes, the HDPC unit and the sequencer.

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

    def depends_ready(self, op, cycle):
        if cycle < op.earliest:
            return False
        if op.pace is not None and (op.pace[0].issue is None or cycle < op.pace[0].issue + op.pace[1]):
            return False
        for other in op.depends:
            if other.issue is None:
                return False
            if other.kind == "STORE" and cycle < other.issue + self.options.store_distance:
                return False
            if other.kind != "STORE" and cycle <= other.issue:
                return False
        if op.gate is not None:
            opened = op.gate.update(self.start)
            if opened is None or cycle < opened:
                return False
        return True

    def port_free(self, op, cycle):
        if op.read is not None and (op.read >> 6, cycle) in self.port:
            return False
        if op.kind == "NEXT" and (op.write >> 6, cycle) in self.port:
            return False
        if op.kind == "STORE" and (op.write >> 6, cycle + 1) in self.port:
            return False
        return True

    def lanes_ready(self, op, cycle):
        return op.kind not in ("MAC", "MACD", "MACH") or self.lanes_free < cycle + 1

    def take(self, op, cycle):
        if op.read is not None:
            self.port.add((op.read >> 6, cycle))
        if op.kind == "NEXT":
            self.port.add((op.write >> 6, cycle))
        if op.kind == "STORE":
            self.port.add((op.write >> 6, cycle + 1))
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
        if op.kind in ("STORE", "EMIT"):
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
        owner = dict.fromkeys(PARTS, 0)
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
                owner["core" if gated else oldest.part] += 1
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
                    if op.kind in ("STORE", "EMIT", "ZERO"):
                        break
                if heads[c] == len(chain):
                    active.remove(c)

            ops = program.streams["next"]
            if stream_heads["next"] < len(ops):
                op = ops[stream_heads["next"]]
                if self.depends_ready(op, cycle) and self.port_free(op, cycle):
                    self.take(op, cycle)
                    stream_heads["next"] += 1
                    remaining -= 1
            cycle += 1
        end = max([cycle] + [op.done for op in program.ops])
        if program.ops:
            owner[program.ops[-1].part] += end - cycle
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

    def __init__(self, k, tables, options=None):
        self.params = rfc6330.BlockParams(k)
        self.tables = tables
        self.options = options or Options()
        self.slots = [None] * SLOTS
        self.free = list(range(SLOTS))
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
        self.next_pace = self.options.beat_cycles
        for isi in range(self.params.k, self.params.kprime):
            self.add_row(rfc6330.lt_row(self.params, tables, isi), None, "padding", isi,
                         cycles=self.build_cycles(isi))
        if self.options.ldpc == "peel":
            for bits in rfc6330.ldpc_rows(self.params):
                self.add_row(bits, None, "ldpc", None, cycles=0)

    def allocate(self):
        if not self.free:
            raise ScheduleError("no free symbol slot")

        # the pair with more free slots, so that both pairs can be read in one cycle
        low = [s for s in self.free if s < 64]
        high = [s for s in self.free if s >= 64]
        if self.options.slot_policy == "lowest":
            slot = min(self.free)
        else:
            slot = min(low) if len(low) >= len(high) else min(high)
        self.free.remove(slot)
        self.slots[slot] = UNWRITTEN
        self.peak_slots = max(self.peak_slots, SLOTS - len(self.free))
        return slot

    def build_cycles(self, isi):
        """Cycles of the row builder for one row; a row kept from a block of the same K' is read from
        its A-word at address ISI."""
        if self.options.row_cache == "warm" and isi < SLOTS:
            return 1
        return TUPLE_CALLS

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
        row = Row(bits, slot, kind, isi, weight, len(self.rows))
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
        slot = self.allocate()
        self.slots[slot] = symbol_int(data)
        self.counts["collect"]["INGRESS"] += 1
        row = self.add_row(rfc6330.lt_row(params, self.tables, isi), slot, "received", isi,
                           cycles=max(self.options.beat_cycles, self.build_cycles(isi)))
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

        # a row read in cycle t updates the counters at the end of t + 1, so picks see it from t + 2
        pending = []
        cycle = 0
        while left or pending:
            for row in [row for pick, row in pending if pick <= cycle - 2]:
                for other in each_bit(row.bits & active):
                    count[other] -= 1
                    holder[other] ^= row.order
            pending = [(pick, row) for pick, row in pending if pick > cycle - 2]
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
        peeled, aside, cycles = self.peel()
        self.peeled = peeled
        program.count("peel", "PEEL", len(peeled))
        program.count("peel", "STUCK", len(aside))
        self.spend("peel", cycles + 2)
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
            for kind in ("PEEL", "STUCK"):
                self.counts["peel"][kind] += program.counts["peel"][kind]
            return False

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
            if self.options.row_cache == "cold":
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
        spare = len(self.free) + sum(1 for c in self.y_slot if c not in needed)
        if mode == "free" and spare < len(free):
            mode = "direct"
        self.output_mode = mode
        self.chain_isi = {}
        if mode == "direct":
            self.output_direct(program, solved, lost, final)
        else:
            self.output_fold(program, solved, lost, final, elim, binary, mode == "lost")

        # without kept rows the builder makes each lost row after the MT pairs
        if self.options.row_cache == "cold":
            built = {isi: self.tail_start + MT_CALLS * (params.kprime + params.s) + TUPLE_CALLS * (i + 1)
                     for i, (isi, _, _) in enumerate(lost)}
            for op in program.ops[first_output:]:
                if op.chain in self.chain_isi:
                    op.earliest = max(op.earliest, built[self.chain_isi[op.chain]])
        if self.options.overlap:
            self.add_next_block(program, final)
        self.run(program)
        self.state = "DONE"
        return True

    def add_next_block(self, program, ranked):
        """Symbols of a next block of the same size, written into slots that this block no longer needs.

        They are taken once the core has full rank. Free slots go first, then pulled symbols that no output
        reads, then the slots of the output in program order. A write waits for every earlier read of its
        slot and for the end of the HDPC stream.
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
        candidates = sorted(self.free) + early + late
        last_hdpc = program.streams["hdpc"][-1] if program.streams["hdpc"] else None
        previous = None
        self.next_taken = min(self.received, len(candidates))
        self.next_pace = self.options.beat_cycles

        # without kept rows every next row is built, after the builder has made this block's MT pairs and lost rows
        builder_free = 0
        if self.options.row_cache == "cold":
            self.next_pace = max(self.next_pace, TUPLE_CALLS)
            lost = self.params.k - len(self.received_isi)
            builder_free = self.tail_start + MT_CALLS * (self.params.kprime + self.params.s) + TUPLE_CALLS * lost
        for index in range(self.next_taken):
            slot = candidates[index]
            # the next block is taken only once this block's core has full rank
            op = program.add("collect", "NEXT", "next", write=slot, factor=rng.getrandbits(512), gate=ranked)
            op.earliest = builder_free
            if slot not in self.free and last_hdpc is not None:
                op.depends.append(last_hdpc)
            if previous is not None:
                op.pace = (previous, self.next_pace)
            previous = op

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

    def spare_slot(self, spare):
        return self.allocate() if self.free else spare.pop(0)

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
            if len(reads) < 2 or len(self.free) + len(spare) <= len(free):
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
        if block.options.overlap and status == "done":
            # this block's own symbols came in during the previous tail, the next block's during this one
            left = (block.received - block.next_taken) * block.next_pace
            self.busy = block.busy - block.own_collect + left
            self.owner["collect"] += left - block.own_collect
        self.tail_attempts = block.tail_attempts
        self.peak_slots = block.peak_slots
        self.inactive = len(block.inactive)
        self.bottom_rows = len(block.bottom)
        self.output_mode = block.output_mode
        self.program = getattr(block, "program", None)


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


def measure(kprime, blocks, seed, loss, tables, options):
    """Decodes blocks at K = K' and checks every recovered symbol; returns sums over the blocks."""
    rng = random.Random("%d-%d" % (seed, kprime))
    total = {"owner": dict.fromkeys(PARTS, 0), "counts": {part: dict.fromkeys(KINDS, 0) for part in PARTS},
             "received": 0, "busy": 0, "inactive": 0, "bottom": 0, "attempts": 0, "peak": 0, "lost": 0,
             "modes": {}}
    for _ in range(blocks):
        block = LossyBlock(rng, kprime, tables, loss)
        result = decode_block(kprime, tables, block.arrivals(), options)
        assert result.status == "done"
        assert sorted(result.recovered) == block.lost
        for esi in block.lost:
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
        total["lost"] += len(block.lost)
        total["modes"][result.output_mode] = total["modes"].get(result.output_mode, 0) + 1
    assert sum(total["owner"].values()) == total["busy"]
    return total


def report(kprime_list, blocks, seed, loss, lanes_list, output):
    tables = rfc6330.make_tables()
    print("whole-block schedule, loss %.2f, %d blocks per K', seed %d, output %s"
          % (loss, blocks, seed, output))
    for kprime in kprime_list:
        results = {lanes: measure(kprime, blocks, seed, loss, tables, Options(lanes=lanes, output=output))
                   for lanes in lanes_list}
        first = results[lanes_list[0]]
        print()
        print("K' = %d: %.1f symbols received, %.1f lost, %.1f inactive columns, %.1f bottom rows, "
              "%.2f tail attempts, peak %d slots, output %s"
              % (kprime, first["received"] / blocks, first["lost"] / blocks, first["inactive"] / blocks,
                 first["bottom"] / blocks, first["attempts"] / blocks, first["peak"],
                 ", ".join("%s %d" % item for item in sorted(first["modes"].items()))))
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
            "  LANES %d: %.2f" % (lanes, results[lanes]["busy"] / results[lanes]["received"]) for lanes in lanes_list))

        # the same blocks without the next block in the tail, and with every row built
        for name, options in (("next block after the tail", dict(overlap=False)),
                              ("rows built, next block in the tail", dict(row_cache="cold")),
                              ("rows built, next block after the tail", dict(row_cache="cold", overlap=False))):
            line = "  %s:" % name
            for lanes in lanes_list:
                total = measure(kprime, blocks, seed, loss, tables, Options(lanes=lanes, output=output, **options))
                line += "  LANES %d: %.2f" % (lanes, total["busy"] / total["received"])
            print(line)


def main():
    parser = argparse.ArgumentParser(description="Cycle counts of the whole-block decode schedule")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=10)
    parser.add_argument("--loss", type=float, default=0.10)
    parser.add_argument("--kprime", type=int, nargs="+", default=[42, 101])
    parser.add_argument("--lanes", type=int, nargs="+", default=[32, 40])
    parser.add_argument("--output", choices=("best", "direct", "lost", "free"), default="best")
    args = parser.parse_args()
    report(args.kprime, args.blocks, args.seed, args.loss, args.lanes, args.output)


if __name__ == "__main__":
    main()
