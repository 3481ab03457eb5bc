"""Bit-exact reference model of the Ilkeston-SRQ tile datapath, tile pipeline and refresh arithmetic."""

import math
import re
from dataclasses import dataclass, field
from pathlib import Path
from typing import NamedTuple, Optional


def _package_constant(name):
    """Read one integer localparam from rtl/srq_pkg.sv."""
    text = (Path(__file__).resolve().parent.parent / "rtl" / "srq_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in srq_pkg.sv")
    return int(match.group(1))


QUBITS = 128
QUBITS_PER_TILE = _package_constant("QUBITS_PER_TILE")
TILE_COUNT = -(-QUBITS // QUBITS_PER_TILE)
QUBIT_BITS = max(1, (QUBITS_PER_TILE - 1).bit_length())
CLASSES = 3
PIPELINE_DEPTH = 13
SHOT_STAGE = 10
SHOT_BITS = 36 + QUBIT_BITS + 1
SHOT_DATA_BITS = 36
SCALE_BITS = 6
WFLOOR_RESET = 16
VFLOOR_RESET = 400


# integer helpers

def signed(value, bits):
    """Interpret the low bits of an integer as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    """Wrap an integer to an unsigned field of the given width."""
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    """Clamp an integer to [low, high]."""
    return low if value < low else high if value > high else value


def msb(value):
    """Index of the highest set bit of a positive integer."""
    if value <= 0:
        raise ValueError("msb of a non-positive value")
    return value.bit_length() - 1


def round_half_away(value):
    """Round a real number to the nearest integer, halves away from zero."""
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


def _fits_signed(value, bits):
    """True where value is a two's complement integer of the given width."""
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# tables

LSE_TABLE = [round_half_away(32 * math.log(1 + math.exp(-(i + 0.5) / 4))) for i in range(16)] + [0]
THETA = [round_half_away(32 * math.log((j - 0.5) / 15)) for j in range(1, 16)]
RECIP = [round_half_away(2 ** 23 / (128 + f + 0.5)) for f in range(128)]
E64 = [round_half_away(64 * e * math.log(2)) for e in range(24)]
LT64 = [round_half_away(64 * math.log(1 + (f + 0.5) / 64)) for f in range(64)]

PRINTED_LSE_TABLE = [20, 17, 14, 11, 9, 7, 6, 5, 4, 3, 2, 2, 1, 1, 1, 1]
PRINTED_THETA = [-109, -74, -57, -47, -39, -32, -27, -22, -18, -15, -11, -9, -6, -3, -1]


# class record

class ClassRecord(NamedTuple):
    """Fields of one 64-bit class record."""
    mean_i: int
    mean_q: int
    inv_a: int
    inv_b: int
    inv_c: int
    const: int


def unpack_record(word):
    """Split a 64-bit class record word into its fields."""
    return ClassRecord(signed(word, 12), signed(word >> 12, 12), unsigned(word >> 24, 10),
                       signed(word >> 34, 10), unsigned(word >> 44, 10), signed(word >> 54, 10))


def pack_record(record):
    """Pack class record fields into a 64-bit word."""
    return (unsigned(record.mean_i, 12) | unsigned(record.mean_q, 12) << 12 | unsigned(record.inv_a, 10) << 24
            | unsigned(record.inv_b, 10) << 34 | unsigned(record.inv_c, 10) << 44 | unsigned(record.const, 10) << 54)


def record_from_moments(mean_i, mean_q, var_i, var_q, cov, weight):
    """Class record word for a Gaussian with the given moments (LSB, LSB^2) and weight fraction."""
    det = var_i * var_q - cov * cov
    a = round_half_away(2 ** 18 * var_q / det)
    b = round_half_away(-2 ** 18 * cov / det)
    c = round_half_away(2 ** 18 * var_i / det)
    const = round_half_away(32 * (math.log(weight) + 0.5 * math.log(a * c - b * b)))
    record = ClassRecord(mean_i, mean_q, a, b, c, const)
    if not (0 <= a < 1024 and -512 <= b < 512 and 0 <= c < 1024 and -512 <= const < 512):
        raise ValueError(f"moments give a record out of range: {record}")
    return pack_record(record)


# tile datapath

def class_score(record, i, q):
    """Score s_k of a point against one class record (1/32 nat)."""
    di = i - record.mean_i
    dq = q - record.mean_q
    u = record.inv_a * di + record.inv_b * dq
    v = record.inv_b * di + record.inv_c * dq
    ut = u >> 6
    vt = v >> 6
    p = di * ut + dq * vt
    qv = clamp(p >> 8, -2 ** 18, 2 ** 18 - 1)
    score = record.const - qv
    assert _fits_signed(di, 13) and _fits_signed(dq, 13)
    assert _fits_signed(u, 24) and _fits_signed(v, 24)
    assert _fits_signed(ut, 18) and _fits_signed(vt, 18)
    assert _fits_signed(p, 32) and _fits_signed(score, 20)
    return score


def lse2(x, y):
    """Two-input log-sum-exp with the correction table."""
    return max(x, y) + LSE_TABLE[min(abs(x - y) >> 3, 16)]


def responsibility(log_posterior):
    """4-bit responsibility: the count of thresholds at or below the log-posterior."""
    return sum(1 for theta in THETA if log_posterior >= theta)


def quantize(x, scale, limit):
    """Saturate to 12 bits, scale, round half away from zero and saturate to +-limit."""
    y = clamp(x, -2048, 2047) * scale
    magnitude = (abs(y) + 128) >> 8
    return clamp(-magnitude if y < 0 else magnitude, -limit, limit)


class PointResult(NamedTuple):
    """Everything the tile computes for one point."""
    scores: tuple
    lse_ge: int
    lse: int
    log_posteriors: tuple
    resp: tuple
    excited_llr: int
    leakage_llr: int
    excited: int
    leakage: int


def evaluate_point(words, scale, i, q):
    """Tile result for point (i, q) against three class record words and a scale."""
    records = [unpack_record(word) for word in words]
    scores = tuple(class_score(record, i, q) for record in records)
    s_g, s_e, s_l = scores
    lse_ge = lse2(s_g, s_e)
    lse = lse2(lse_ge, s_l)
    log_posteriors = tuple(score - lse for score in scores)
    resp = tuple(responsibility(lp) for lp in log_posteriors)
    excited_llr = s_e - s_g
    leakage_llr = s_l - lse_ge
    return PointResult(scores, lse_ge, lse, log_posteriors, resp, excited_llr, leakage_llr,
                       quantize(excited_llr, scale, 7), quantize(leakage_llr, scale, 3))


# shot record

class ShotRecord(NamedTuple):
    """One shot record as sent by a tile."""
    i: int
    q: int
    r_g: int
    r_e: int
    r_l: int
    qubit: int
    seen: int


def pack_shot(record):
    """Pack a shot record into its shot_data word."""
    return (unsigned(record.i, 12) | unsigned(record.q, 12) << 12 | record.r_g << 24 | record.r_e << 28
            | record.r_l << 32 | record.qubit << 36 | record.seen << (36 + QUBIT_BITS))


def unpack_shot(word):
    """Split a shot_data word into a shot record."""
    return ShotRecord(signed(word, 12), signed(word >> 12, 12), (word >> 24) & 15, (word >> 28) & 15,
                      (word >> 32) & 15, (word >> 36) & ((1 << QUBIT_BITS) - 1), (word >> (36 + QUBIT_BITS)) & 1)


# cycle model of the tile

@dataclass
class TileInputs:
    """Tile input pins in one cycle."""
    core_rst_n: int = 1
    iq_valid: int = 0
    iq_qubit: int = 0
    iq_i: int = 0
    iq_q: int = 0
    round_end: int = 0
    round_end_discard: int = 0
    upd_valid: int = 0
    upd_qubit: int = 0
    upd_class: int = 0
    upd_last: int = 0
    upd_data: int = 0
    upd_scale: int = 0
    shot_req: int = 0


@dataclass
class TileOutputs:
    """Tile output pins in one cycle, with what the model knows of them."""
    known: bool
    llr_valid: int
    llr_qubit: int
    llr_excited: int
    llr_leakage: int
    llr_known: bool
    shot_valid: int
    shot_data: int
    shot_mask: int


@dataclass
class _Stage:
    """One pipeline register: valid, round marker, discard and the point with its result."""
    valid: int = 0
    marker: int = 0
    discard: int = 0
    qubit: int = 0
    i: int = 0
    q: int = 0
    result: Optional[PointResult] = None


@dataclass
class TileModel:
    """Cycle model of srq_tile: call step() once per core_clk cycle with that cycle's inputs."""
    params: list = field(default_factory=lambda: [[None] * CLASSES for _ in range(QUBITS_PER_TILE)])
    scales: list = field(default_factory=lambda: [None] * QUBITS_PER_TILE)
    staging: list = field(default_factory=lambda: [None, None])
    pipe: list = field(default_factory=lambda: [_Stage() for _ in range(PIPELINE_DEPTH)])
    live: list = field(default_factory=lambda: [None] * QUBITS_PER_TILE)
    live_seen: list = field(default_factory=lambda: [0] * QUBITS_PER_TILE)
    send: list = field(default_factory=lambda: [None] * QUBITS_PER_TILE)
    send_seen: list = field(default_factory=lambda: [0] * QUBITS_PER_TILE)
    send_full: int = 0
    send_index: Optional[int] = None
    started: bool = False
    cycle: int = 0

    def outputs(self):
        """Output pins in the current cycle, from the registered state."""
        out = self.pipe[PIPELINE_DEPTH - 1]
        llr_known = out.valid and out.result is not None
        shot_valid = 0
        shot_data = 0
        shot_mask = (1 << SHOT_BITS) - 1
        if self.send_index is not None:
            index = self.send_index
            shot_valid = 1
            seen = self.send_seen[index] & self.send_full
            data = self.send[index] if seen else (0, 0, 0, 0, 0)
            if data is None:
                shot_mask &= ~((1 << SHOT_DATA_BITS) - 1)
            shot_data = pack_shot(ShotRecord(*(data or (0, 0, 0, 0, 0)), index, seen))
        # release 1.1: the LLR slices are zero in every cycle without llr_valid
        return TileOutputs(self.started, out.valid, out.qubit if out.valid else 0,
                           out.result.excited if llr_known else 0, out.result.leakage if llr_known else 0,
                           bool(llr_known), shot_valid, shot_data, shot_mask)

    def read_record(self, qubit, i, q):
        """Result of a point that reads qubit's record now, or None where the record is unknown."""
        words = self.params[qubit]
        scale = self.scales[qubit]
        if scale is None or any(word is None for word in words):
            return None
        return evaluate_point(words, scale, i, q)

    def step(self, inputs):
        """Advance one cycle: return this cycle's outputs, then take the clock edge with these inputs."""
        outputs = self.outputs()
        reset = not inputs.core_rst_n
        pipe = self.pipe

        # record read by the point in R1
        first = pipe[0]
        if first.valid:
            first.result = self.read_record(first.qubit, first.i, first.q)

        # shot buffer at R10
        stage = pipe[SHOT_STAGE - 1]
        if reset:
            # a point or marker at R9 or R10 may or may not reach the data registers in a
            # reset cycle, so what they would write is left unknown
            for near in (pipe[SHOT_STAGE - 2], stage):
                if near.valid:
                    self.live[near.qubit] = None
                if near.marker:
                    self.send = [None] * QUBITS_PER_TILE
        else:
            if stage.valid:
                result = stage.result
                self.live[stage.qubit] = None if result is None else (stage.i, stage.q, *result.resp)
                self.live_seen[stage.qubit] = 1
            sending = self.send_index is not None
            requested = bool(inputs.shot_req) and not sending
            load = stage.marker and not stage.discard and not self.send_full and not sending and not requested
            if load:
                self.send = list(self.live)
                self.send_seen = list(self.live_seen)
            if stage.marker:
                self.live_seen = [0] * QUBITS_PER_TILE

            # shot sending
            last_record = self.send_index == QUBITS_PER_TILE - 1
            if sending:
                self.send_index = None if last_record else self.send_index + 1
            elif inputs.shot_req:
                self.send_index = 0
            if load:
                self.send_full = 1
            elif last_record:
                self.send_full = 0

        # pipeline advance
        entry = _Stage(inputs.iq_valid, inputs.round_end, inputs.round_end_discard & inputs.round_end,
                       inputs.iq_qubit, inputs.iq_i, inputs.iq_q)
        self.pipe = [entry] + pipe[:-1]

        # parameter file
        if not reset and inputs.upd_valid:
            if inputs.upd_last:
                self.params[inputs.upd_qubit] = [self.staging[0], self.staging[1], inputs.upd_data]
                self.scales[inputs.upd_qubit] = inputs.upd_scale
            elif inputs.upd_class < 2:
                self.staging[inputs.upd_class] = inputs.upd_data

        # synchronous reset
        if reset:
            self.pipe = [_Stage() for _ in range(PIPELINE_DEPTH)]
            self.live_seen = [0] * QUBITS_PER_TILE
            self.send_seen = [0] * QUBITS_PER_TILE
            self.send_full = 0
            self.send_index = None
            self.started = True

        self.cycle += 1
        return outputs


# statistics words

class StatsA(NamedTuple):
    """Fields of statistics word A."""
    weight: int
    sum_i: int
    sum_q: int


class StatsB(NamedTuple):
    """Fields of statistics word B."""
    sum_ii: int
    sum_iq: int
    sum_qq: int


def unpack_stats_a(word):
    """Split statistics word A into weight and first sums."""
    return StatsA(unsigned(word, 20), signed(word >> 20, 22), signed(word >> 42, 22))


def pack_stats_a(fields):
    """Pack weight and first sums into statistics word A (fields wrap)."""
    return unsigned(fields.weight, 20) | unsigned(fields.sum_i, 22) << 20 | unsigned(fields.sum_q, 22) << 42


def unpack_stats_b(word):
    """Split statistics word B into the second sums."""
    return StatsB(unsigned(word, 21), signed(word >> 21, 22), unsigned(word >> 43, 21))


def pack_stats_b(fields):
    """Pack the second sums into statistics word B (fields wrap)."""
    return unsigned(fields.sum_ii, 21) | unsigned(fields.sum_iq, 22) << 21 | unsigned(fields.sum_qq, 21) << 43


# E-step

def estep_terms(r, i, q):
    """Statistics terms (t_W, t_SI, t_SQ, t_SII, t_SIQ, t_SQQ) of one point with responsibility r."""
    return (r << 10, r * i, r * q, (r * i * i + 1024) >> 11, (r * i * q + 1024) >> 11, (r * q * q + 1024) >> 11)


def decay_field(x, term, decay):
    """One field after the decay, rounded to nearest, and the new term."""
    if decay == 0:
        return term
    return x - ((x + (1 << (decay - 1))) >> decay) + term


def estep_class(word_a, word_b, r, i, q, decay):
    """Decayed update of one class's (word A, word B) by one point with responsibility r."""
    a = unpack_stats_a(word_a)
    b = unpack_stats_b(word_b)
    terms = estep_terms(r, i, q)
    fields = (*a, *b)
    new = [decay_field(x, t, decay) for x, t in zip(fields, terms)]
    return pack_stats_a(StatsA(*new[:3])), pack_stats_b(StatsB(*new[3:]))


def estep_qubit(words, shot, decay):
    """E-step of one qubit: words is [(A, B)] for classes 0..2, shot a ShotRecord; returns new words."""
    resps = (shot.r_g, shot.r_e, shot.r_l) if shot.seen else (0, 0, 0)
    return [estep_class(word_a, word_b, r, shot.i, shot.q, decay) for (word_a, word_b), r in zip(words, resps)]


# M-step

def recip(x):
    """Table reciprocal of a positive integer: (RECIP[f], m), value RECIP[f] x 2^-(16 + m)."""
    m = msb(x)
    return RECIP[((x << 7) >> m) & 127], m


def weight_recip(weight):
    """Reciprocal of the weight after one Newton step: (y1, n), value y1 x 2^-(24 + n)."""
    n = msb(weight)
    mantissa = (weight << 15) >> n
    y0 = RECIP[(mantissa >> 8) & 127]
    y1 = (y0 * (2 ** 32 - mantissa * y0)) >> 23
    return y1, n


def ln64(x):
    """Natural logarithm of a positive integer in units of 1/64 nat, by table."""
    m = msb(x)
    return E64[m] + LT64[((x << 6) >> m) & 63]


class MStepResult(NamedTuple):
    """A class record from the M-step and the rule that decided it."""
    word: int
    refit: bool
    reason: str


def mstep_class(words_a, word_b, k, previous, wfloor, vfloor, trace=None):
    """M-step of class k from word A of all classes, word B of class k and the previous record word."""
    stats = [unpack_stats_a(word) for word in words_a]
    second = unpack_stats_b(word_b)
    weight = stats[k].weight
    total = sum(s.weight for s in stats)
    if trace is None:
        trace = {}

    def keep(reason):
        trace["reason"] = reason
        return MStepResult(previous, False, reason)

    if weight == 0 or weight >> 10 < wfloor:
        return keep("weight")

    # means with eight fraction bits
    y1, n = weight_recip(weight)
    x_i = clamp((stats[k].sum_i * y1 + (1 << (5 + n))) >> (6 + n), -2 ** 19, 2 ** 19 - 1)
    x_q = clamp((stats[k].sum_q * y1 + (1 << (5 + n))) >> (6 + n), -2 ** 19, 2 ** 19 - 1)
    mu_i = clamp((x_i + 128) >> 8, -2048, 2047)
    mu_q = clamp((x_q + 128) >> 8, -2048, 2047)

    # second moments and covariance
    m_ii = clamp((second.sum_ii * y1 + (1 << (2 + n))) >> (3 + n), 0, 2 ** 24 - 1)
    m_qq = clamp((second.sum_qq * y1 + (1 << (2 + n))) >> (3 + n), 0, 2 ** 24 - 1)
    m_iq = clamp((second.sum_iq * y1 + (1 << (2 + n))) >> (3 + n), -2 ** 23, 2 ** 23 - 1)
    v_i = clamp(m_ii - ((x_i * x_i + (1 << 15)) >> 16) + vfloor, 1, 2 ** 24 - 1)
    v_q = clamp(m_qq - ((x_q * x_q + (1 << 15)) >> 16) + vfloor, 1, 2 ** 24 - 1)
    cov = m_iq - ((x_i * x_q + (1 << 15)) >> 16)
    det = v_i * v_q - cov * cov
    trace.update(y1=y1, x_i=x_i, x_q=x_q, mu_i=mu_i, mu_q=mu_q, m_ii=m_ii, m_qq=m_qq, m_iq=m_iq, v_i=v_i,
                 v_q=v_q, cov=cov, det=det)
    if det <= 0:
        return keep("determinant")

    r_det, m = recip(det)

    def scaled(z):
        if m >= 3:
            return (z * r_det + (1 << (m - 3))) >> (m - 2)
        return (z * r_det) << (2 - m)

    a = scaled(v_q)
    b = scaled(-cov)
    c = scaled(v_i)
    trace.update(a=a, b=b, c=c, exact=(v_q * 2 ** 18 / det, -cov * 2 ** 18 / det, v_i * 2 ** 18 / det))
    if not (1 <= a <= 1023 and 1 <= c <= 1023 and -512 <= b <= 511):
        return keep("range")
    if a * c <= b * b:
        return keep("indefinite")

    form = a * c - b * b
    const = (2 * (ln64(weight) - ln64(total)) + ln64(form) + 2) >> 2
    trace["const"] = const
    assert -512 <= const <= 511

    trace["reason"] = "refit"
    return MStepResult(pack_record(ClassRecord(mu_i, mu_q, a, b, c, const)), True, "refit")


# refresh of all qubits

class UpdateBeat(NamedTuple):
    """One update beat on a tile's update port."""
    tile: int
    qubit: int
    klass: int
    last: int
    data: int
    scale: int


def refresh(stats, shots, params, decay, wfloor, vfloor):
    """Whole refresh: stats[n][k] = (A, B), shots[n] a ShotRecord or word, params[n][k] a word; returns (stats, params)."""
    shots = [unpack_shot(shot) if isinstance(shot, int) else shot for shot in shots]
    new_stats = [estep_qubit(stats[n], shots[n], decay) for n in range(QUBITS)]
    new_params = []
    for n in range(QUBITS):
        words_a = [new_stats[n][k][0] for k in range(CLASSES)]
        new_params.append([mstep_class(words_a, new_stats[n][k][1], k, params[n][k], wfloor, vfloor).word
                           for k in range(CLASSES)])
    return new_stats, new_params


def update_beats(params, scales):
    """The 384 update beats, qubit-major, that carry params[n][k] and scales[n] to the tiles."""
    beats = []
    for n in range(QUBITS):
        tile, qubit = divmod(n, QUBITS_PER_TILE)
        for k in range(CLASSES):
            beats.append(UpdateBeat(tile, qubit, k, int(k == CLASSES - 1), params[n][k], scales[n]))
    return beats
