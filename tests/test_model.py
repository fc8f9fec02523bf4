"""Unit tests of the reference model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import irr_model as irr  # noqa: E402
import make_cases  # noqa: E402
from irr_model import COLUMNS, NO_RETURN, Config, IrrModel  # noqa: E402

DEFAULTS = Config.from_bank(irr.STAGING_RESET)
SETTLE = irr.SETTLE_CYCLES


def column(rows, intensity=(500, 500, 500), width=(5, 5, 5), valid=(True, True, True)):
    return irr.Column(list(rows), list(intensity), list(width), [v and r != NO_RETURN for v, r in zip(valid, rows)])


def profile_words(row=0x8000, skip=()):
    words = []
    for c in range(COLUMNS):
        valid = 0 if c in skip else 1
        words.append(irr.encode_beat(c, c == 0, c == COLUMNS - 1, [row + (c % 7), 0, 0], [600, 0, 0],
                                     [4, 0, 0], valid))
    return words


def enabled_items():
    return [irr.write(irr.REG_CTRL, irr.CTRL_ENABLE)]


def run(items):
    return IrrModel().run(items + [irr.end()])


def points(result):
    return [point for kind, point in result.expected if kind == irr.KIND_POINT]


# Modulo compare

def test_less_than_plain():
    assert irr.less_than(3, 5)
    assert not irr.less_than(5, 3)
    assert not irr.less_than(7, 7)


def test_less_than_across_wrap():
    top = irr.METRIC_MASK
    assert irr.less_than(top - 10, 4)
    assert not irr.less_than(4, top - 10)
    assert irr.less_than(top, 0)


def test_least_state_takes_lowest_index_on_tie():
    assert irr.least_state([9, 4, 4, 4]) == 1
    assert irr.least_state([7, 7, 7, 7]) == 0
    assert irr.least_state([irr.METRIC_MASK, 2, 3, 1]) == 0


# Trellis

def test_three_column_trellis_by_hand():
    def trans(p, s):
        if p < 3 and s < 3:
            return 0 if p == s else 7
        return 0 if p == s else 3

    table = [[trans(p, s) for s in range(4)] for p in range(4)]
    nodes = [[10, 20, 65535, 50], [30, 5, 65535, 50], [8, 40, 65535, 50]]
    survivors, final, metrics = irr.run_trellis(nodes, [None, table, table])

    assert survivors[1] == [0, 0, 0, 0]
    assert survivors[2] == [1, 1, 1, 1]
    assert metrics == [37, 62, 65564, 75]
    assert final == 0
    assert irr.traceback(survivors, final) == [0, 1, 0]
    assert irr.survivor_word(survivors[2]) == 0x55


def test_trellis_tie_picks_lowest_predecessor():
    zero = [[0] * 4 for _ in range(4)]
    survivors, final, _ = irr.run_trellis([[5, 5, 5, 5], [0, 0, 0, 0]], [None, zero])
    assert survivors[1] == [0, 0, 0, 0]
    assert final == 0


def exact_trellis(nodes, transitions):
    metrics = list(nodes[0])
    survivors = [[0] * 4]
    for c in range(1, len(nodes)):
        pointers, new = [], []
        for s in range(4):
            costs = [metrics[p] + transitions[c][p][s] + nodes[c][s] for p in range(4)]
            best = min(range(4), key=lambda p: (costs[p], p))
            pointers.append(best)
            new.append(costs[best])
        survivors.append(pointers)
        metrics = new
    return survivors, min(range(4), key=lambda s: (metrics[s], s)), metrics


def test_modulo_trellis_matches_exact_arithmetic():
    rng = random.Random(7)
    nodes, transitions = [], [None]
    for c in range(COLUMNS):
        row = [rng.choice([rng.randrange(22951), 65535]) for _ in range(3)] + [rng.randrange(1 << 15)]
        nodes.append(row)
        if c:
            transitions.append([[rng.randrange(3826) for _ in range(4)] for _ in range(4)])
    modulo = irr.run_trellis(nodes, transitions)
    exact = exact_trellis(nodes, transitions)
    assert min(exact[2]) > 4 << irr.METRIC_BITS
    assert modulo[0] == exact[0]
    assert modulo[1] == exact[1]


# Terms

def test_band_center_rounds_toward_minus_infinity():
    cfg = Config.from_bank({**irr.STAGING_RESET, irr.REG_BAND_B0: 1000, irr.REG_BAND_B1: 0xFFFF,
                            irr.REG_BAND_B2: 0xFFFF})
    assert irr.band_center(cfg, 1) == 1000 - 1 - 1
    assert irr.band_center(cfg, 256) == 1000 - 1 - 1


def test_band_term_saturates():
    cfg = Config.from_bank({**irr.STAGING_RESET, irr.REG_BAND_B0: 0x8000, irr.REG_BAND_H: 64})
    assert irr.band_term(cfg, 0, 0x8000 + 64) == 0
    assert irr.band_term(cfg, 0, 0x8000 - 64 - 47) == 2
    assert irr.band_term(cfg, 0, 0) == 255


def test_band_center_outside_the_row_range():
    below = Config.from_bank({**irr.STAGING_RESET, irr.REG_BAND_B0: 100, irr.REG_BAND_B1: 0x8000, irr.REG_BAND_H: 0})
    assert irr.band_center(below, 1) == -28
    assert irr.band_term(below, 1, 0) == 1
    assert irr.band_term(below, 1, 100) == 8
    above = Config.from_bank({**irr.STAGING_RESET, irr.REG_BAND_B0: 0xFFFF, irr.REG_BAND_B1: 0x7FFF,
                              irr.REG_BAND_B2: 0x7FFF, irr.REG_BAND_H: 0})
    assert irr.band_center(above, 1) == 65535 + 127
    assert irr.band_term(above, 1, 0xFFFE) == 8
    assert irr.band_center(above, 1023) == 65535 + 130940 + 130812
    assert irr.band_term(above, 1023, 0xFFFE) == 255


def test_neighbor_term_at_profile_edge():
    columns = [column([100, NO_RETURN, NO_RETURN]) for _ in range(COLUMNS)]
    assert irr.neighbor_term(columns, 0, 100, 2) == (255 + 255) >> 2
    columns[1] = column([100 + 32 * 16, NO_RETURN, NO_RETURN])
    assert irr.neighbor_term(columns, 0, 100, 2) == (255 + 255 + 32) >> 2
    assert irr.neighbor_term(columns, COLUMNS - 1, 100, 3) == (3 * 255) >> 2
    columns[COLUMNS - 2] = column([NO_RETURN, 100, 100], valid=(True, False, False))
    assert irr.neighbor_term(columns, COLUMNS - 1, 100, 1) == (255 + 255) >> 2


def test_temporal_term_needs_history():
    history = [NO_RETURN] * COLUMNS
    history[5] = 1000
    assert irr.temporal_term(history, True, 5, 1000 + 160) == 10
    assert irr.temporal_term(history, False, 5, 1000 + 160) == 0
    assert irr.temporal_term(history, True, 6, 0) == 0


def test_mirror_term_with_brightness_tie():
    cfg = Config.from_bank({**irr.STAGING_RESET, irr.REG_MIRROR: (16 << 16) | 0x80})
    history = [NO_RETURN] * COLUMNS
    history[9], history[11] = 2000, 2256
    slope = irr.local_slope(history, True, 10)
    assert slope == 256
    assert (cfg.gain * slope) >> 6 == -512
    # candidate 1 sits where candidate 0 predicts; equal intensity, so only the lower index counts as brighter
    col = column([5000, 5000 - 512 + 16, 9000], intensity=(400, 400, 900))
    assert irr.mirror_term(cfg, col, 1, slope) == 255
    assert irr.mirror_term(cfg, col, 0, slope) == 0
    col = column([5000 - 512 + 16, 5000, 9000], intensity=(400, 400, 900))
    assert irr.mirror_term(cfg, col, 0, slope) == 0
    assert irr.mirror_term(cfg, col, 1, slope) == 0


def test_mirror_slope_exists_only_inside():
    history = [1000] * COLUMNS
    assert irr.local_slope(history, True, 0) is None
    assert irr.local_slope(history, True, COLUMNS - 1) is None
    assert irr.local_slope(history, True, 1) == 0
    history[4] = NO_RETURN
    assert irr.local_slope(history, True, 3) is None
    assert irr.local_slope(history, False, 10) is None


def test_node_cost_of_invalid_and_no_return():
    columns = [column([0x8000, NO_RETURN, 0x8000], valid=(True, True, False))] * COLUMNS
    nodes = irr.node_costs(DEFAULTS, columns, 1, [NO_RETURN] * COLUMNS, False, 2)
    assert nodes[1] == irr.INVALID_NODE
    assert nodes[2] == irr.INVALID_NODE
    assert nodes[3] == 0x400
    # neighbor (255 for column -1) >> 2, intensity, width, all weights 1
    assert nodes[0] == 63 + ((1023 - 500) >> 2) + (5 << 2)


def test_transition_uses_rows_of_invalid_candidates():
    previous = column([0, 160, NO_RETURN], valid=(True, False, False))
    current = column([16, NO_RETURN, 0], valid=(True, False, False))
    trans = irr.transition_costs(DEFAULTS, previous, current)
    assert trans[1][0] == 9
    assert trans[2][1] == 0
    assert trans[0][3] == trans[3][2] == 0x40
    assert trans[3][3] == 0


def test_beat_round_trip():
    word = irr.encode_beat(513, True, False, [1, NO_RETURN, 3], [1023, 2, 3], [63, 5, 6], 0b011, 1)
    decoded = irr.decode_beat(word)
    assert decoded.index == 513 and decoded.start and not decoded.end
    assert decoded.column.valid == [True, False, False]
    assert decoded.column.intensity == [1023, 2, 3]
    assert decoded.column.width == [63, 5, 6]


def test_point_format():
    assert irr.point_word(0x1234, 1023, 2, 5) == 0x1234 | (1023 << 16) | (2 << 26) | (1 << 28) | (1 << 30)
    assert irr.point_word(NO_RETURN, 0, 3, 3) == 0xFFFF | (3 << 26) | (1 << 29) | (3 << 30)


# Framing

def test_two_profiles_number_and_order():
    items = enabled_items() + [irr.beat(w) for w in profile_words() + profile_words()]
    result = run(items)
    out = points(result)
    assert len(out) == 2 * COLUMNS
    assert [(p >> 16) & 0x3FF for p in out[:COLUMNS]] == list(range(COLUMNS - 1, -1, -1))
    assert out[0] >> 28 & 3 == 1 and out[COLUMNS - 1] >> 28 & 3 == 2
    assert {p >> 30 for p in out[:COLUMNS]} == {0} and {p >> 30 for p in out[COLUMNS:]} == {1}


def test_early_end_marker_fills_profile():
    words = profile_words()
    words[600] = words[600] | (1 << 107)
    items = enabled_items() + [irr.beat(w) for w in words + profile_words()] + [irr.drain()]
    items += [irr.check(irr.REG_CNT_FRAMING, 1, SETTLE), irr.check(irr.REG_CNT_PROFILES, 2)]
    result = run(items)
    first = points(result)[:COLUMNS]
    filled = [p for p in first if (p >> 16) & 0x3FF >= 600]
    assert len(filled) == 424
    assert all(p & 0xFFFF == NO_RETURN and (p >> 26) & 3 == 3 for p in filled)
    assert len(result.profiles) == 2 and result.profiles[0].filled_from == 600


def test_start_beat_in_mid_profile_is_held():
    words = profile_words()[:500] + profile_words()
    result = run(enabled_items() + [irr.beat(w) for w in words])
    assert [r.filled_from for r in result.profiles] == [500, COLUMNS]
    assert [r.sequence for r in result.profiles] == [0, 1]


def test_mismatch_at_column_zero_and_searching():
    words = profile_words()
    bad = words[0] & ~(1 << 106)
    stray = irr.encode_beat(3, True, False, [0, 0, 0], [0, 0, 0], [0, 0, 0], 0)
    items = enabled_items() + [irr.beat(w) for w in words]
    items += [irr.beat(bad), irr.beat(stray)] + [irr.beat(w) for w in words] + [irr.drain()]
    items.append(irr.check(irr.REG_CNT_FRAMING, 1, SETTLE))
    items.append(irr.check(irr.REG_INT_STATUS, irr.INT_PROFILE | irr.INT_FRAMING))
    result = run(items)
    assert len(result.profiles) == 2
    searching_only = enabled_items() + [irr.beat(bad), irr.beat(stray), irr.drain()]
    assert run(searching_only + [irr.check(irr.REG_CNT_FRAMING)]).items[-2].payload == 0
    with pytest.raises(irr.ModelError):
        run(items[:-2] + [irr.check(irr.REG_CNT_FRAMING, 1)])


def test_beat_while_disabled_is_refused():
    with pytest.raises(irr.ModelError):
        run([irr.beat(profile_words()[0])])


def test_enable_cleared_mid_profile_lets_it_finish():
    words = profile_words()
    items = enabled_items() + [irr.beat(w) for w in words[:10]] + [irr.write(irr.REG_CTRL, 0)]
    items += [irr.beat(w) for w in words[10:]]
    result = run(items)
    assert len(result.profiles) == 1
    with pytest.raises(irr.ModelError):
        run(items + [irr.beat(words[0])])


# History and configuration

def test_history_after_reset_and_clear():
    items = enabled_items() + [irr.beat(w) for w in profile_words() * 3]
    items.append(irr.write(irr.REG_CTRL, irr.CTRL_ENABLE | irr.CTRL_CLEAR))
    items.append(irr.check(irr.REG_STATUS, 2))
    items += [irr.beat(w) for w in profile_words() * 3]
    items.append(irr.core_reset())
    items += [irr.beat(w) for w in profile_words() * 3]
    result = run(items)
    assert [r.hist_on for r in result.profiles] == [False, False, True, False, False, True, False, False, True]
    assert [r.sequence for r in result.profiles] == [0, 1, 2, 3, 0, 1, 0, 1, 2]


def test_apply_staging_and_resets():
    model = IrrModel()
    model.step(irr.write(irr.REG_BAND_B0, 0x1234))
    assert model.bank[irr.REG_BAND_B0] == 0x8000
    model.step(irr.write(irr.REG_CTRL, irr.CTRL_APPLY))
    model.step(irr.write(irr.REG_BAND_B0, 0x4321))
    assert model.bank[irr.REG_BAND_B0] == 0x1234
    model.step(irr.core_reset())
    assert model.bank[irr.REG_BAND_B0] == 0x1234
    assert model.step(irr.check(irr.REG_BAND_B0)).payload == 0x4321
    model.step(irr.ctrl_reset())
    assert model.bank[irr.REG_BAND_B0] == 0x8000
    assert model.step(irr.check(irr.REG_BAND_B0)).payload == 0x8000


def test_register_masks():
    model = IrrModel()
    for address in (irr.REG_CTRL, irr.REG_MIRROR, irr.REG_NORETURN, irr.REG_WEIGHTS, irr.REG_ID, 0x030):
        model.step(irr.write(address, 0xFFFFFFFF))
    assert model.register_read(irr.REG_CTRL) == 0x301
    assert model.register_read(irr.REG_MIRROR) == 0xFFFF00FF
    assert model.register_read(irr.REG_NORETURN) == 0x00FF7FFF
    assert model.register_read(irr.REG_WEIGHTS) == 0x0FFFFFFF
    assert model.register_read(irr.REG_ID) == irr.ID_VALUE
    assert model.register_read(0x030) == 0
    assert model.register_read(irr.REG_STATUS) == 2


def test_counter_read_before_drain_is_refused():
    items = enabled_items() + [irr.beat(w) for w in profile_words()]
    with pytest.raises(irr.ModelError):
        run(items + [irr.check(irr.REG_CNT_PROFILES)])
    with pytest.raises(irr.ModelError):
        run(items + [irr.drain(), irr.check(irr.REG_CNT_NORETURN)])
    result = run(items + [irr.drain(), irr.check(irr.REG_CNT_NORETURN, gap=SETTLE)])
    assert result.items[-2].payload == 0


def test_core_reset_drops_partial_profile():
    words = profile_words()
    items = enabled_items() + [irr.beat(w) for w in words + words[:400]] + [irr.core_reset()]
    items += [irr.beat(w) for w in words[400:] + words]
    result = run(items)
    kinds = [kind for kind, _ in result.expected]
    assert kinds.count(irr.KIND_RESET) == 1
    assert kinds.index(irr.KIND_RESET) == COLUMNS
    assert [r.sequence for r in result.profiles] == [0, 0]
    with pytest.raises(irr.ModelError):
        IrrModel().run(items + [irr.drain(), irr.check(irr.REG_CNT_PROFILES), irr.end()])


# Generated cases

def test_band_configurations_leave_the_row_range():
    edges = {}
    for name in ("CONFIG_RISE", "CONFIG_FALL", "CONFIG_CROSS"):
        cfg = Config.from_bank(getattr(make_cases, name))
        edges[name] = [irr.band_center(cfg, c) - cfg.h for c in range(COLUMNS)]
    assert min(edges["CONFIG_CROSS"]) < 0 < 0xFFFF < max(edges["CONFIG_CROSS"])
    assert min(edges["CONFIG_FALL"]) < -(1 << 17)
    assert min(edges["CONFIG_RISE"]) < 1 << 17 and max(edges["CONFIG_RISE"]) >= 1 << 18


def test_near_ties_keep_the_two_best_candidates_close():
    rng = random.Random(3)
    scene = make_cases.Scene(rng, make_cases.CONFIG_MAIN, clutter=0.9)
    words = make_cases.near_ties(scene.profile(0), make_cases.CONFIG_CLOSE, rng)
    cfg = Config.from_bank(make_cases.CONFIG_CLOSE)
    columns = [irr.decode_beat(word).column for word in words]
    contested, close, differences = 0, 0, set()
    for c, col in enumerate(columns):
        nodes = irr.node_costs(cfg, columns, c, [NO_RETURN] * COLUMNS, False, make_cases.RADIUS)
        ranked = sorted(nodes[k] for k in range(3) if col.valid[k])
        if len(ranked) >= 2:
            contested += 1
            close += ranked[1] - ranked[0] <= 2
        rows = [col.rows[k] for k in range(3) if col.valid[k]]
        differences.update(abs(a - b) for a in rows for b in rows if a != b)
    assert contested > 500 and close > 0.6 * contested
    assert all(any(d >> bit & 1 for d in differences if d < 1 << 12) for bit in range(4, 12))
    with pytest.raises(ValueError):
        make_cases.near_ties(words, make_cases.CONFIG_MAIN, rng)
