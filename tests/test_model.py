# ---------------------------------------------------------------------------
# test_model.py   Checks of the decoder reference model
# ---------------------------------------------------------------------------

import filecmp
import os
import random
import subprocess
import sys

import pytest

from model import decoder
from model import encoder
from model import rfc6330
from model.blocks import LossyBlock, mismatches

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLES = rfc6330.make_tables()


def decode(block):
    return decoder.decode_block(block.k, TABLES, block.arrivals())


# ---------------------------------------------------------------------------
# Arithmetic and tables
# ---------------------------------------------------------------------------


def test_gf_field():
    assert rfc6330.gf_pow_alpha(255) == 1
    assert rfc6330.gf_mul(0x80, 2) == 0x1D
    for value in range(1, 256):
        assert rfc6330.gf_mul(value, rfc6330.gf_inv(value)) == 1


def test_table_words():
    assert [len(table) for table in TABLES] == [256, 256, 256, 256]
    assert all(0 <= word < 1 << 32 for table in TABLES for word in table)


@pytest.mark.parametrize("kprime", rfc6330.KPRIME_VALUES)
def test_constraint_matrix_invertible(kprime):
    assert encoder.is_invertible(rfc6330.BlockParams(kprime), TABLES)


def test_block_parameters():
    params = rfc6330.BlockParams(101)
    assert (params.kprime, params.s, params.h, params.w, params.l, params.p, params.p1) == (101, 17, 10, 113, 128, 15, 17)
    params = rfc6330.BlockParams(33)
    assert (params.kprime, params.l, params.isi(33)) == (36, 57, 36)


# ---------------------------------------------------------------------------
# Tuples and rows
# ---------------------------------------------------------------------------


@pytest.mark.parametrize("k", (10, 42, 101))
def test_tuple_ranges(k):
    params = rfc6330.BlockParams(k)
    for isi in range(300):
        d, a, b, d1, a1, b1 = rfc6330.tuple_of(params, TABLES, isi)
        assert 1 <= d <= params.w - 2
        assert 1 <= a < params.w and 0 <= b < params.w
        assert d1 in (2, 3)
        assert 1 <= a1 < params.p1 and 0 <= b1 < params.p1
        columns = rfc6330.lt_columns(params, TABLES, isi)
        assert len(columns) == d + d1
        assert len(set(columns)) == len(columns)
        assert all(c < params.w for c in columns[:d])
        assert all(params.w <= c < params.l for c in columns[d:])


def test_ldpc_structure():
    params = rfc6330.BlockParams(101)
    rows = rfc6330.ldpc_rows(params)
    for column in range(params.b):
        assert sum(row >> column & 1 for row in rows) in (1, 3)
    for i, row in enumerate(rows):
        assert row >> (params.b + i) & 1


def test_encoder_systematic():
    rng = random.Random(3)
    block = LossyBlock(rng, 33, TABLES)
    for esi in range(33):
        isi = block.encoder.params.isi(esi)
        assert encoder.encode_isi(block.encoder.params, TABLES, block.encoder.intermediate, isi) == block.source[esi]
    for isi in range(33, 36):
        assert encoder.encode_isi(block.encoder.params, TABLES, block.encoder.intermediate, isi) == bytes(64)


# ---------------------------------------------------------------------------
# Decode
# ---------------------------------------------------------------------------


@pytest.mark.parametrize("k", (1, 7, 10, 18, 33, 42, 69, 101))
def test_decode_recovers_source(k):
    rng = random.Random(k)
    for _ in range(4):
        block = LossyBlock(rng, k, TABLES, loss=0.15)
        result = decode(block)
        assert result.status == "done"
        assert mismatches(result, block.source, block.lost) == []


VARIANTS = (
    dict(ldpc_order="first", swap_rule="none", zero_load=False),
    dict(ldpc_order="late", swap_rule="none", zero_load=False),
    dict(ldpc_order="first", swap_rule="weight"),
    dict(pivot_rule="highest", ldpc_order="first"),
    dict(pivot_rule="pifirst", ldpc_order="first", swap_rule="none"),
    dict(weight_limit=3),
)


@pytest.mark.parametrize("options", VARIANTS)
def test_variants_recover_source(options):
    rng = random.Random(7)
    block = LossyBlock(rng, 42, TABLES)
    result = decoder.decode_block(42, TABLES, block.arrivals(), **options)
    assert mismatches(result, block.source, block.lost) == []


def test_variants_complete_on_same_symbol():
    rng = random.Random(8)
    for k in (10, 55, 101):
        block = LossyBlock(rng, k, TABLES)
        used = {decoder.decode_block(k, TABLES, block.arrivals(), **options).used for options in VARIANTS}
        assert used == {decode(block).used}


# ---------------------------------------------------------------------------
# Forward reduction with pivot swaps
# ---------------------------------------------------------------------------


def forward_engine(k, count, seed, **options):
    """Engine after count received symbols, before any tail."""
    rng = random.Random(seed)
    block = LossyBlock(rng, k, TABLES)
    engine = decoder.Engine(k, TABLES, **options)
    engine.start_block()
    for esi, data in block.arrivals_limited(count):
        assert not engine.accept(esi, data)
    return engine, block


def pivot_mismatches(engine, intermediate):
    """Pivot columns whose stored symbol is not the sum of its row's intermediate symbols."""
    bad = []
    for column in range(engine.params.l):
        if not engine.pivot_mask >> column & 1:
            continue
        expected = 0
        for other in range(engine.params.l):
            if engine.pivot_bits[column] >> other & 1:
                expected ^= decoder.symbol_int(intermediate[other])
        if engine.unit.slots[engine.pivot_slot[column]] != expected:
            bad.append(column)
    return bad


@pytest.mark.parametrize("order, count, pivots", (("late", 100, 100), ("first", 90, 107)))
def test_swapped_pivots_hold_their_rows(order, count, pivots):
    engine, block = forward_engine(101, count, 21, ldpc_order=order)
    params = engine.params
    assert engine.counts.swaps > 0
    assert engine.pivots == pivots
    assert pivot_mismatches(engine, block.encoder.intermediate) == []
    for column in range(params.l):
        if engine.pivot_mask >> column & 1:
            bits = engine.pivot_bits[column]
            assert (bits & -bits).bit_length() - 1 == column
            assert engine.pivot_weight[column] == min(bin(bits).count("1"), decoder.WEIGHT_LIMIT)
    slots = [engine.pivot_slot[c] for c in range(params.l) if engine.pivot_mask >> c & 1]
    assert len(set(slots)) == len(slots)


def test_pivot_check_sees_bad_symbol():
    engine, block = forward_engine(42, 30, 22)
    column = next(c for c in range(engine.params.l) if engine.pivot_mask >> c & 1)
    engine.unit.slots[engine.pivot_slot[column]] ^= 1
    assert pivot_mismatches(engine, block.encoder.intermediate) == [column]


def test_ldpc_rows_enter_at_kprime_pivots():
    engine, block = forward_engine(69, 68, 23)
    assert engine.ldpc_pending and engine.pivots == 68
    assert engine.counts.row_steps["ldpc"] == 0
    esi, data = list(block.arrivals_limited(69))[-1]
    assert engine.accept(esi, data)
    assert not engine.ldpc_pending and engine.counts.row_steps["ldpc"] > 0
    assert engine.pivots == 69 + engine.params.s


def test_swaps_shorten_substitution():
    rng = random.Random(24)
    block = LossyBlock(rng, 101, TABLES)
    plain = decoder.decode_block(101, TABLES, block.arrivals(), swap_rule="none")
    swapped = decode(block)
    assert swapped.counts.steps["backsub"] < plain.counts.steps["backsub"]
    assert swapped.counts.total_cycles() < plain.counts.total_cycles()


def test_counts_consistent():
    rng = random.Random(11)
    block = LossyBlock(rng, 101, TABLES)
    result = decode(block)
    counts = result.counts
    params = result.params
    ops = counts.ops
    assert ops["forward"]["INGRESS"] == counts.received == result.used
    steps = counts.steps["forward"]
    assert ops["forward"]["XOR"] + counts.pivot_loads + counts.zero_swaps == steps == sum(counts.row_steps.values())
    assert counts.swaps > 0 and counts.pivot_loads > 0
    assert 0 < counts.walk_saved < counts.cycles("hdpc")
    assert 0 < counts.pair_saved["slot_inorder"] <= counts.pair_saved["slot_reorder"]
    assert counts.pair_saved["slot_reorder"] <= ops["backsub"]["XOR"] + ops["reencode"]["XOR"]
    assert ops["backsub"]["XOR"] == counts.steps["backsub"]
    assert ops["backsub"]["LOAD"] == ops["backsub"]["STORE"]
    assert ops["hdpc"]["HSTEP"] + ops["hdpc"]["HSTEPZ"] == params.kprime + params.s - 1
    assert ops["hdpc"]["HLAST"] == ops["hdpc"]["HCLR"] == 1
    free = params.l - (params.l - params.h)
    assert ops["dense"]["STORE"] == ops["dense"]["ZERO"] == free
    assert ops["reencode"]["EMIT"] == len(block.lost)
    assert counts.tail_attempts == 1
    assert result.peak_slots <= decoder.SLOTS
    total = sum(counts.cycles(part) for part in decoder.PARTS)
    assert total == counts.total_cycles()
    counts.lanes = 32
    mach_32 = counts.cycles("dense")
    counts.lanes = 64
    assert mach_32 - counts.cycles("dense") == ops["dense"]["MACH"]


def test_trace_matches_counts():
    rng = random.Random(12)
    block = LossyBlock(rng, 20, TABLES)
    result = decoder.decode_block(20, TABLES, block.arrivals(), trace=True)
    counted = sum(result.counts.ops[part][kind] for part in decoder.PARTS for kind in decoder.SYMBOL_KINDS)
    assert len(result.trace) == counted
    emitted = [entry[3] for entry in result.trace if entry[1] == "EMIT"]
    assert emitted == block.lost


def test_hdpc_needed_with_k_symbols():
    rng = random.Random(5)
    block = LossyBlock(rng, 26, TABLES, lost=[3, 9, 17])
    result = decode(block)
    assert result.status == "done"
    assert result.used == 26
    assert result.counts.ops["dense"]["MACH"] > 0


def test_short_block_reports_short():
    rng = random.Random(6)
    block = LossyBlock(rng, 20, TABLES, lost=list(range(5)), repairs=2)
    result = decode(block)
    assert result.status == "short"
    assert result.recovered == {}


# ---------------------------------------------------------------------------
# Bad inputs must be caught
# ---------------------------------------------------------------------------


def test_corrupted_symbol_detected():
    rng = random.Random(9)
    block = LossyBlock(rng, 42, TABLES)
    arrivals = list(block.arrivals_limited(60))
    esi, data = arrivals[5]
    arrivals[5] = (esi, bytes([data[0] ^ 0x01]) + data[1:])
    result = decoder.decode_block(42, TABLES, arrivals)
    assert result.status == "done"
    assert mismatches(result, block.source, block.lost) != []


def test_wrong_tables_detected():
    rng = random.Random(9)
    block = LossyBlock(rng, 42, TABLES)
    other = rfc6330.make_tables(rfc6330.TABLE_SEED + 1)
    result = decoder.decode_block(42, other, block.arrivals_limited(60))
    assert result.status != "done" or mismatches(result, block.source, block.lost) != []


def test_released_slot_use_detected():
    params = rfc6330.BlockParams(10)
    unit = decoder.SymbolUnit(params, decoder.Counts(32))
    slot = unit.ingress(1)
    unit.release(slot)
    with pytest.raises(AssertionError):
        unit.xor(0, slot)


# ---------------------------------------------------------------------------
# Committed cases match their generator
# ---------------------------------------------------------------------------


def test_cases_reproduce(tmp_path):
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
    assert "tables.hex" in names and "workload.stim.hex" in names
    subprocess.run([sys.executable, "-m", "model.gen_cases", "--seed", "1", "--out", str(tmp_path)],
                   cwd=ROOT, check=True, capture_output=True)
    fresh = sorted(name for name in os.listdir(tmp_path) if name.endswith(".hex"))
    assert fresh == names
    for name in names:
        assert filecmp.cmp(os.path.join(folder, name), os.path.join(tmp_path, name), shallow=False), name


# ---------------------------------------------------------------------------
# Whole-block schedule
# ---------------------------------------------------------------------------


from model import schedule  # noqa: E402


def schedule_decode(block, **options):
    return schedule.decode_block(block.k, TABLES, block.arrivals(), schedule.Options(**options))


@pytest.mark.parametrize("k", (1, 7, 10, 18, 33, 42, 69, 101))
def test_schedule_recovers_source(k):
    rng = random.Random(100 + k)
    for _ in range(3):
        block = LossyBlock(rng, k, TABLES, loss=0.15)
        result = schedule_decode(block)
        assert result.status == "done"
        assert mismatches(result, block.source, block.lost) == []


SCHEDULE_VARIANTS = (
    dict(output="direct"),
    dict(output="free", fold="lanes"),
    dict(output="lost", fold="lanes", lanes=40),
    dict(row_cache="cold", lanes=40),
    dict(ldpc="bottom", peel_rate=1, stuck_rule="latest", inactive_limit=48),
    dict(accumulators=1, issue_width=1, read_window=1, slot_policy="lowest"),
    dict(fold_rate=2, gj_rate=2, interleave=False),
)


@pytest.mark.parametrize("options", SCHEDULE_VARIANTS)
def test_schedule_variants_recover_source(options):
    rng = random.Random(101)
    for k, loss in ((26, 0.0), (55, 0.3), (101, 0.1)):
        block = LossyBlock(rng, k, TABLES, loss=loss)
        result = schedule_decode(block, **options)
        assert result.status == "done"
        assert mismatches(result, block.source, block.lost) == []


def test_schedule_completes_on_same_symbol():
    rng = random.Random(102)
    for k in (10, 26, 55, 101):
        block = LossyBlock(rng, k, TABLES, loss=0.2)
        assert schedule_decode(block).used == decode(block).used


def test_schedule_short_core_takes_next_symbol():
    rng = random.Random(130)
    block = LossyBlock(rng, 26, TABLES, loss=0.2)
    result = schedule_decode(block)
    assert result.status == "done"
    assert result.tail_attempts == 2 and result.used == 27
    assert mismatches(result, block.source, block.lost) == []


def test_schedule_inactive_limit_waits_for_symbols():
    rng = random.Random(5)
    block = LossyBlock(rng, 42, TABLES)
    wide = schedule_decode(block)
    narrow = schedule_decode(block, inactive_limit=14)
    assert wide.tail_attempts == 1 and wide.inactive > 14
    assert narrow.tail_attempts > 1 and narrow.inactive <= 14 and narrow.used > wide.used
    assert mismatches(narrow, block.source, block.lost) == []


def test_schedule_short_block_reports_short():
    rng = random.Random(6)
    block = LossyBlock(rng, 20, TABLES, lost=list(range(5)), repairs=2)
    result = schedule_decode(block)
    assert result.status == "short"
    assert result.recovered == {}


def test_schedule_counts_consistent():
    rng = random.Random(103)
    block = LossyBlock(rng, 101, TABLES)
    result = schedule_decode(block)
    params = result.params
    counts = result.counts
    assert sum(result.owner.values()) == result.busy
    assert counts["collect"]["INGRESS"] == result.used
    assert counts["peel"]["PEEL"] + result.inactive == params.l
    assert counts["peel"]["STUCK"] == result.bottom_rows
    walk = counts["hdpc"]["HSTEP"] + counts["hdpc"]["HSTEPZ"] + counts["hdpc"]["HLAST"]
    assert walk == params.kprime + params.s
    assert counts["output"]["EMIT"] == len(block.lost)
    assert result.inactive <= schedule.INACTIVE_LIMIT
    assert result.peak_slots <= schedule.SLOTS
    assert all(op.issue is not None for op in result.program.ops)


def test_schedule_beats_echelon_by_a_third():
    rng = random.Random(104)
    new = 0
    old = 0
    received = 0
    for _ in range(3):
        block = LossyBlock(rng, 101, TABLES)
        result = schedule_decode(block)
        new += result.busy
        old += decode(block).counts.total_cycles()
        received += result.used
    assert new / received <= 2 / 3 * old / received


def test_schedule_replay_catches_early_read():
    # reads issued in the cycle of the STORE they depend on see the old slot contents
    rng = random.Random(105)
    block = LossyBlock(rng, 42, TABLES, loss=0.15)
    result = schedule_decode(block, store_distance=0)
    assert mismatches(result, block.source, block.lost) != []


def test_schedule_cli():
    output = subprocess.run([sys.executable, "-m", "model.schedule", "--blocks", "1", "--kprime", "10"],
                            cwd=ROOT, check=True, capture_output=True, text=True).stdout
    assert "cycles per received symbol" in output


# ---------------------------------------------------------------------------
# Whole-block schedule after the review
# ---------------------------------------------------------------------------


from model import workload_budget  # noqa: E402


def revised_decode(block, arrivals=None, **changes):
    options = schedule.revised(**changes)
    return schedule.decode_block(block.k, TABLES, arrivals or block.arrivals(), options)


def test_revised_next_block_written_at_arrival():
    rng = random.Random(140)
    block = LossyBlock(rng, 101, TABLES)
    result = revised_decode(block)
    assert result.status == "done"
    assert mismatches(result, block.source, block.lost) == []
    ops = [op for op in result.program.ops if op.kind == "NEXT"]
    assert len(ops) == result.used
    assert all(op.issue >= op.arrival for op in ops)

    # symbols that arrive after the tail cost their hold, so the block cannot hide its whole collection
    assert result.hidden < result.used
    assert result.busy > result.tail_length


def test_revised_third_pair_keeps_ingress_moving():
    rng = random.Random(141)
    block = LossyBlock(rng, 101, TABLES)
    wide = revised_decode(block)
    narrow = revised_decode(block, slots=schedule.SLOTS)
    assert wide.next_stall == 0 and wide.next_lag <= 2 * schedule.ARRIVAL_CYCLES
    assert narrow.next_stall > 0
    assert mismatches(narrow, block.source, block.lost) == []


def test_revised_block_never_holds_more_than_128_slots():
    rng = random.Random(142)
    for k in (42, 101):
        block = LossyBlock(rng, k, TABLES, loss=0.2)
        result = revised_decode(block)
        assert result.peak_slots <= schedule.BLOCK_SLOTS
        assert mismatches(result, block.source, block.lost) == []


@pytest.mark.parametrize("order", ("random", "repair"))
def test_revised_orders_recover_source(order):
    rng = random.Random(143)
    order_rng = random.Random(144)
    for k in (10, 42, 101):
        block = LossyBlock(rng, k, TABLES, loss=0.2)
        arrivals = list(schedule.ordered(block, order, order_rng))
        result = revised_decode(block, arrivals=arrivals)
        assert result.status == "done"

        # the block completes before every source is in, so the sources not yet received are recovered
        received = {esi for esi, _ in arrivals[:result.used]}
        assert sorted(result.recovered) == [esi for esi in range(k) if esi not in received]
        assert all(result.recovered[esi] == block.source[esi] for esi in result.recovered)


def test_revised_row_numbers_apart_from_isi():
    # repairs up to ISI 127 and beyond arrive, so fixed LDPC numbers 111 to 127 would meet an ISI
    rng = random.Random(145)
    block = LossyBlock(rng, 101, TABLES, loss=0.3)
    arrivals = list(schedule.ordered(block, "repair", random.Random(146)))
    options = schedule.revised()
    decoder = schedule.BlockSchedule(block.k, TABLES, options, rows=schedule.RowStore().open(101))
    for esi, data in arrivals:
        if decoder.accept(esi, data):
            break
    result = schedule.ScheduleResult(decoder, "done")
    received = {esi for esi, _ in arrivals[:result.used]}
    assert sorted(result.recovered) == [esi for esi in range(101) if esi not in received]
    assert all(result.recovered[esi] == block.source[esi] for esi in result.recovered)
    numbers = [row.order for row in decoder.rows]
    assert len(set(numbers)) == len(numbers) and max(numbers) == schedule.ROW_NUMBERS - 1
    assert max(row.isi for row in decoder.rows if row.isi is not None) >= schedule.ROW_NUMBERS
    assert decoder.aword.store.moved > 0


def test_revised_rows_of_another_kprime_use_the_other_half():
    draft = schedule.RowStore(halves=1, policy="isi")
    current = draft.open(101)
    for isi in range(90):
        current.row(isi)
    following = draft.open(18)
    with pytest.raises(schedule.ScheduleError):
        following.row(5)

    store = schedule.RowStore()
    current = store.open(101)
    for isi in range(90):
        current.row(isi)
    following = store.open(18)
    for isi in range(18):
        following.row(isi)
    assert following.half != current.half
    assert all(current.kept(isi) for isi in range(90))


def test_revised_table_write_cancels_rows_in_construction():
    store = schedule.RowStore()
    first = store.open(42)
    first.row(3, cycle=100)
    store.write_tables(102)
    first.row(4, cycle=110)
    first.close()
    second = store.open(42)
    assert not second.kept(3)
    assert second.kept(4)


def test_revised_next_block_slots_balanced():
    rng = random.Random(147)
    block = LossyBlock(rng, 42, TABLES)
    result = revised_decode(block)
    # the draft gave 35 of 42 to one pair; no pair may take more than half
    pairs = [slot >> 6 for slot in result.next_slots]
    counts = [pairs.count(pair) for pair in range(schedule.REVISED_SLOTS // 64)]
    assert len(pairs) == 42 and max(counts) <= 21


def test_revised_peel_pick_pipelined():
    rng = random.Random(148)
    block = LossyBlock(rng, 101, TABLES)
    fast = revised_decode(block, peel_turnaround=2, stuck_cycles=1)
    slow = revised_decode(block)
    assert slow.owner["peel"] > fast.owner["peel"]
    assert mismatches(slow, block.source, block.lost) == []


def test_revised_reports_busy_until_columns_fit():
    rng = random.Random(5)
    block = LossyBlock(rng, 42, TABLES)
    result = revised_decode(block, inactive_limit=14)
    assert result.reported[:2] == ["BUSY", "COLLECT"]
    assert result.reported[-2:] == ["BUSY", "TAIL"] and result.reported.count("TAIL") == 1
    assert mismatches(result, block.source, block.lost) == []


def test_revised_pair_takes_one_access_a_cycle():
    rng = random.Random(149)
    block = LossyBlock(rng, 101, TABLES)
    result = revised_decode(block)
    assert result.vector_writes > 0
    used = []
    for op in result.program.ops:
        if op.read is not None:
            used.append((op.read >> 6, op.issue))
        if op.kind in ("STORE", "VSTORE"):
            used.append((op.write >> 6, op.issue + 1))
        if op.kind == "NEXT":
            used.append((op.write >> 6, op.issue))
    assert len(used) == len(set(used))


def test_workload_meets_goals():
    symbols, expected = workload_budget.read_scenario("sustained")
    result = workload_budget.simulate(symbols, expected, TABLES, schedule.revised())
    assert [len(chain) for chain in result["chains"]] == [4] * 6
    assert result["stall"] == 0
    assert result["ingress_cycles_per_symbol"] <= 2.0
    assert result["engine_cycles_per_symbol"] <= 12.0


def test_workload_cold_rows_in_six_cycles_miss():
    symbols, expected = workload_budget.read_scenario("sustained")
    result = workload_budget.simulate(symbols, expected, TABLES, schedule.revised(build_cycles=schedule.TUPLE_CALLS))
    assert result["engine_cycles_per_symbol"] > 12.0


def test_revised_budget_at_kprime_101_and_small_kprime():
    # the decision figure at K' = 101, and the known miss of a small block on its own
    large = schedule.measure(101, 3, 7, 0.10, TABLES, schedule.revised())
    small = schedule.measure(10, 3, 7, 0.10, TABLES, schedule.revised())
    assert large["busy"] / large["received"] <= 12.0
    assert small["busy"] / small["received"] > 12.0
