# ---------------------------------------------------------------------------
# workload_budget.py   Engine and ingress cycles of the sustained workload
# ---------------------------------------------------------------------------

import argparse
import os

from model import rfc6330
from model import schedule

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINES = 6

# Ingress beats of one symbol
BEATS = 2


class WorkloadError(AssertionError):
    pass


def read_words(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def read_scenario(name, folder=None):
    """Symbols in arrival order as (flow, sbn, esi, k, idle, data), and the expected symbols by tag."""
    folder = folder or os.path.join(ROOT, "tests", "cases")
    symbols = []
    for word in read_words(os.path.join(folder, name + ".stim.hex")):
        data = (word & ((1 << 512) - 1)).to_bytes(64, "little")
        symbols.append((word >> 560 & 0x1F, word >> 552 & 0xFF, word >> 536 & 0xFFFF, word >> 528 & 0x7F,
                        word >> 512 & 0xFFFF, data))
    expected = {}
    for word in read_words(os.path.join(folder, name + ".expect.hex")):
        expected[(word >> 536 & 0x1F, word >> 528 & 0xFF, word >> 512 & 0xFFFF)] = \
            (word & ((1 << 512) - 1)).to_bytes(64, "little")
    return symbols, expected


class Block:
    def __init__(self, flow, sbn, k):
        self.flow = flow
        self.sbn = sbn
        self.k = k
        self.kprime = rfc6330.BlockParams(k).kprime
        self.symbols = []
        self.arrivals = []
        self.engine = None
        self.result = None


def union_length(intervals):
    total = 0
    reach = None
    for start, end in sorted(intervals):
        if reach is None or start > reach:
            total += end - start
            reach = end
        elif end > reach:
            total += end - reach
            reach = end
    return total


def bind(symbols):
    """Arrival cycles with no ingress wait, and the dispatcher's binding.

    A flow's next block is bound to the engine of its previous block from that block's K'-th row; a
    block with no such engine takes an idle one. An engine holds at most two blocks.
    """
    blocks = {}
    order = []
    cycle = 0
    for flow, sbn, esi, k, idle, data in symbols:
        cycle += idle
        key = (flow, sbn)
        if key not in blocks:
            blocks[key] = Block(flow, sbn, k)
            order.append(blocks[key])
        blocks[key].symbols.append((esi, data))
        blocks[key].arrivals.append(cycle)
        cycle += BEATS
    chains = []
    last_of_flow = {}
    for block in order:
        previous = last_of_flow.get(block.flow)
        if previous is not None and block.arrivals[0] > previous.arrivals[-1]:
            block.engine = previous.engine
        else:
            block.engine = len(chains)
            chains.append([])
        if block.engine >= ENGINES:
            raise WorkloadError("block %d of flow %d finds no engine" % (block.sbn, block.flow))
        chains[block.engine].append(block)
        last_of_flow[block.flow] = block
    return chains, cycle


def run_chain(chain, tables, options, expected, halves=2):
    """Decodes one engine's blocks in order and returns its busy intervals and ingress waits."""
    store = schedule.RowStore(halves)
    intervals = []
    placement = []
    previous = None
    stall = 0
    mt_kprime = None
    for index, block in enumerate(chain):
        following = chain[index + 1] if index + 1 < len(chain) else None
        rows = store.open(block.kprime)

        # MT pairs of a new K' are made in the builder's free cycles after the previous walk
        mt_ready = None
        if block.kprime != mt_kprime:
            begin = block.arrivals[0]
            if previous is not None and previous.result.walk_end is not None:
                begin = max(begin, previous.result.walk_end)
            params = rfc6330.BlockParams(block.k)
            mt_ready = begin + 2 * schedule.MT_CALLS * (params.kprime + params.s)
        not_before = previous.result.end if previous is not None else None
        if previous is not None and following is not None and following.arrivals[0] < previous.result.end:
            raise WorkloadError("engine %d would hold three blocks" % block.engine)
        decoder = schedule.BlockSchedule(block.k, tables, options, rows=rows, placement=placement,
                                         arrivals=block.arrivals, not_before=not_before,
                                         next_arrivals=following.arrivals if following else [], mt_ready=mt_ready)
        done = False
        for esi, data in block.symbols:
            if decoder.accept(esi, data):
                done = True
                break
        if not done:
            raise WorkloadError("block %d of flow %d does not complete" % (block.sbn, block.flow))
        result = schedule.ScheduleResult(decoder, "done")
        for esi, data in result.recovered.items():
            if expected.get((block.flow, block.sbn, esi)) != data:
                raise WorkloadError("block %d of flow %d recovers ESI %d wrongly" % (block.sbn, block.flow, esi))
        missing = [key for key in expected if key[:2] == (block.flow, block.sbn) and key[2] not in result.recovered]
        if missing:
            raise WorkloadError("block %d of flow %d misses %d symbols" % (block.sbn, block.flow, len(missing)))
        block.result = result
        block.rows_built = sum(1 for hold in decoder.holds if hold > options.hold(1))
        block.holds = decoder.holds
        intervals += [(arrival, arrival + hold) for arrival, hold in zip(block.arrivals, decoder.holds)]
        intervals.append((result.tail_begin, result.end))
        stall += result.next_stall
        placement = list(result.next_slots)
        mt_kprime = block.kprime
        rows.close()
        previous = block
    return intervals, stall, store


def simulate(symbols, expected, tables, options, halves=2):
    chains, ingress_end = bind(symbols)
    busy = 0
    stall = 0
    engines = []
    for chain in chains:
        intervals, waits, store = run_chain(chain, tables, options, expected, halves)
        length = union_length(intervals)
        engines.append((length, sum(len(block.symbols) for block in chain), store))
        busy += length
        stall += waits
    count = len(symbols)
    return {
        "chains": chains,
        "engines": engines,
        "engine_cycles_per_symbol": busy / count,
        "ingress_cycles_per_symbol": (ingress_end + stall) / count,
        "stall": stall,
        "busy": busy,
        "symbols": count,
    }


def report(result):
    print("%d symbols, engine busy %d cycles, ingress waits %d cycles"
          % (result["symbols"], result["busy"], result["stall"]))
    for engine, (chain, (busy, count, store)) in enumerate(zip(result["chains"], result["engines"])):
        blocks = ", ".join("K'%d (%d rows built) %.0f-%.0f" % (block.kprime, block.rows_built,
                                                              block.result.tail_begin, block.result.end)
                           for block in chain)
        print("  engine %d: %d symbols, %d busy, %.2f cycles a symbol, rows built %d, kept %d; tails %s"
              % (engine, count, busy, busy / count, store.builds, store.hits, blocks))
    print("engine_cycles_per_symbol %.2f" % result["engine_cycles_per_symbol"])
    print("ingress_cycles_per_symbol %.2f" % result["ingress_cycles_per_symbol"])


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures of the sustained workload under the revised schedule")
    parser.add_argument("--scenario", default="sustained")
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--gj-rate", type=int, default=2)
    parser.add_argument("--fold-rate", type=int, default=2)
    parser.add_argument("--build-cycles", type=int, default=schedule.REVISED_BUILD_CYCLES)
    parser.add_argument("--peel-turnaround", type=int, default=3)
    parser.add_argument("--halves", type=int, default=2)
    args = parser.parse_args()
    tables = rfc6330.make_tables()
    symbols, expected = read_scenario(args.scenario)
    options = schedule.revised(lanes=args.lanes, gj_rate=args.gj_rate, fold_rate=args.fold_rate,
                               build_cycles=args.build_cycles, peel_turnaround=args.peel_turnaround,
                               stuck_cycles=args.peel_turnaround - 1)
    report(simulate(symbols, expected, tables, options, args.halves))


if __name__ == "__main__":
    main()
