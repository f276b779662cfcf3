# ---------------------------------------------------------------------------
# budget.py   Operation counts and cycles per received symbol
# ---------------------------------------------------------------------------

import argparse
import random

from model import decoder
from model import rfc6330
from model import schedule
from model.blocks import LossyBlock


def measure(kprime, blocks, seed, loss, lanes, tables, options):
    rng = random.Random("%d-%d" % (seed, kprime))
    total = decoder.Counts(lanes)
    failures = 0
    for _ in range(blocks):
        block = LossyBlock(rng, kprime, tables, loss)
        result = decoder.decode_block(kprime, tables, block.arrivals(), lanes, **options)
        assert result.status == "done"
        assert sorted(result.recovered) == block.lost
        for esi in block.lost:
            if result.recovered[esi] != block.source[esi]:
                failures += 1
        total.add(result.counts)
    assert failures == 0, "recovered symbols differ from the source"
    return total


def report(kprime_list, blocks, seed, loss, lanes_list, options):
    tables = rfc6330.make_tables()
    print(", ".join("%s %s" % (name.replace("_", " "), value) for name, value in options.items())
          + ", loss %.2f, %d blocks per K', seed %d" % (loss, blocks, seed))
    for kprime in kprime_list:
        counts = measure(kprime, blocks, seed, loss, lanes_list[0], tables, options)
        received = counts.received / blocks
        print()
        print("K' = %d: %.1f symbols received per block, %.2f dependent rows (%.1f operations), %.2f tail attempts"
              % (kprime, received, counts.dependent_rows / blocks, counts.wasted_ops / blocks,
                 counts.tail_attempts / blocks))
        kinds = [kind for kind in decoder.SYMBOL_KINDS + decoder.SEQUENCER_KINDS
                 if any(counts.ops[part][kind] for part in decoder.PARTS)]
        print("  forward steps by row: " + ", ".join("%s %.1f" % (kind, value / blocks)
                                                    for kind, value in counts.row_steps.items())
              + "; pivot swaps %.1f, zero rows opened by LOAD %.1f" % (counts.swaps / blocks, counts.pivot_loads / blocks))
        print("  %-9s %7s " % ("part", "steps") + " ".join("%7s" % kind for kind in kinds)
              + "".join("  cyc/L%-3d" % lanes for lanes in lanes_list))
        for part in decoder.PARTS + ("total",):
            parts = decoder.PARTS if part == "total" else (part,)
            steps = sum(counts.steps[p] for p in parts) / blocks
            line = "  %-9s %7.1f " % (part, steps)
            line += " ".join("%7.1f" % (sum(counts.ops[p][kind] for p in parts) / blocks) for kind in kinds)
            for lanes in lanes_list:
                counts.lanes = lanes
                cycles = sum(counts.cycles(p) for p in parts) / blocks
                line += "  %8.1f" % cycles
            print(line)
        line = "  cycles per received symbol:"
        for lanes in lanes_list:
            counts.lanes = lanes
            line += "  LANES %d: %.2f" % (lanes, counts.total_cycles() / counts.received)
        print(line)
        line = "  symbol unit only (sequencer overlapped):"
        for lanes in lanes_list:
            counts.lanes = lanes
            cycles = sum(counts.symbol_cycles(p) for p in decoder.PARTS)
            line += "  LANES %d: %.2f" % (lanes, cycles / counts.received)
        print(line)
        counts.lanes = lanes_list[0]
        total = counts.total_cycles()
        print("  tail variant, LANES %d: HDPC symbol pass inside a coefficient walk of one column per cycle %.2f"
              % (lanes_list[0], (total - counts.overlap_saving()) / counts.received))
        print("  not applied, two LOAD/XOR per cycle in back-substitution and re-encode: "
              + ", ".join("%s %.2f" % (name, (total - counts.pair_saved[name]) / counts.received)
                          for name in decoder.PAIR_VARIANTS))


def main():
    parser = argparse.ArgumentParser(description="Per-part operation counts of the engine decode")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=50)
    parser.add_argument("--loss", type=float, default=0.10)
    parser.add_argument("--kprime", type=int, nargs="+", default=[10, 20, 42, 69, 101])
    parser.add_argument("--lanes", type=int, nargs="+", default=[32, 40])
    parser.add_argument("--pivot-rule", choices=("lowest", "highest", "pifirst"), default="lowest")
    parser.add_argument("--ldpc-order", choices=("first", "reverse", "late"), default="late")
    parser.add_argument("--swap-rule", choices=("weight", "none"), default="weight")
    parser.add_argument("--weight-limit", type=int, default=decoder.WEIGHT_LIMIT)
    parser.add_argument("--zero-load", choices=("on", "off"), default="on")
    parser.add_argument("--slot-pair", choices=("high", "low"), default="high")
    parser.add_argument("--schedule", choices=("echelon", "block", "revised"), default="echelon")
    args = parser.parse_args()
    if args.schedule in ("block", "revised"):
        schedule.report(args.kprime, args.blocks, args.seed, args.loss, args.lanes, "best",
                        revised_schedule=args.schedule == "revised")
        return
    options = {
        "pivot_rule": args.pivot_rule,
        "ldpc_order": args.ldpc_order,
        "swap_rule": args.swap_rule,
        "weight_limit": args.weight_limit,
        "zero_load": args.zero_load == "on",
        "slot_pair": args.slot_pair,
    }
    report(args.kprime, args.blocks, args.seed, args.loss, args.lanes, options)


if __name__ == "__main__":
    main()
