#!/usr/bin/env python3
"""Self-test of the reference model: printed tables, hand-worked cases and tile cycle rules."""

import math
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import srq_model as m  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def record(mean_i, mean_q, a, b, c, const):
    return m.pack_record(m.ClassRecord(mean_i, mean_q, a, b, c, const))


def stats_words(weight, mean_i, mean_q, var_i, var_q, cov):
    """Statistics words A and B of a class with the given moments, weight in units of 1/15360 point."""
    word_a = m.pack_stats_a(m.StatsA(weight, round(weight * mean_i / 1024), round(weight * mean_q / 1024)))
    word_b = m.pack_stats_b(m.StatsB(round(weight * (var_i + mean_i * mean_i) / 2 ** 21),
                                     round(weight * (cov + mean_i * mean_q) / 2 ** 21),
                                     round(weight * (var_q + mean_q * mean_q) / 2 ** 21)))
    return word_a, word_b


FORTY_POINTS = 40 * 15 * 1024


# tables

@test
def printed_correction_table():
    assert m.LSE_TABLE[:16] == m.PRINTED_LSE_TABLE
    assert len(m.LSE_TABLE) == 17 and m.LSE_TABLE[16] == 0


@test
def printed_thresholds():
    assert m.THETA == m.PRINTED_THETA


@test
def mstep_tables():
    assert len(m.RECIP) == 128 and all(0 < value < 2 ** 16 for value in m.RECIP)
    assert (m.RECIP[0], m.RECIP[59], m.RECIP[127]) == (65281, 44739, 32832)
    assert len(m.E64) == 24 and (m.E64[0], m.E64[1], m.E64[10], m.E64[23]) == (0, 44, 444, 1020)
    assert len(m.LT64) == 64 and (m.LT64[0], m.LT64[24], m.LT64[29], m.LT64[63]) == (0, 21, 24, 44)
    for x in (1, 2, 3, 100, 1500, 45559, 2 ** 20 - 1):
        assert abs(m.ln64(x) - 64 * math.log(x)) <= 1.0, x
    for x in (1, 255, 1024, 1500, 65535, 2 ** 40 + 12345):
        value, shift = m.recip(x)
        assert abs(value * 2.0 ** -(16 + shift) * x - 1) < 0.004, x


@test
def weight_reciprocal_after_newton_step():
    y1, n = m.weight_recip(614400)
    assert (n, y1) == (19, 14316399)
    worst = 0.0
    for weight in list(range(1, 5000)) + list(range(2 ** 20 - 5000, 2 ** 20)) + [3 << 17, 983008, 122876]:
        y1, n = m.weight_recip(weight)
        worst = max(worst, abs(y1 * 2.0 ** -(24 + n) * weight - 1))
    assert worst < 2e-5, worst


# record packing

@test
def record_round_trip():
    rng = random.Random(1)
    for _ in range(1000):
        word = rng.getrandbits(64)
        assert m.pack_record(m.unpack_record(word)) == word
    assert m.unpack_record(record(-2048, 2047, 1023, -512, 0, 511)) == m.ClassRecord(-2048, 2047, 1023, -512, 0, 511)


@test
def stats_round_trip():
    rng = random.Random(2)
    for _ in range(1000):
        word_a = rng.getrandbits(64)
        word_b = rng.getrandbits(64)
        assert m.pack_stats_a(m.unpack_stats_a(word_a)) == word_a
        assert m.pack_stats_b(m.unpack_stats_b(word_b)) == word_b
    fields = (m.StatsA(2 ** 20 - 1, -2 ** 21, 2 ** 21 - 1), m.StatsB(2 ** 21 - 1, -2 ** 21, 2 ** 21 - 1))
    assert m.pack_stats_a(fields[0]) == (1 << 20) - 1 | 1 << 41 | ((1 << 21) - 1) << 42
    assert m.pack_stats_b(fields[1]) == (1 << 21) - 1 | 1 << 42 | ((1 << 21) - 1) << 43
    assert m.unpack_stats_a(m.pack_stats_a(fields[0])) == fields[0]
    assert m.unpack_stats_b(m.pack_stats_b(fields[1])) == fields[1]


# tile datapath by hand

@test
def score_by_hand():
    assert m.class_score(m.ClassRecord(100, -50, 256, 0, 256, -10), 140, -20) == -49
    # u = -4060, ut = -64, v = 3510, vt = 54, p = 3016, q = 11
    assert m.class_score(m.ClassRecord(0, 0, 100, -30, 200, 5), -37, 12) == -6
    # p = 536084640, q clamps to 2^18 - 1
    assert m.class_score(m.ClassRecord(-2048, -2048, 1023, 0, 1023, 0), 2047, 2047) == -(2 ** 18 - 1)


@test
def lse_by_hand():
    assert m.lse2(0, 0) == 20
    assert m.lse2(100, 0) == 101
    assert m.lse2(0, 200) == 200
    assert m.lse2(-7, 0) == 20
    assert m.lse2(-8, 0) == 17


@test
def responsibility_by_hand():
    assert [m.responsibility(lp) for lp in (0, -1, -2, -20, -109, -110, -1000)] == [15, 15, 14, 8, 1, 0, 0]


@test
def quantizer_by_hand():
    assert m.quantize(100, 8, 7) == 3 and m.quantize(-100, 8, 7) == -3
    assert m.quantize(16, 8, 7) == 1 and m.quantize(-16, 8, 7) == -1
    assert m.quantize(15, 8, 7) == 0 and m.quantize(-15, 8, 7) == 0
    assert m.quantize(48, 8, 7) == 2 and m.quantize(-48, 8, 7) == -2
    assert m.quantize(3000, 63, 7) == 7 and m.quantize(-3000, 63, 7) == -7
    assert m.quantize(-3000, 63, 3) == -3 and m.quantize(2047, 0, 7) == 0
    assert m.quantize(-1000000, 1, 7) == -7


@test
def point_by_hand():
    words = [record(-200, 0, 256, 0, 256, 0), record(200, 0, 256, 0, 256, 0), record(0, 400, 256, 0, 256, 0)]
    # scores -625, -625, -2500
    result = m.evaluate_point(words, 8, 0, 0)
    assert result.scores == (-625, -625, -2500)
    assert (result.lse_ge, result.lse) == (-605, -605)
    assert result.resp == (8, 8, 0)
    assert (result.excited, result.leakage) == (0, -3)
    # scores -900, -400, -2525
    result = m.evaluate_point(words, 1, 40, 0)
    assert result.scores == (-900, -400, -2525)
    assert result.resp == (0, 15, 0)
    assert (result.excited_llr, result.leakage_llr) == (500, -2125)
    assert (result.excited, result.leakage) == (2, -3)


@test
def datapath_widths_hold_for_any_record():
    rng = random.Random(3)
    for _ in range(20000):
        words = [rng.getrandbits(64) for _ in range(3)]
        result = m.evaluate_point(words, rng.randrange(64), rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        assert -7 <= result.excited <= 7 and -3 <= result.leakage <= 3


@test
def moments_give_the_stated_constant():
    word = m.record_from_moments(0, 0, 1600, 1600, 0, 0.5)
    fields = m.unpack_record(word)
    assert (fields.inv_a, fields.inv_b, fields.inv_c) == (164, 0, 164)
    assert fields.const == round(32 * (math.log(0.5) + 0.5 * math.log(164 * 164)))


# E-step

@test
def estep_by_hand():
    word_a = m.pack_stats_a(m.StatsA(100000, -5000, 3000))
    word_b = m.pack_stats_b(m.StatsB(4000, -100, 2500))
    shot = m.ShotRecord(-100, 50, 15, 0, 0, 0, 1)
    assert m.estep_terms(15, -100, 50) == (15360, -1500, 750, 73, -37, 18)
    (new_a, new_b), (zero_a, zero_b), _ = m.estep_qubit([(word_a, word_b)] * 3, shot, 3)
    assert m.unpack_stats_a(new_a) == (102860, -5875, 3375)
    assert m.unpack_stats_b(new_b) == (3573, -125, 2205)
    assert m.unpack_stats_a(zero_a) == (87500, -4375, 2625)
    assert m.unpack_stats_b(zero_b) == (3500, -88, 2187)
    unseen = m.estep_qubit([(word_a, word_b)] * 3, shot._replace(seen=0), 3)
    assert unseen[0] == (zero_a, zero_b)


@test
def estep_decay_rounds_to_nearest():
    cases = [(7, 3, 6), (4, 3, 3), (3, 3, 3), (-4, 3, -4), (-5, 3, -4), (1, 1, 0), (-1, 1, -1), (2, 1, 1),
             (100, 6, 98), (96, 6, 94), (95, 6, 94)]
    for x, decay, expected in cases:
        assert m.decay_field(x, 0, decay) == expected, (x, decay)
    assert m.decay_field(12345, 17, 0) == 17


@test
def estep_without_decay_keeps_only_the_term():
    shot = m.ShotRecord(2047, -2048, 15, 15, 15, 0, 1)
    words = [(2 ** 64 - 1, 2 ** 63 - 1)] * 3
    word_a, word_b = m.estep_qubit(words, shot, 0)[0]
    assert m.unpack_stats_a(word_a) == m.estep_terms(15, 2047, -2048)[:3]
    assert m.unpack_stats_b(word_b) == m.estep_terms(15, 2047, -2048)[3:]


@test
def estep_steady_state_stays_in_range():
    # the same recursion on unbounded integers shows that no field wraps
    for i, q in ((-2048, -2048), (2047, -2048), (-2048, 2047)):
        terms = m.estep_terms(15, i, q)
        for decay in range(7):
            words = [(0, 0)] * 3
            exact = [0] * 6
            for _ in range(64 * 20):
                words = m.estep_qubit(words, m.ShotRecord(i, q, 15, 15, 15, 0, 1), decay)
                exact = [m.decay_field(x, t, decay) for x, t in zip(exact, terms)]
            fields = [*m.unpack_stats_a(words[0][0]), *m.unpack_stats_b(words[0][1])]
            assert fields == exact, (i, q, decay)
            half = (1 << decay) >> 1
            assert all(abs(x - (t << decay)) <= half for x, t in zip(exact, terms)), (i, q, decay)


# M-step

PREVIOUS = record(11, -22, 33, -44, 55, -66)


@test
def mstep_by_hand():
    # sums 60000, -36000, 3398, -1670 and 1318, n = 19, M = 38400 and y0 = RECIP[22] = 55738
    word_a, word_b = stats_words(FORTY_POINTS, 100, -60, 1600, 900, 300)
    other_a, _ = stats_words(FORTY_POINTS, 0, 0, 1, 1, 0)
    trace = {}
    result = m.mstep_class([word_a, other_a, 0], word_b, 0, PREVIOUS, 30, 300, trace)
    assert (trace["y1"], trace["x_i"], trace["x_q"]) == (14316399, 25600, -15360)
    assert (trace["m_ii"], trace["m_qq"], trace["m_iq"]) == (11598, 4499, -5700)
    assert (trace["v_i"], trace["v_q"], trace["cov"], trace["det"]) == (1898, 1199, 300, 2185702)
    # E = 31392, K = (2 x (854 - 898) + 663 + 2) >>> 2
    assert result.refit and m.unpack_record(result.word) == m.ClassRecord(100, -60, 144, -36, 227, 144)


@test
def mstep_weight_floor():
    word_a, word_b = stats_words(30 * 1024 - 1, 0, 0, 1600, 1600, 0)
    assert m.mstep_class([word_a, 0, 0], word_b, 0, PREVIOUS, 30, 300) == (PREVIOUS, False, "weight")
    assert m.mstep_class([word_a, 0, 0], word_b, 0, PREVIOUS, 29, 300).refit
    word_a, word_b = stats_words(30 * 1024, 0, 0, 1600, 1600, 0)
    assert m.mstep_class([word_a, 0, 0], word_b, 0, PREVIOUS, 30, 300).refit
    assert m.mstep_class([0, word_a, 0], word_b, 0, PREVIOUS, 0, 300).reason == "weight"
    word_a, word_b = stats_words(1, 0, 0, 0, 0, 0)
    assert m.mstep_class([word_a, 0, 0], word_b, 0, PREVIOUS, 0, 300).refit


@test
def mstep_clipped_class():
    # points clipped at I = 2047 with a variance of 3.75 against 1,600 in Q (design review DR-9)
    word_a, word_b = stats_words(FORTY_POINTS, 2047, 0, 3.75, 1600, 0)
    for vfloor in (0, 64):
        trace = {}
        result = m.mstep_class([word_a, word_a, 0], word_b, 0, PREVIOUS, 30, vfloor, trace)
        assert result == (PREVIOUS, False, "range") and trace["a"] > 1023
    result = m.mstep_class([word_a, word_a, 0], word_b, 0, PREVIOUS, 30, m.VFLOOR_RESET)
    fields = m.unpack_record(result.word)
    # the floor bounds the inverse term, whatever the clipped spread
    assert result.refit and fields.mean_i == 2047 and 0 < fields.inv_a <= 2 ** 18 / m.VFLOOR_RESET


@test
def mstep_rounded_indefinite_form():
    # exact inverse terms 1.4, 1.6 and 2.4 round to 1, 2 and 2
    det = 0.8
    var_i, var_q, cov = 2.4 * 2 ** 18 / det - 300, 1.4 * 2 ** 18 / det - 300, -1.6 * 2 ** 18 / det
    word_a, word_b = stats_words(FORTY_POINTS, 0, 0, var_i, var_q, cov)
    trace = {}
    result = m.mstep_class([word_a, word_a, word_a], word_b, 0, PREVIOUS, 30, 300, trace)
    exact_a, exact_b, exact_c = trace["exact"]
    assert abs(exact_a - 1.4) < 0.05 and abs(exact_b - 1.6) < 0.05 and abs(exact_c - 2.4) < 0.05
    assert (trace["a"], trace["b"], trace["c"]) == (1, 2, 2)
    assert result == (PREVIOUS, False, "indefinite")


@test
def mstep_singular_and_out_of_range():
    word_a, word_b = stats_words(FORTY_POINTS, 0, 0, 1600, 1600, 1600)
    assert m.mstep_class([word_a, 0, 0], word_b, 0, PREVIOUS, 30, 0).reason == "determinant"
    word_a, word_b = stats_words(FORTY_POINTS, 0, 0, 1600, 1600, 1590)
    assert m.mstep_class([word_a, 0, 0], word_b, 0, PREVIOUS, 30, 64).reason == "range"
    word_a, word_b = stats_words(FORTY_POINTS, 0, 0, 1600, 600000, 0)
    assert m.mstep_class([word_a, 0, 0], word_b, 0, PREVIOUS, 30, 64).reason == "range"


@test
def mstep_constant_fits_for_any_statistics():
    rng = random.Random(6)
    for _ in range(3000):
        words_a = [rng.getrandbits(64) for _ in range(3)]
        trace = {}
        result = m.mstep_class(words_a, rng.getrandbits(64), rng.randrange(3), PREVIOUS, 0, rng.randrange(2 ** 16),
                               trace)
        if result.refit:
            assert m.unpack_record(result.word).const == trace["const"]
    full = m.pack_stats_a(m.StatsA(2 ** 20 - 1, 0, 0))
    trace = {}
    result = m.mstep_class([1, full, full], 0, 0, PREVIOUS, 0, 2 ** 16 - 1, trace)
    assert result.refit and m.unpack_record(result.word).const == trace["const"] == -421


@test
def estep_then_mstep_fits_a_gaussian():
    rng = random.Random(4)
    words = [(0, 0)] * 3
    for _ in range(400):
        i = round(rng.gauss(-150, 40))
        q = round(rng.gauss(90, 30))
        words = m.estep_qubit(words, m.ShotRecord(i, q, 12, 3, 0, 0, 1), 6)
    words_a = [word_a for word_a, _ in words]
    result = m.mstep_class(words_a, words[0][1], 0, PREVIOUS, m.WFLOOR_RESET, 0)
    fields = m.unpack_record(result.word)
    assert result.refit
    assert abs(fields.mean_i + 150) < 15 and abs(fields.mean_q - 90) < 15
    assert 60 < fields.inv_a < 320 and 120 < fields.inv_c < 600 and abs(fields.inv_b) < 60
    expected = 32 * (math.log(0.8) + 0.5 * math.log(fields.inv_a * fields.inv_c - fields.inv_b ** 2))
    assert abs(fields.const - expected) <= 2


def settle_cluster(center, decay, seed):
    """Statistics of a steady class at full share fed from a fixed cluster, and its exact decayed moments."""
    rng = random.Random(seed)
    cluster = [(round(rng.gauss(center[0], 30)), round(rng.gauss(center[1], 30))) for _ in range(64)]
    keep = 1 - 2.0 ** -decay
    words = [(0, 0)] * 3
    sums = [0.0] * 6
    for _ in range(40 << decay):
        i, q = rng.choice(cluster)
        words = m.estep_qubit(words, m.ShotRecord(i, q, 15, 0, 0, 0, 1), decay)
        sums = [x * keep + t for x, t in zip(sums, (1, i, q, i * i, q * q, i * q))]
    weight, sum_i, sum_q, sum_ii, sum_qq, sum_iq = sums
    mean_i, mean_q = sum_i / weight, sum_q / weight
    return words, (mean_i, mean_q, sum_ii / weight - mean_i ** 2, sum_qq / weight - mean_q ** 2)


FAR_CLUSTERS = [((1500, 1480), 3, 0), ((1500, 1480), 6, 1), ((-1500, -1520), 3, 2), ((-1500, -1520), 6, 3)]


@test
def far_cluster_refits_its_mean():
    for center, decay, seed in FAR_CLUSTERS:
        words, (mean_i, mean_q, _, _) = settle_cluster(center, decay, seed)
        result = m.mstep_class([a for a, _ in words], words[0][1], 0, PREVIOUS, m.WFLOOR_RESET, m.VFLOOR_RESET)
        fields = m.unpack_record(result.word)
        assert result.refit, (center, decay, result.reason)
        assert abs(fields.mean_i - mean_i) <= 1 and abs(fields.mean_q - mean_q) <= 1, (center, decay)


@test
def far_cluster_refits_its_variance():
    errors = []
    for center, decay, seed in FAR_CLUSTERS:
        words, (mean_i, mean_q, var_i, var_q) = settle_cluster(center, decay, seed)
        trace = {}
        m.mstep_class([a for a, _ in words], words[0][1], 0, PREVIOUS, m.WFLOOR_RESET, m.VFLOOR_RESET, trace)
        for name, fitted, true, mean in (("I", trace["v_i"], var_i, mean_i), ("Q", trace["v_q"], var_q, mean_q)):
            error = fitted / (true + m.VFLOOR_RESET) - 1
            # the rounded decay leaves about 3e-5 of the squared mean
            bound = 0.03 + 4e-5 * mean ** 2 / (true + m.VFLOOR_RESET)
            if abs(error) > bound:
                errors.append(f"{center} decay {decay} {name}: {fitted} against {true + m.VFLOOR_RESET:.0f}"
                              f" ({100 * error:+.1f}%)")
    assert not errors, "; ".join(errors)


@test
def full_share_class_passes_the_weight_floor():
    for decay in range(1, 7):
        words, _ = settle_cluster((-300, 200), decay, decay)
        assert m.unpack_stats_a(words[0][0]).weight >> 10 >= m.WFLOOR_RESET, decay
        result = m.mstep_class([a for a, _ in words], words[0][1], 0, PREVIOUS, m.WFLOOR_RESET, m.VFLOOR_RESET)
        assert result.refit, (decay, result.reason)


@test
def refresh_of_all_qubits():
    rng = random.Random(5)
    stats = [[stats_words(FORTY_POINTS, rng.randrange(-300, 300), rng.randrange(-300, 300), 1600, 1600, 0)
              for _ in range(3)] for _ in range(m.QUBITS)]
    shots = [m.ShotRecord(rng.randrange(-300, 300), rng.randrange(-300, 300), 15, 0, 0, n % m.QUBITS_PER_TILE, 1)
             for n in range(m.QUBITS)]
    params = [[PREVIOUS] * 3 for _ in range(m.QUBITS)]
    new_stats, new_params = m.refresh(stats, shots, params, 3, m.WFLOOR_RESET, m.VFLOOR_RESET)
    assert len(new_stats) == m.QUBITS and len(new_params) == m.QUBITS
    assert new_stats[7][1] == m.estep_qubit(stats[7], shots[7], 3)[1]
    assert all(word != PREVIOUS for row in new_params for word in row)
    beats = m.update_beats(new_params, [8] * m.QUBITS)
    assert len(beats) == 3 * m.QUBITS and beats[5] == (0, 1, 2, 1, new_params[1][2], 8)
    assert beats[-1].tile == m.TILE_COUNT - 1


# tile cycle model

def loaded_tile(words_by_qubit, scale=8):
    tile = m.TileModel()
    tile.step(m.TileInputs(core_rst_n=0))
    for qubit, words in enumerate(words_by_qubit):
        for klass, word in enumerate(words):
            tile.step(m.TileInputs(upd_valid=1, upd_qubit=qubit, upd_class=klass, upd_last=int(klass == 2),
                                   upd_data=word, upd_scale=scale))
    return tile


WORDS = [record(-200, 0, 256, 0, 256, 0), record(200, 0, 256, 0, 256, 0), record(0, 400, 256, 0, 256, 0)]


@test
def tile_latency_is_thirteen():
    tile = loaded_tile([WORDS] * m.QUBITS_PER_TILE)
    outputs = [tile.step(m.TileInputs(iq_valid=int(n == 0), iq_qubit=3, iq_i=40)) for n in range(20)]
    valid = [n for n, out in enumerate(outputs) if out.llr_valid]
    assert valid == [13] and outputs[13].llr_qubit == 3 and outputs[13].llr_excited == 7


@test
def tile_llr_slices_zero_without_valid():
    tile = loaded_tile([WORDS] * m.QUBITS_PER_TILE)
    stimulus = [m.TileInputs(iq_valid=int(n % 3 == 0), iq_qubit=5, iq_i=40 + n) for n in range(30)]
    outputs = [tile.step(inputs) for inputs in stimulus]
    idle = [out for out in outputs if out.known and not out.llr_valid]
    assert idle and all((out.llr_qubit, out.llr_excited, out.llr_leakage) == (0, 0, 0) for out in idle)
    assert any(out.llr_valid and out.llr_qubit == 5 for out in outputs)


@test
def tile_commit_rule():
    tile = loaded_tile([WORDS] * m.QUBITS_PER_TILE)
    new = [WORDS[1], WORDS[0], WORDS[2]]
    stimulus = [m.TileInputs(upd_valid=1, upd_class=0, upd_data=new[0]),
                m.TileInputs(upd_valid=1, upd_class=1, upd_data=new[1], iq_valid=1, iq_i=40),
                m.TileInputs(upd_valid=1, upd_class=2, upd_last=1, upd_data=new[2], upd_scale=8, iq_valid=1, iq_i=40),
                m.TileInputs(iq_valid=1, iq_i=40)]
    outputs = [tile.step(inputs) for inputs in stimulus + [m.TileInputs()] * 14]
    assert [out.llr_excited for out in outputs if out.llr_valid] == [7, -7, -7]


@test
def tile_class_two_beat_without_last_is_ignored():
    tile = loaded_tile([WORDS] * m.QUBITS_PER_TILE)
    for inputs in (m.TileInputs(upd_valid=1, upd_class=0, upd_data=WORDS[0]),
                   m.TileInputs(upd_valid=1, upd_class=1, upd_data=WORDS[1]),
                   m.TileInputs(upd_valid=1, upd_class=2, upd_data=WORDS[1]),
                   m.TileInputs(upd_valid=1, upd_class=2, upd_last=1, upd_data=WORDS[2], upd_scale=5)):
        tile.step(inputs)
    assert tile.params[0] == WORDS and tile.staging == WORDS[:2] and tile.scales[0] == 5


def run_rounds(stimulus, cycles):
    tile = loaded_tile([WORDS] * m.QUBITS_PER_TILE)
    outputs = [tile.step(stimulus.get(n, m.TileInputs())) for n in range(cycles)]
    return [m.unpack_shot(out.shot_data) for out in outputs if out.shot_valid]


@test
def tile_marker_takes_its_own_cycle():
    stimulus = {n: m.TileInputs(iq_valid=1, iq_qubit=1, iq_i=n) for n in range(10)}
    stimulus[5] = m.TileInputs(iq_valid=1, iq_qubit=1, iq_i=5, round_end=1)
    stimulus[20] = m.TileInputs(shot_req=1)
    shots = run_rounds(stimulus, 40)
    assert len(shots) == m.QUBITS_PER_TILE and [shot.qubit for shot in shots] == list(range(m.QUBITS_PER_TILE))
    assert shots[1].i == 5 and shots[1].seen == 1 and shots[0].seen == 0


@test
def tile_send_full_and_discard():
    stimulus = {0: m.TileInputs(iq_valid=1, iq_qubit=2, iq_i=7), 1: m.TileInputs(round_end=1),
                3: m.TileInputs(iq_valid=1, iq_qubit=2, iq_i=9), 4: m.TileInputs(round_end=1),
                30: m.TileInputs(shot_req=1), 33: m.TileInputs(shot_req=1),
                40: m.TileInputs(iq_valid=1, iq_qubit=4, iq_i=11),
                41: m.TileInputs(round_end=1, round_end_discard=1), 60: m.TileInputs(shot_req=1)}
    shots = run_rounds(stimulus, 80)
    assert len(shots) == 2 * m.QUBITS_PER_TILE
    assert shots[2].i == 7 and shots[2].seen == 1 and sum(shot.seen for shot in shots) == 1
    assert shots[m.QUBITS_PER_TILE + 2] == m.ShotRecord(0, 0, 0, 0, 0, 2, 0)
    assert shots[m.QUBITS_PER_TILE + 4] == m.ShotRecord(0, 0, 0, 0, 0, 4, 0)


@test
def tile_marker_during_send_is_not_copied():
    # the send from cycle 20 has nothing to send, so send-full stays clear throughout
    request = 20
    for offset in [-1] + list(range(1, m.QUBITS_PER_TILE + 2)):
        marker = request + offset
        stimulus = {marker - 12: m.TileInputs(iq_valid=1, iq_qubit=3, iq_i=21),
                    marker - 10: m.TileInputs(iq_valid=1, iq_qubit=5, iq_i=-8, round_end=1),
                    request: m.TileInputs(shot_req=1),
                    45: m.TileInputs(round_end=1), 60: m.TileInputs(shot_req=1)}
        shots = run_rounds(stimulus, 80)
        first, second = shots[:m.QUBITS_PER_TILE], shots[m.QUBITS_PER_TILE:]
        copied = first if offset < 0 else second if offset > m.QUBITS_PER_TILE else None
        for records in (first, second):
            seen = [shot.qubit for shot in records if shot.seen]
            assert seen == ([3, 5] if records is copied else []), (offset, seen)
        if copied:
            assert copied[3].i == 21 and copied[5].i == -8


@test
def tile_reset_loses_points_in_flight():
    tile = loaded_tile([WORDS] * m.QUBITS_PER_TILE)
    outputs = []
    for n in range(60):
        inputs = m.TileInputs(iq_valid=1, iq_i=n, core_rst_n=int(not 20 <= n < 36))
        outputs.append(tile.step(inputs))
    valid = [n for n, out in enumerate(outputs) if out.llr_valid]
    # points of cycles 8 to 35 see the reset in one of their thirteen cycles
    assert valid == list(range(13, 21)) + list(range(49, 60))


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
