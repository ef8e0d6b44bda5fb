#!/usr/bin/env python3
"""Checks of the reference model: arithmetic against double precision, tables, framing rules."""

import os
import random
import sys
import traceback
from fractions import Fraction

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import arklow_model as model  # noqa: E402
import arklow_numerics as numerics  # noqa: E402
import gen_cases  # noqa: E402

CASE_DIRECTORY = os.path.join(os.path.dirname(HERE), "tests", "cases")
CASE_NAMES = ["workload", "edges", "numerics", "framing", "short", "release_samples", "release_paired",
              "release_estimate", "release_idle", "enable_set", "enable_clear"]


# Double-precision references

def to_matrix(h):
    return np.array([[complex(*entry) for entry in row] for row in h]) / 16.0


def mmse(h):
    """Filter, inverse and SINR of the real channel h/16 with unit noise."""
    channel = to_matrix(h)
    inverse = np.linalg.inv(channel.conj().T @ channel + np.eye(4))
    return inverse @ channel.conj().T, inverse, 1.0 / np.real(np.diag(inverse)) - 1.0


def fixed_filter(result):
    return np.array([[complex(*entry) for entry in row] for row in result["wm"]]) * 2.0 ** result["ew"]


def fixed_inverse(result):
    rows = np.array([[complex(*entry) for entry in row] for row in result["vm"]])
    return rows * (2.0 ** np.array(result["v_exp"], dtype=float))[:, None]


def array_inverse(h):
    """The array's inverse before the block floating-point hand-off."""
    a_matrix, e = numerics.gram(h)
    trace = []
    numerics.gj_invert(a_matrix, e, trace)
    final = trace[-1]
    values = [[0j if numerics.is_zero(entry) else complex(entry[0], entry[1]) * 2.0 ** entry[2] for entry in row]
              for row in final]
    return np.array(values) * 2.0 ** (-e - 8)


def largest_part(values):
    return max(np.max(np.abs(values.real)), np.max(np.abs(values.imag)))


def random_channel(rng):
    amplitude = 2.0 ** rng.uniform(-0.5, 10.3)
    layer_scale = [2.0 ** rng.uniform(-1.0, 0.0) for _ in range(4)]
    return [[(gen_cases.sat12(round(rng.gauss(0.0, amplitude * layer_scale[l]))),
              gen_cases.sat12(round(rng.gauss(0.0, amplitude * layer_scale[l])))) for l in range(4)]
            for _ in range(16)]


# Rounding and saturation

def reference_rnd(value, shift):
    exact = Fraction(value, 1) / Fraction(2) ** shift
    return round(exact)


def test_rnd_half_to_even():
    table = [
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
        (2, 2, 0), (6, 2, 2), (10, 2, 2), (14, 2, 4), (-2, 2, 0), (-6, 2, -2), (-10, 2, -2),
        (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
        (0, 5, 0), (-1, 5, 0), (16, 5, 0), (48, 5, 2), (-16, 5, 0), (-48, 5, -2),
        (9, 0, 9), (-9, 0, -9), (3, -2, 12), (-3, -2, -12),
        ((1 << 40) + (1 << 19), 20, 1 << 20), ((1 << 40) + (3 << 19), 20, (1 << 20) + 2),
    ]
    for value, shift, expected in table:
        got = numerics.rnd(value, shift)
        assert got == expected, "rnd(%d, %d) = %d, expected %d" % (value, shift, got, expected)
    for shift in range(1, 7):
        for value in range(-300, 301):
            assert numerics.rnd(value, shift) == reference_rnd(value, shift), (value, shift)


def test_bitlen_and_saturation():
    for value, expected in [(0, 0), (-1, 0), (1, 1), (-2, 1), (2047, 11), (-2048, 11), (2048, 12), (-2049, 12)]:
        assert numerics.bitlen(value) == expected, (value, numerics.bitlen(value))
    assert numerics.sat(2048, 12) == 2047 and numerics.sat(-2049, 12) == -2048 and numerics.sat(5, 12) == 5
    assert numerics.satu(-1, 16) == 0 and numerics.satu(65536, 16) == 65535 and numerics.satu(7, 16) == 7


# Tables

def test_seed_table():
    assert len(numerics.SEED) == 256
    for index, seed in enumerate(numerics.SEED):
        expected = round(Fraction(1 << 25, (1 << 16) + 256 * index + 128))
        assert seed == expected, (index, seed, expected)
        assert 256 <= seed <= 511
    assert numerics.SEED[0] == 511 and numerics.SEED[255] == 256
    assert all(a >= b for a, b in zip(numerics.SEED, numerics.SEED[1:]))


def test_reciprocal_exhaustive():
    assert numerics.recip(1 << 16) == (1 << 17) - 1
    worst = 0.0
    for q in range((1 << 16) + 1, 1 << 17):
        worst = max(worst, abs(numerics.recip(q) - 2.0 ** 33 / q))
    assert worst < 1.5, "reciprocal error %.3f LSB" % worst


def test_interpolation_weights():
    assert numerics.WEIGHTS == [0, 341, 683, 1024, 1365, 1707, 2048, 2389, 2731, 3072, 3413, 3755]


# Arithmetic against double precision

def test_random_channels_against_double():
    rng = random.Random(17)
    worst_filter = 0.0
    worst_inverse = 0.0
    worst_sinr = 0.0
    for _ in range(200):
        h = random_channel(rng)
        assert np.linalg.cond(to_matrix(h)) < 30.0
        result = numerics.anchor(h)
        filter_double, inverse_double, sinr_double = mmse(h)

        # 12-bit filter error against its own full scale, the largest entry
        error = largest_part(fixed_filter(result) - filter_double) / largest_part(filter_double)
        worst_filter = max(worst_filter, error)
        error = np.linalg.norm(fixed_inverse(result) - inverse_double) / np.linalg.norm(inverse_double)
        worst_inverse = max(worst_inverse, error)

        for layer in range(4):
            fixed = result["sinr"][layer] / 256.0
            if sinr_double[layer] < 255.0:
                worst_sinr = max(worst_sinr, abs(fixed - sinr_double[layer]))
            elif sinr_double[layer] >= 256.0:
                assert result["sinr"][layer] == 65535, (layer, sinr_double[layer])
    assert worst_filter < 1e-3, "filter error %.2e" % worst_filter
    assert worst_inverse < 1e-4, "inverse error %.2e" % worst_inverse
    assert worst_sinr < 0.01, "SINR error %.4f" % worst_sinr


def test_interpolation_and_equalizer_scale():
    rng = random.Random(23)
    for _ in range(20):
        first = numerics.anchor(random_channel(rng))
        second = numerics.anchor(random_channel(rng))
        y = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(16)]
        for d in range(12):
            coefficients, exponent, sinr = numerics.interpolate(
                first["wm"], first["ew"], first["sinr"], second["wm"], second["ew"], second["sinr"], d, False)
            assert exponent == max(first["ew"], second["ew"])
            for l in range(4):
                for a in range(16):
                    for part in range(2):
                        start = first["wm"][l][a][part] * 2.0 ** (first["ew"] - exponent)
                        end = second["wm"][l][a][part] * 2.0 ** (second["ew"] - exponent)
                        line = start + d / 12.0 * (end - start)
                        assert abs(coefficients[l][a][part] - line) <= 1.5, (d, l, a, part)

                # the 12-bit weight is off by up to half an LSB of 4096
                change = second["sinr"][l] - first["sinr"][l]
                line = first["sinr"][l] + d / 12.0 * change
                assert abs(sinr[l] - line) <= 0.5 + abs(change) / 8192.0 + 1e-9, (d, l)

            # Q3.12 symbol against the real filter times y/16
            symbols = numerics.equalize(coefficients, exponent, y)
            real = (np.array([[complex(*c) for c in row] for row in coefficients]) * 2.0 ** exponent
                    @ np.array([complex(*v) for v in y]) / 16.0)
            for l in range(4):
                if max(abs(real[l].real), abs(real[l].imag)) < 7.9:
                    assert abs(symbols[l][0] / 4096.0 - real[l].real) <= 2.0 ** -12
                    assert abs(symbols[l][1] / 4096.0 - real[l].imag) <= 2.0 ** -12


NONCOLLINEAR = ("collinear_equal", "collinear_half", "pattern_real", "pattern_complex")


def directed():
    return dict(gen_cases.directed_channels(random.Random(3303)))


def test_dr2_pivot_branches():
    channels = directed()
    assert gen_cases.pivot_one(channels["collinear_equal"]) == "negative"
    assert gen_cases.pivot_one(channels["collinear_half"]) == "floored"
    assert gen_cases.pivot_one(channels["minus_full"]) == "floored"

    # with real 2047 the identity survives as one LSB and pivot 1 keeps two
    a_matrix, e = numerics.gram(channels["pattern_real"])
    assert e == 9 and a_matrix[0][0][0] - a_matrix[0][1][0] == 1
    assert gen_cases.pivot_one(channels["pattern_real"]) == "kept"
    a_matrix, e = numerics.gram(channels["pattern_complex"])
    assert e == 10 and a_matrix[0][0] == a_matrix[1][1] == a_matrix[0][1], "identity should round away"

    for name in ("collinear_equal", "collinear_half", "minus_full", "pattern_real", "pattern_complex"):
        result = numerics.anchor(channels[name])
        assert all(0 <= value <= 65535 for value in result["sinr"]), name
        assert result["sinr"][2] == result["sinr"][3] == 65535 or name == "minus_full", name
        assert 1024 <= largest_part(np.array([complex(*c) for row in result["wm"] for c in row])) <= 2047, name


def test_dr2_zero_and_minus_full():
    channels = directed()
    result = numerics.anchor(channels["zero"])
    assert result["e"] == -8 and result["sinr"] == [0, 0, 0, 0]
    assert all(entry == (0, 0) for row in result["wm"] for entry in row)
    assert result["a"] == [[(65536 if k == l else 0, 0) for l in range(4)] for k in range(4)]

    result = numerics.anchor(channels["minus_full"])
    assert result["e"] == 11
    assert all(entry == (65536, 0) for row in result["a"] for entry in row)
    assert all(0 <= value <= 65535 for value in result["sinr"])
    assert largest_part(fixed_filter(result)) > 0


def test_dr2_array_inverse_noncollinear_layers():
    channels = directed()
    for name in NONCOLLINEAR:
        h = channels[name]
        inverse = array_inverse(h)
        filter_double, _, _ = mmse(h)
        array_filter = inverse @ to_matrix(h).conj().T
        for layer in (2, 3):
            error = largest_part(array_filter[layer] - filter_double[layer]) / largest_part(filter_double[layer])
            assert error < 1e-3, "%s layer %d: array filter error %.2e" % (name, layer, error)


def test_dr2_filter_noncollinear_layers():
    channels = directed()
    failures = []
    for name in NONCOLLINEAR:
        h = channels[name]
        result = numerics.anchor(h)
        filter_double, _, sinr_double = mmse(h)
        for layer in (2, 3):
            row = fixed_filter(result)[layer]
            error = largest_part(row - filter_double[layer]) / largest_part(filter_double[layer])
            if error >= 1e-3:
                bits = max(numerics.bitlen(part) for entry in result["vm"][layer] for part in entry)
                failures.append("%s layer %d: filter error %.2e, inverse row keeps %d bits" % (name, layer, error, bits))
            if sinr_double[layer] >= 256.0 and result["sinr"][layer] != 65535:
                failures.append("%s layer %d: SINR %d" % (name, layer, result["sinr"][layer]))
    assert not failures, "; ".join(failures)


# Stream model, every framing rule at both lane counts

# Subcarrier spacing and output offset of the output beats, from the interface specification
OUTPUT_TIMING = {4: (16, 910), 2: (32, 1820)}


def descriptor(index, gap, tuser=0, **faults):
    rng = random.Random(100 + index)
    h = [[(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(4)] for _ in range(16)]
    y = [[(rng.randrange(-900, 900), rng.randrange(-900, 900)) for _ in range(16)] for _ in range(12)]
    return model.Rb(h, y, gap, tuser=tuser, **faults)


def build(*specs):
    """(gap, tuser[, faults]) for each RB -> descriptors."""
    rbs = []
    for index, spec in enumerate(specs):
        faults = spec[2] if len(spec) > 2 else {}
        rbs.append(descriptor(index, spec[0], spec[1], **faults))
    return rbs


def outcome(rbs, lanes):
    result = model.run(rbs, lanes)
    return result.status, result.anchor_count, result.fates, result


def refused(rbs, lanes):
    try:
        model.run(rbs, lanes)
    except ValueError:
        return True
    return False


EST = model.STATUS_EST_FRAMING
RX = model.STATUS_RX_FRAMING
LATE = model.STATUS_LATE_RB


def test_timing_per_lane_count():
    assert (model.rb_period(4), model.sample_spacing(4)) == (192, 2)
    assert (model.rb_period(2), model.sample_spacing(2)) == (384, 4)
    assert model.LANE_COUNTS == (2, 4)


def test_pair_interpolates_then_holds():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        rbs = build((5, 0), (period, 1))
        status, anchors, fates, result = outcome(rbs, lanes)
        assert (status, anchors, fates) == (0, 2, ["interpolated", "held"]), lanes
        assert [(b.rb, b.subcarrier) for b in result.beats] == [(r, d) for r in range(2) for d in range(12)]
        assert [b.tlast for b in result.beats] == [0] * 23 + [1]
        spacing, offset = OUTPUT_TIMING[lanes]
        assert [b.cycle for b in result.beats] == [t0 + spacing * d + offset for t0 in (5, 5 + period)
                                                   for d in range(12)], lanes

        first = numerics.anchor(rbs[0].h)
        second = numerics.anchor(rbs[1].h)
        for d in (0, 5, 11):
            c, ec, s = numerics.interpolate(first["wm"], first["ew"], first["sinr"],
                                            second["wm"], second["ew"], second["sinr"], d, False)
            assert result.beats[d].tdata == numerics.output_beat(numerics.equalize(c, ec, rbs[0].y[d]), s)
            c, ec, s = numerics.interpolate(second["wm"], second["ew"], second["sinr"], None, None, None, d, True)
            assert result.beats[12 + d].tdata == numerics.output_beat(numerics.equalize(c, ec, rbs[1].y[d]), s)
        assert result.beats[5].tdata != result.beats[17].tdata


def test_period_follows_lane_count():
    assert outcome(build((5, 0), (384, 1)), 2)[:3] == (0, 2, ["interpolated", "held"])
    assert outcome(build((5, 0), (384, 1)), 4)[:3] == (LATE, 2, ["held", "held"])
    assert outcome(build((5, 0), (191, 1)), 4)[:3] == (EST | RX | LATE, 1, ["held", "discarded"])
    assert refused(build((5, 0), (192, 1)), 2)


def test_last_rb_without_tuser_is_late():
    for lanes in model.LANE_COUNTS:
        assert outcome(build((5, 0)), lanes)[:3] == (LATE, 1, ["held"]), lanes


def test_next_rb_one_cycle_late():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        assert outcome(build((5, 0), (period + 1, 1)), lanes)[:3] == (LATE, 2, ["held", "held"]), lanes


def test_new_allocation_back_to_back():
    for lanes in model.LANE_COUNTS:
        status, anchors, fates, result = outcome(build((5, 1), (model.rb_period(lanes), 1)), lanes)
        assert (status, anchors, fates) == (0, 2, ["held", "held"]), lanes
        assert [b.tlast for b in result.beats] == [0] * 11 + [1] + [0] * 11 + [1]


def test_estimate_faults():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        for code in (1, 2, 3, 4):
            status, anchors, fates, result = outcome(
                build((5, 0), (period, 0, {"est_fault": code}), (period, 1)), lanes)
            assert (status, anchors, fates) == (EST | LATE, 2, ["held", "discarded", "held"]), (lanes, code)
            assert sorted({b.rb for b in result.beats}) == [0, 2]


def test_long_burst_ending_on_beat_31():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        # the next burst in the very next cycle is ignored whole
        rbs = build((5, 1), (period, 0, {"est_fault": 4, "rx_absent": True}), (32, 1))
        assert outcome(rbs, lanes)[:3] == (EST | RX, 1, ["held", "discarded", "discarded"]), lanes
        # after one idle cycle, or after the extra beat with tlast, it is kept
        for fault, distance in ((4, 33), (3, 33)):
            rbs = build((5, 1), (period, 0, {"est_fault": fault, "rx_absent": True}), (distance, 1))
            assert outcome(rbs, lanes)[:3] == (EST, 2, ["held", "discarded", "held"]), (lanes, fault)
        # an RB whose estimate was ignored is no paired start for the next one
        rbs = build((5, 1), (period, 0, {"est_fault": 4, "rx_absent": True}), (32, 1), (period - 1, 1))
        assert outcome(rbs, lanes)[:3] == (EST | RX, 2, ["held", "discarded", "discarded", "held"]), lanes


def test_sample_faults():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        for code in (1, 2, 3):
            status, anchors, fates, _ = outcome(build((5, 0), (period, 0, {"rx_fault": code}), (period, 1)), lanes)
            assert (status, anchors, fates) == (RX, 3, ["interpolated", "discarded", "held"]), (lanes, code)


def test_absent_streams():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        status, anchors, fates, _ = outcome(build((5, 0), (period, 0, {"rx_absent": True}), (period, 1)), lanes)
        assert (status, anchors, fates) == (EST | LATE, 2, ["held", "discarded", "held"]), lanes
        status, anchors, fates, _ = outcome(build((5, 0), (period, 0, {"est_absent": True}), (period, 1)), lanes)
        assert (status, anchors, fates) == (RX | LATE, 2, ["held", "discarded", "held"]), lanes


def test_early_rb():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        status, anchors, fates, _ = outcome(build((5, 0), (period - 1, 0), (period, 1)), lanes)
        assert (status, anchors, fates) == (EST | RX | LATE, 2, ["held", "discarded", "held"]), lanes
        status, anchors, fates, _ = outcome(build((5, 1), (period - 1, 1), (period, 1)), lanes)
        assert (status, anchors, fates) == (EST | RX, 2, ["held", "discarded", "held"]), lanes


def test_discarded_rb_sets_no_late_flag():
    for lanes in model.LANE_COUNTS:
        assert outcome(build((5, 0, {"est_fault": 1})), lanes)[:3] == (EST, 0, ["discarded"]), lanes
        assert outcome(build((5, 0, {"rx_fault": 2})), lanes)[:3] == (RX, 1, ["discarded"]), lanes


def test_unpaired_start_is_not_an_rb_start():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        rbs = build((5, 1), (period, 0, {"rx_absent": True}), (period // 2, 1))
        status, anchors, fates, _ = outcome(rbs, lanes)
        assert (status, anchors, fates) == (EST, 2, ["held", "discarded", "held"]), lanes


def test_enable_cleared_inside_allocation():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        off = {"enable": False}
        rbs = build((5, 0), (period, 0), (period, 0, off), (period, 0, off), (period, 1, off),
                    (period + 100, 0, off), (period, 1, off))
        status, anchors, fates, result = outcome(rbs, lanes)
        # the allocation runs to its end with tlast, the next one is refused, and no RB is late
        assert (status, anchors) == (0, 5), (lanes, status, anchors)
        assert fates == ["interpolated"] * 4 + ["held", "refused", "refused"], (lanes, fates)
        assert [b.tlast for b in result.beats] == [0] * 59 + [1], lanes
        assert [b.tdata for b in result.beats] == [b.tdata for b in model.run(rbs[:5], lanes).beats], lanes


def test_enable_set_inside_allocation():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        off = {"enable": False}
        rbs = build((5, 0, off), (period, 0, off), (period, 0), (period, 0), (period, 1))
        status, anchors, fates, result = outcome(rbs, lanes)
        assert (status, anchors, fates) == (0, 3, ["refused", "refused", "interpolated", "interpolated", "held"]), lanes
        assert sorted({b.rb for b in result.beats}) == [2, 3, 4], lanes


def test_late_rb_does_not_continue():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        off = {"enable": False}
        rbs = build((5, 0), (period + 1, 0, off), (period, 1, off))
        assert outcome(rbs, lanes)[:3] == (LATE, 1, ["held", "refused", "refused"]), lanes


def test_discarded_continuing_rb_ends_allocation():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        off = {"enable": False}

        # estimate fault: the RB before it holds and is late, the one after reads enable
        rbs = build((5, 0), (period, 0, off), (period, 0, {"enable": False, "est_fault": 1}), (period, 0, off),
                    (period, 1, off))
        status, anchors, fates, _ = outcome(rbs, lanes)
        assert (status, anchors) == (EST | LATE, 2), (lanes, status, anchors)
        assert fates == ["interpolated", "held", "discarded", "refused", "refused"], (lanes, fates)

        # sample fault: the RB before it still interpolates toward its anchor
        rbs = build((5, 0), (period, 0, off), (period, 0, {"enable": False, "rx_fault": 2}), (period, 0, off),
                    (period, 1))
        status, anchors, fates, _ = outcome(rbs, lanes)
        assert (status, anchors) == (RX, 4), (lanes, status, anchors)
        assert fates == ["interpolated", "interpolated", "discarded", "refused", "held"], (lanes, fates)


def test_refused_rb_still_framed():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        rbs = build((5, 1, {"enable": False, "rx_fault": 1}), (period - 1, 1, {"enable": False}), (period, 1))
        assert outcome(rbs, lanes)[:3] == (EST | RX, 1, ["refused", "discarded", "held"]), lanes


def release_after(lanes, offset, **first):
    """Four back-to-back RBs, the core released at T0 + offset of RB 1."""
    period = model.rb_period(lanes)
    return build((5, 0, first), (period, 0, {"release": offset}), (period, 0), (period, 1))


def test_release_inside_samples():
    for lanes in model.LANE_COUNTS:
        spacing = model.sample_spacing(lanes)
        # the first edge takes sample beat 50, or comes just after beat 49
        for offset in (spacing * 50, spacing * 49 + 1):
            rbs = release_after(lanes, offset)
            status, anchors, fates, result = outcome(rbs, lanes)
            assert (status, anchors, fates) == (0, 2, ["unseen", "unseen", "interpolated", "held"]), (lanes, offset)
            alone = model.run(rbs[2:], lanes)
            assert [(b.subcarrier, b.tlast, b.tdata) for b in result.beats] == \
                [(b.subcarrier, b.tlast, b.tdata) for b in alone.beats], (lanes, offset)
            shift = result.beats[0].cycle - alone.beats[0].cycle
            assert shift == rbs[0].gap + rbs[1].gap, (lanes, offset)
            assert [b.cycle - shift for b in result.beats] == [b.cycle for b in alone.beats], (lanes, offset)


def test_release_inside_estimate_burst():
    for lanes in model.LANE_COUNTS:
        spacing = model.sample_spacing(lanes)
        # estimate and sample beats together, an estimate beat alone, the burst's ends
        for offset in (2 * spacing, 15, 1, 31, 32, 33):
            rbs = release_after(lanes, offset)
            assert outcome(rbs, lanes)[:3] == (0, 2, ["unseen", "unseen", "interpolated", "held"]), (lanes, offset)


def test_idle_release_loses_no_rb():
    for lanes in model.LANE_COUNTS:
        rbs = release_after(lanes, 0)
        status, anchors, fates, result = outcome(rbs, lanes)
        assert (status, anchors, fates) == (0, 3, ["unseen", "interpolated", "interpolated", "held"]), lanes
        period = model.rb_period(lanes)
        rbs = build((5, 1, {"release": 0}), (period, 1))
        assert outcome(rbs, lanes)[:3] == (0, 2, ["held", "held"]), lanes


def test_release_ignores_samples_until_next_estimate():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        # samples without an estimate after the release set no flag
        rbs = build((5, 1, {"release": 0, "est_absent": True}), (period, 1))
        assert outcome(rbs, lanes)[:3] == (0, 1, ["unseen", "held"]), lanes
        # an estimate without samples is framed as usual
        rbs = build((5, 1), (period, 0, {"release": 40}), (period, 0, {"rx_absent": True}), (period, 1))
        assert outcome(rbs, lanes)[:3] == (EST, 1, ["unseen", "unseen", "discarded", "held"]), lanes


def test_release_first_rb_reads_enable():
    for lanes in model.LANE_COUNTS:
        spacing = model.sample_spacing(lanes)
        period = model.rb_period(lanes)
        off = {"enable": False}
        rbs = build((5, 0), (period, 0, {"release": spacing * 50}), (period, 0, off), (period, 0), (period, 1))
        assert outcome(rbs, lanes)[:3] == (0, 2, ["unseen", "unseen", "refused", "interpolated", "held"]), lanes


def test_release_refused_inside_framing_gap():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        # tvalid falls at beat 10 of a faulty burst, and beat 10 would start framing
        assert refused(build((5, 0), (period, 1, {"est_fault": 1, "release": 4})), lanes), lanes
        assert refused(build((5, 0, {"release": 0}), (period, 1, {"release": 0})), lanes), lanes
        assert refused(build((5, 0, {"release": 70000})), lanes), lanes


def test_impossible_descriptors_refused():
    for lanes in model.LANE_COUNTS:
        # samples end at T0 + 95 spacings, so the next RB may start one cycle later
        last_sample = 95 * model.sample_spacing(lanes)
        bad = [
            build((5, 1), (last_sample, 1)),
            build((0, 1)),
            build((5, 1, {"est_absent": True, "rx_absent": True})),
            build((5, 1, {"est_absent": True, "est_fault": 2})),
            build((5, 1, {"rx_fault": 4})),
            build((5, 1, {"est_fault": 5})),
            build((5, 1, {"est_fault": 4, "rx_absent": True}), (32, 1, {"est_fault": 2})),
        ]
        for index, rbs in enumerate(bad):
            assert refused(rbs, lanes), "LANES %d: accepted impossible descriptor list %d" % (lanes, index)
        assert not refused(build((5, 1), (last_sample + 1, 1)), lanes)
    for lanes in (0, 1, 3, 8):
        assert refused(build((5, 1)), lanes), lanes


def test_stim_round_trip():
    for lanes in model.LANE_COUNTS:
        period = model.rb_period(lanes)
        rbs = build((5, 0), (period, 0, {"est_fault": 3}), (period, 0, {"rx_fault": 2}),
                    (period + 108, 1, {"est_absent": True}), (period + 208, 0, {"rx_absent": True}), (period, 1),
                    (period, 0, {"enable": False, "release": 65535}))
        words = model.stim_words(rbs, lanes)
        assert words[0] == (lanes << 56) | len(rbs)
        parsed_lanes, parsed = model.parse_stim(words)
        assert parsed_lanes == lanes
        for original, copy in zip(rbs, parsed):
            for field in ("tuser", "gap", "est_fault", "rx_fault", "est_absent", "rx_absent", "enable", "release"):
                assert getattr(original, field) == getattr(copy, field), field
            if not original.est_absent:
                assert original.h == copy.h
            if not original.rx_absent:
                assert original.y == copy.y
        assert model.expect_words(model.run(rbs, lanes)) == model.expect_words(model.run(parsed, lanes))


def test_stim_without_lanes_refused():
    words = model.stim_words(build((5, 1)), 2)
    for head in (1, (3 << 56) | 1):
        try:
            model.parse_stim([head] + words[1:])
        except ValueError:
            continue
        raise AssertionError("stimulus word 0 %016x accepted" % head)
    try:
        model.stim_words(build((5, 1)), 3)
    except ValueError:
        return
    raise AssertionError("stimulus written for LANES 3")


# Generated cases

def read_case(name):
    stim = os.path.join(CASE_DIRECTORY, name + ".stim.hex")
    expect = os.path.join(CASE_DIRECTORY, name + ".expect.hex")
    for path in (stim, expect):
        with open(path) as handle:
            assert handle.readline().startswith("// generated by model/gen_cases.py, command: "
                                                "python3 model/gen_cases.py --lanes 2"), path
    lanes, rbs = model.parse_stim(model.read_hex(stim))
    return lanes, rbs, model.read_hex(expect)


def test_cases_match_model():
    for name in CASE_NAMES:
        lanes, rbs, expected = read_case(name)
        assert lanes == 2, name
        assert model.expect_words(model.run(rbs, lanes)) == expected, name


def test_cases_at_four_lanes_keep_their_outcome():
    files, _ = gen_cases.build(4)
    for name in CASE_NAMES:
        _, rbs_two, expected = read_case(name)
        words = model.read_hex_text(files[name + ".stim.hex"])
        lanes, rbs_four = model.parse_stim(words)
        assert lanes == 4 and words[0] >> 56 == 4, name
        assert len(rbs_four) == len(rbs_two), name
        for index, (two, four) in enumerate(zip(rbs_two, rbs_four)):
            if two.gap == 384:
                assert four.gap == 192, (name, index)
            if two.gap == 383:
                assert four.gap == 191, (name, index)
        assert model.read_hex_text(files[name + ".expect.hex"]) == expected, name


def test_workload_largest_filter_on_antenna15():
    lanes, rbs, _ = read_case("workload")
    period = model.rb_period(lanes)
    assert len(rbs) >= 91 and all(rb.gap == period for rb in rbs[1:91]) and rbs[90].tuser == 1
    assert not any(rb.tuser for rb in rbs[:90])
    for index in range(91):
        assert gen_cases.largest_on_antenna15(rbs[index].h), index


def test_numerics_case_covers_directed():
    lanes, rbs, _ = read_case("numerics")
    period = model.rb_period(lanes)
    fates = model.run(rbs, lanes).fates
    for name, h in directed().items():
        places = [index for index, rb in enumerate(rbs) if rb.h == h]
        assert any(fates[index] == "held" for index in places), name
        assert any(fates[index] == "interpolated" for index in places), name
        assert any(index > 0 and fates[index - 1] == "interpolated" and rbs[index].gap == period
                   for index in places), name


def test_framing_case_covers_long_bursts():
    lanes, rbs, _ = read_case("framing")
    fates = model.run(rbs, lanes).fates
    followers = [(rbs[index - 1].est_fault, rb.gap, fates[index]) for index, rb in enumerate(rbs)
                 if index > 0 and rbs[index - 1].rx_absent and rbs[index - 1].est_fault in (3, 4) and rb.gap < 64]
    assert followers == [(4, 32, "discarded"), (4, 33, "held"), (3, 33, "held")], followers


def test_release_cases_cut_rb_1():
    spacing = model.sample_spacing(2)
    # first edge on sample beat 50, on an estimate beat with a sample beat, on one without
    for name, offset in (("release_samples", 50 * spacing), ("release_paired", 3 * spacing), ("release_estimate", 17)):
        lanes, rbs, _ = read_case(name)
        assert [rb.release for rb in rbs] == [None, offset] + [None] * (len(rbs) - 2), name
        assert all(rb.gap == model.rb_period(lanes) for rb in rbs[1:]), name
        fates = model.run(rbs, lanes).fates
        assert fates[:2] == ["unseen", "unseen"] and "discarded" not in fates, name
    lanes, rbs, _ = read_case("release_idle")
    assert rbs[0].release == 0 and model.run(rbs, lanes).fates[0] == "interpolated"


def test_enable_cases():
    lanes, rbs, _ = read_case("enable_set")
    assert [rb.enable for rb in rbs] == [False, False, True, True, True]
    assert model.run(rbs, lanes).fates[:3] == ["refused", "refused", "interpolated"]

    lanes, rbs, _ = read_case("enable_clear")
    period = model.rb_period(lanes)
    result = model.run(rbs, lanes)
    # cleared between RB 1 and RB 2 of the first allocation, set before the third
    assert [rb.enable for rb in rbs] == [True, True] + [False] * 6 + [True] * 3 + [True, False, False] * 2
    assert [rb.tuser for rb in rbs[:5]] == [0, 0, 0, 0, 1]
    assert result.fates[:11] == ["interpolated"] * 4 + ["held"] + ["refused"] * 3 + ["interpolated"] * 2 + ["held"]
    assert rbs[8].gap > period + 31 + 640 + 600
    # a continuing RB discarded for its estimate, then for its samples
    assert (rbs[12].est_fault, rbs[15].rx_fault) == (1, 2)
    assert result.fates[11:] == ["held", "discarded", "refused", "interpolated", "discarded", "refused"]
    assert (result.status, result.anchor_count) == (EST | RX | LATE, 11)


def test_minus_one_packs_to_zero():
    for exponent in (-16, 0, 40):
        for entry in ((-1, 0), (0, -1), (-1, -1)):
            assert gen_cases.minus_one(entry)
            assert numerics.pack(entry[0], entry[1], exponent) == numerics.ZERO, entry
    assert not gen_cases.minus_one((0, 0)) and not gen_cases.minus_one((1, 0))
    assert numerics.pack(1, 0, -16) == (1 << 16, 0, -32)


def test_numerics_case_covers_minus_one():
    lanes, rbs, _ = read_case("numerics")
    count = [0] * 4
    for rb in rbs:
        a_matrix, _ = numerics.gram(rb.h)
        for column in range(4):
            if any(gen_cases.minus_one(a_matrix[row][column]) for row in range(4) if row != column):
                count[column] += 1
    assert min(count) >= 2, count


def test_numerics_case_shows_every_seed_bit():
    # A held RB's beats depend on its own anchor alone, so each is run by itself
    lanes, rbs, expected = read_case("numerics")
    fates = model.run(rbs, lanes).fates
    held = [rb for rb, fate in zip(rbs, fates) if fate == "held"]
    readers = {index: [] for index in range(256)}
    for rb in held:
        alone = model.Rb(rb.h, rb.y, gap=1, tuser=1)
        reference = model.run([alone], lanes).beats
        for index in {(q >> 8) & 255 for q in gen_cases.reciprocal_inputs(rb.h)}:
            readers[index].append((alone, reference))

    unseen = []
    for index in range(256):
        kept = numerics.SEED[index]
        for bit in range(9):
            numerics.SEED[index] = kept ^ (1 << bit)
            try:
                if not any(model.run([alone], lanes).beats != reference for alone, reference in readers[index]):
                    unseen.append((index, bit))
            finally:
                numerics.SEED[index] = kept
    assert not unseen, unseen

    # seed bit 0 of entry 154 lost from the table
    numerics.SEED[154] &= ~1
    try:
        assert model.expect_words(model.run(rbs, lanes)) != expected
    finally:
        numerics.SEED[154] |= 1


def test_reciprocal_inputs_of_identity():
    # With H = 0 every pivot is the identity, 2**16, and each diagonal entry of the
    # inverse is its reciprocal, which saturates at 2**17 - 1
    inputs = gen_cases.reciprocal_inputs([[(0, 0)] * 4 for _ in range(16)])
    assert inputs == [1 << 16] * 4 + [(1 << 17) - 1] * 4, inputs


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error or type(error).__name__))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
