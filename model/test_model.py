import os
import re

import numpy as np
import pytest

import det_model as dm
import float_reference as fr
import gen_cases as gc

CASE_NAMES = tuple(gc.SEED)

# ARITHMETIC PRIMITIVES


def test_rounded_shift_and_saturation():
    assert [dm.rsh(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert dm.rsh(-64, 7) == 0 and dm.rsh(-65, 7) == -1 and dm.rsh(64, 7) == 1
    assert dm.sat(2048, 12) == 2047 and dm.sat(-2049, 12) == -2048 and dm.sat(-7, 12) == -7
    assert dm.clamp(300, 8, 248) == 248 and dm.clamp(3, 8, 248) == 8
    assert dm.cmul((1, 2), (3, 4)) == (-5, 10)
    assert dm.cmulc((1, 2), (3, 4)) == (11, -2)


# RECIPROCAL


def test_recip_equals_floor_for_every_operand():
    for den in range(128, 4096):
        remainder = 64
        quotient = 0
        for _ in range(dm.RECIP_STAGES):
            remainder, quotient = dm.recip_stage(remainder, quotient, den)
            assert -8192 <= 2 * abs(remainder) < 8192
        assert quotient == dm.recip(den) == (1 << 20) // den, den
        assert quotient < (1 << 14)
        # The corrected remainder closes the division.
        if remainder < 0:
            remainder += den
        assert (1 << 20) == quotient * den + remainder


# CONSTELLATIONS


@pytest.mark.parametrize("modulation", range(4), ids=dm.MOD_NAMES)
def test_labels_follow_ts38211(modulation):
    points, labels = fr.constellation(modulation)
    step = dm.LEVEL_STEP[modulation]
    for point, label in zip(points, labels):
        k_i, k_q = dm.symbol_levels(tuple(label), modulation)
        assert dm.symbol_bits(k_i, k_q, modulation) == tuple(label)
        m = dm.BITS_PER_DIM[modulation]
        grid = complex(step * dm.level_value(k_i, m), step * dm.level_value(k_q, m)) / 128
        assert abs(grid - point) < 0.03 * abs(point) + 0.01


@pytest.mark.parametrize("modulation", range(4), ids=dm.MOD_NAMES)
def test_nearest_level_rule(modulation):
    m = dm.BITS_PER_DIM[modulation]
    step = dm.LEVEL_STEP[modulation]
    for x in range(-2048, 2048):
        levels = [step * dm.level_value(k, m) for k in range(1 << m)]
        distances = [abs(x - level) for level in levels]
        best = min(distances)
        # Ties go to the upper level, because the rule counts x >= boundary.
        expect = max(k for k, d in enumerate(distances) if d == best)
        assert dm.nearest_level(x, m, step) == expect, x


# PRIOR CONVERSION


def test_soft_bit_segments():
    assert [dm.soft_bit(a) for a in (0, 1, 4, 5, 10, 11, 17, 31)] == [0, 24, 96, 100, 120, 121, 127, 127]
    assert dm.soft_bit(-5) == -100 and dm.soft_bit(-32) == -127
    deviation = max(abs(dm.soft_bit(a) / 128 - np.tanh(a / 4)) for a in range(33))
    assert deviation < 0.1


@pytest.mark.parametrize("modulation", range(4), ids=dm.MOD_NAMES)
def test_prior_moments_match_enumeration(modulation):
    rng = np.random.default_rng(20 + modulation)
    points, labels = fr.constellation(modulation)
    nbits = labels.shape[1]
    grid = points * np.sqrt([2.0, 10.0, 42.0, 170.0][modulation]) * dm.LEVEL_STEP[modulation] / 128
    for _ in range(500):
        llrs = [int(v) for v in rng.integers(-32, 32, nbits)]
        mean, variance = dm.convert_layer(llrs, modulation)
        t = np.array([dm.soft_bit(v) for v in llrs]) / 128
        exact_mean, exact_var = fr.prior_moments(2 * np.arctanh(t), grid, labels)
        assert abs(complex(*mean) / 128 - exact_mean) * 128 <= 2
        assert abs(variance / 256 - min(exact_var, 1.0)) * 256 <= 3


def test_prior_records_for_disabled_and_absent_layers():
    beats = dm.pack_slots([[31] * 8, [-20] * 8, [5] * 8, [-1] * 8])
    assert dm.convert_prior(None, dm.make_config(2, 1, 0)) == [((0, 0), 256), ((0, 0), 0), ((0, 0), 0)]
    records = dm.convert_prior(beats, dm.make_config(3, 1, 1))
    assert records[2] == ((0, 0), 0)
    assert records[0][0][0] < 0 and records[1][0][0] > 0


# LAYOUTS


def test_bundle_lane_layout():
    channel = [[(0, 0)] * 4 for _ in range(4)]
    channel[0][3] = (1, -1)
    w1 = [(0, 0), (0, 0), (-64, 63), (0, 0)]
    w0 = {2: [(0, 0)] * 4, 3: [(0, 0), (0, 0), (0, 0), (-128, 1)], 4: [(0, 0)] * 4}
    g = {2: (0, 0), 3: (0, 0), 4: (-1, 5)}
    gamma = {2: 0, 3: 127, 4: 0}
    lanes = dm.pack_bundle(channel, w1, 200, w0, g, gamma)

    # Entry 3 spans lanes 0 and 1.
    assert lanes[0] == 1 << 60
    assert lanes[1] == 0x3FF << 6
    assert lanes[5] == (0x40 << 28) | (0x3F << 35) | (200 << 56)
    assert lanes[7] == (0x80 << 48) | (0x01 << 56)
    assert lanes[9] == (0x7F << 28) | (0x05 << 35) | (127 << 49)
    assert lanes[9] >> 63 == 0

    assert dm.unpack_channel(dm.channel_field(lanes))[0][3] == (1, -1)
    assert dm.unpack_lane5(lanes[5]) == (w1, 200)
    assert dm.unpack_store(dm.store_word(lanes)) == (w0, g, gamma)


def test_port_layouts():
    y = [(1, -1), (-2048, 2047), (0, 5), (7, 0)]
    smp_data = dm.pack_sample(y)
    assert dm.field(smp_data, 0, 12) == 1 and dm.field(smp_data, 12, 12) == 0xFFF
    assert dm.field(smp_data, 24, 12) == 0x800 and dm.field(smp_data, 84, 12) == 0
    assert dm.unpack_sample(smp_data) == y

    slots = [[i - 4 for i in range(8)], [-32] * 8, [31] * 8, [0, 1, 0, 0, 0, 0, 0, 0]]
    beat0, beat1 = dm.pack_slots(slots)
    assert dm.field(beat0, 0, 6) == 0x3C and dm.field(beat0, 48, 6) == 0x20
    assert dm.field(beat1, 6, 6) == 0x1F and dm.field(beat1, 54, 6) == 1
    assert dm.unpack_slots(beat0, beat1) == slots

    record = dm.pack_record((-1, 3), 4095)
    assert record == 0x3FF | (3 << 10) | (4095 << 20)
    word = dm.pack_prior_word([((0, 0), 1), ((0, 0), 2), ((0, 0), 3)])
    assert word == (1 << 20) | (2 << 52) | (3 << 84)

    assert dm.pack_result([-1, 2] + [0] * 6, 0xBEEF) == 0xFF | (2 << 8) | (0xBEEF << 64)
    assert dm.pack_cand_sym((-150, 30)) == (1024 - 150) | (30 << 10)


def test_element_bus_layout():
    rng = np.random.default_rng(7)
    lanes = [int(rng.integers(0, 1 << 63)) for _ in range(10)]
    smp_data = int(rng.integers(0, 1 << 62)) << 34
    prior_word = int(rng.integers(0, 1 << 62)) << 34
    beat0, beat1 = dm.element_bus(smp_data, lanes, prior_word)
    assert beat0 >> 256 == 0 and beat1 >> 256 == 0
    assert dm.field(beat0, 0, 96) == smp_data
    channel = dm.unpack_channel(dm.channel_field(lanes))
    y, bus_channel, records = dm.unpack_bus(beat0, beat1)
    assert bus_channel == channel
    assert dm.cfield(beat0, 96 + 20 * 7, 10) == channel[1][3]
    assert dm.cfield(beat1, 0, 10) == channel[2][0]
    assert dm.field(beat1, 224, 32) == dm.field(prior_word, 64, 32)
    assert records == dm.unpack_prior_word(prior_word)


# TRIAL DATA


def draw_trial(rng, modulation, layers, snr_db, prior_strength=None):
    noise_var = 10.0 ** (-snr_db / 10.0)
    channel = gc.draw_channel(rng, layers)
    lanes = gc.bundle_lanes(channel, gc.estimator_terms(channel, layers, noise_var))
    bits = gc.draw_bits(rng, layers, modulation)
    y, y_int = gc.receive(rng, channel, bits, layers, modulation, noise_var)
    slots = None
    if prior_strength is not None:
        slots = gc.draw_prior_llrs(rng, bits, layers, modulation, rng.uniform(*prior_strength))
    return dict(channel=channel, noise_var=noise_var, lanes=lanes, bits=bits, y=y,
                smp_data=dm.pack_sample(y_int), slots=slots)


def model_llrs(trial, config, clip, slots=None):
    slots = trial["slots"] if slots is None else slots
    beats = dm.pack_slots(slots) if slots is not None else None
    return dm.unpack_slots(*dm.detect(trial["smp_data"], trial["lanes"], beats, config, clip))


def float_llrs(trial, modulation, layers, clip, slots=None):
    slots = trial["slots"] if slots is None else slots
    priors = np.array(slots) / 2 if slots is not None else np.zeros((4, 8))
    return fr.detect(trial["y"], trial["channel"][:, :layers], trial["noise_var"], priors, layers,
                     modulation, slots is not None, clip / 2)


# UNIT BEHAVIOUR


def test_list_stage_candidates():
    rng = np.random.default_rng(31)
    for modulation in range(4):
        for _ in range(40):
            trial = draw_trial(rng, modulation, 4, gc.SNR_DB[modulation])
            config = dm.make_config(4, modulation, 0)
            listed = dm.list_stage(trial["smp_data"], trial["lanes"], dm.convert_prior(None, config), config)
            cands = listed.candidates
            assert len({c.levels for c in cands}) == 4
            assert all(abs(c.levels[0] - listed.nearest[0]) <= 1 for c in cands)
            assert [c.distance for c in cands] == sorted(c.distance for c in cands)
            assert cands[0].levels == listed.nearest or cands[0].distance == cands[1].distance
            if modulation == 0:
                assert {c.levels for c in cands} == {(0, 0), (0, 1), (1, 0), (1, 1)}


def test_branch_layers_beyond_count_hold_path_metric():
    rng = np.random.default_rng(32)
    trial = draw_trial(rng, 1, 2, 22.0)
    config = dm.make_config(2, 1, 0)
    records = dm.convert_prior(None, config)
    listed = dm.list_stage(trial["smp_data"], trial["lanes"], records, config)
    beat0, beat1 = dm.element_bus(trial["smp_data"], trial["lanes"], dm.pack_prior_word(records))
    cand = listed.candidates[0]
    words, trace = dm.branch_trace(beat0, beat1, dm.pack_cand_sym(cand.symbol), cand.metric,
                                   dm.store_word(trial["lanes"]), 1, 1)
    assert len(words) == 3 and len(trace) == 1
    lambdas, metric = dm.unpack_result(words[0])
    assert lambdas[4:] == [0] * 4 and metric >= cand.metric
    assert words[1] == words[2] == metric << 64
    # Layer 2 takes the stored filter as it is.
    assert trace[0]["w"] == dm.unpack_store(dm.store_word(trial["lanes"]))[0][2]


def test_merge_rules():
    cand_bits = [(0, 0, 0, 1), (0, 1, 0, 0), (0, 0, 1, 0), (0, 1, 1, 1)]
    metrics = [10, 4, 30, 7]
    lambdas = [[5, -3, 0, 127, 0, 0, 0, 0], [-2, 6, 0, -128, 0, 0, 0, 0],
               [0, 0, 0, 0, 0, 0, 0, 0], [1, 1, 1, 1, 0, 0, 0, 0]]
    results = [[dm.pack_result(lambdas[j], metrics[j] - 1), dm.pack_result([0] * 8, metrics[j] - 1),
                dm.pack_result([0] * 8, metrics[j])] for j in range(4)]
    llrs = dm.merge(cand_bits, results, dm.make_config(2, 1, 1), 20)
    # b0 is 0 in every candidate, so the LLR is +CLIP.
    assert llrs[0][:4] == [20, 4 - 10, 7 - 4, 7 - 4]
    assert llrs[1][:4] == [4 - 6, 8 - 4, 0, 4 - 7]
    assert llrs[2] == [0] * 8 and llrs[1][4:] == [0] * 4
    clipped = dm.merge(cand_bits, results, dm.make_config(2, 1, 1), 2)
    assert clipped[0][:4] == [2, -2, 2, 2] and clipped[1][:4] == [-2, 2, 0, -2]


def test_detect_is_the_composition_of_the_units():
    rng = np.random.default_rng(33)
    for modulation in range(4):
        trial = draw_trial(rng, modulation, 3, gc.SNR_DB[modulation], (1.0, 6.0))
        config = dm.make_config(3, modulation, 1)
        beats = dm.pack_slots(trial["slots"])
        records = dm.convert_prior(beats, config)
        listed = dm.list_stage(trial["smp_data"], trial["lanes"], records, config)
        bus = dm.element_bus(trial["smp_data"], trial["lanes"], dm.pack_prior_word(records))
        results = [dm.branch(*bus, dm.pack_cand_sym(c.symbol), c.metric, dm.store_word(trial["lanes"]),
                             2, modulation) for c in listed.candidates]
        llrs = dm.merge([c.bits for c in listed.candidates], results, config, 31)
        assert dm.pack_slots(llrs) == dm.detect(trial["smp_data"], trial["lanes"], beats, config, 31)


# ALGORITHM CHECKS

HIGH_SNR_DB = (16.0, 24.0, 30.0, 36.0)
BER_LIMIT = 0.005
BER_ELEMENTS = 400

GAIN_CLAMP = ("the gain clamp at 248/256 caps a layer's SINR at 31 (15 dB), so 256QAM lambdas are mostly 0 "
              "or +-1 and 64QAM with four layers misses the limit")
KNOWN_BER_FAULTS = {(2, 4): GAIN_CLAMP, (3, 2): GAIN_CLAMP, (3, 4): GAIN_CLAMP}


@pytest.mark.parametrize("modulation,layers", [(m, l) for m in range(4) for l in (2, 4)],
                         ids=[f"{dm.MOD_NAMES[m]}-{l}L" for m in range(4) for l in (2, 4)])
def test_hard_decision_ber(modulation, layers, figures, request):
    if (modulation, layers) in KNOWN_BER_FAULTS:
        request.applymarker(pytest.mark.xfail(strict=True, reason=KNOWN_BER_FAULTS[(modulation, layers)]))
    rng = np.random.default_rng(100 + 10 * modulation + layers)
    config = dm.make_config(layers, modulation, 0)
    nbits = 2 * dm.BITS_PER_DIM[modulation]
    errors = zeros = float_errors = 0
    for _ in range(BER_ELEMENTS):
        trial = draw_trial(rng, modulation, layers, HIGH_SNR_DB[modulation])
        llrs = model_llrs(trial, config, 31)
        reference = float_llrs(trial, modulation, layers, 31)
        for l in range(layers):
            for i in range(nbits):
                sent = bool(trial["bits"][l, i])
                errors += (llrs[l][i] < 0) != sent
                zeros += llrs[l][i] == 0
                float_errors += (reference[l, i] < 0) != sent
    total = BER_ELEMENTS * layers * nbits
    ber = errors / total
    figures.append(f"BER {dm.MOD_NAMES[modulation]:>6} {layers} layers {HIGH_SNR_DB[modulation]:.0f} dB: "
                   f"model {ber:.4f} (LLR 0 on {zeros / total:.4f}), float {float_errors / total:.4f}, "
                   f"{total} bits")
    assert ber <= BER_LIMIT


AGREEMENT_LIMIT = 0.85


@pytest.mark.parametrize("modulation", range(4), ids=dm.MOD_NAMES)
def test_signs_agree_with_float_reference(modulation, figures):
    rng = np.random.default_rng(200 + modulation)
    layers = 4
    config = dm.make_config(layers, modulation, 1)
    nbits = 2 * dm.BITS_PER_DIM[modulation]
    agree = total = 0
    for _ in range(150):
        trial = draw_trial(rng, modulation, layers, gc.SNR_DB[modulation], (6.0, 10.0))
        llrs = model_llrs(trial, config, 31)
        reference = float_llrs(trial, modulation, layers, 31)
        for l in range(layers):
            for i in range(nbits):
                total += 1
                agree += (llrs[l][i] < 0) == (reference[l, i] < 0)
    figures.append(f"sign agreement {dm.MOD_NAMES[modulation]:>6} 4 layers {gc.SNR_DB[modulation]:.0f} dB "
                   f"strong priors: {agree / total:.4f} of {total} bits")
    assert agree / total >= AGREEMENT_LIMIT


def flip_layer(slots, layer):
    flipped = [list(row) for row in slots]
    flipped[layer - 1] = [31 if v == -32 else -v for v in flipped[layer - 1]]
    return flipped


@pytest.mark.parametrize("modulation", range(4), ids=dm.MOD_NAMES)
def test_output_is_extrinsic(modulation, figures):
    rng = np.random.default_rng(300 + modulation)
    layers = 4
    clip = 8
    config = dm.make_config(layers, modulation, 1)
    nbits = 2 * dm.BITS_PER_DIM[modulation]
    flips = {"model": 0, "with prior": 0, "float": 0}
    total = 0
    for _ in range(50):
        trial = draw_trial(rng, modulation, layers, gc.SNR_DB[modulation], (10.0, 14.0))
        for target in (2, 3):
            flipped = flip_layer(trial["slots"], target)
            before = model_llrs(trial, config, clip)
            after = model_llrs(trial, config, clip, flipped)
            float_before = float_llrs(trial, modulation, layers, clip)
            float_after = float_llrs(trial, modulation, layers, clip, flipped)
            for i in range(nbits):
                total += 1
                flips["model"] += (before[target - 1][i] < 0) != (after[target - 1][i] < 0)
                flips["with prior"] += ((before[target - 1][i] + trial["slots"][target - 1][i] < 0)
                                        != (after[target - 1][i] + flipped[target - 1][i] < 0))
                flips["float"] += (float_before[target - 1, i] < 0) != (float_after[target - 1, i] < 0)
    shares = {key: value / total for key, value in flips.items()}
    figures.append(f"prior sign flip {dm.MOD_NAMES[modulation]:>6}: own-layer LLR signs flipped "
                   f"model {shares['model']:.3f}, model plus prior {shares['with prior']:.3f}, "
                   f"float {shares['float']:.3f}")
    assert shares["model"] <= 0.15
    assert shares["with prior"] >= 0.8


# CASE FILES


class CaseError(Exception):
    pass


BODY_MASK = {
    gc.CONFIG: 0x1F | (0x1F << 8),
    gc.BW: (1 << 76) - 1,
    gc.SMP: (1 << 105) - 1,
    gc.PRIOR: (1 << 96) - 1,
    gc.LLR: (1 << 98) - 1,
    gc.END: 0,
}


def parse_case_text(text):
    lines = text.splitlines()
    if not lines or not lines[0].startswith("//"):
        raise CaseError("first line is not the generator comment")
    words = []
    for number, line in enumerate(lines[1:], 2):
        if not re.fullmatch(r"[0-9a-f]{32}", line):
            raise CaseError(f"line {number} does not parse: {line!r}")
        words.append(int(line, 16))
    if len(words) >= gc.MAX_RECORDS:
        raise CaseError(f"{len(words)} records")
    return words


def split_segments(words):
    if not words or words[-1] >> 124 != gc.END:
        raise CaseError("no END record at the end")
    segments = []
    for index, word in enumerate(words[:-1]):
        kind = word >> 124
        body = word & ((1 << 124) - 1)
        if kind not in BODY_MASK:
            raise CaseError(f"record {index}: type {kind:#x}")
        if body & ~BODY_MASK[kind]:
            raise CaseError(f"record {index}: unused bits set")
        if kind == gc.END:
            raise CaseError(f"record {index}: END before the last record")
        if kind == gc.CONFIG:
            segments.append(dict(config=body & 0x1F, clip=(body >> 8) & 0x1F, bw=[], smp=[], prior=[], llr=[]))
            continue
        if not segments:
            raise CaseError(f"record {index}: data before the first CONFIG")
        segment = segments[-1]
        if kind == gc.BW:
            if segment["smp"] or segment["prior"] or segment["llr"]:
                raise CaseError(f"record {index}: BW after element records")
            lane, slot, bundle = dm.field(body, 72, 4), dm.field(body, 71, 1), dm.field(body, 64, 7)
            if lane > 9 or bundle > 68:
                raise CaseError(f"record {index}: lane {lane} bundle {bundle}")
            segment["bw"].append((lane, slot, bundle, dm.field(body, 0, 64)))
        elif kind == gc.SMP:
            bundle = dm.field(body, 96, 7)
            if bundle > 68:
                raise CaseError(f"record {index}: bundle {bundle}")
            segment["smp"].append((dm.field(body, 104, 1), dm.field(body, 103, 1), bundle, dm.field(body, 0, 96)))
        elif kind == gc.PRIOR:
            segment["prior"].append(body)
        else:
            segment["llr"].append((dm.field(body, 97, 1), dm.field(body, 96, 1), dm.field(body, 0, 96)))
    return segments


def check_segments(segments):
    """Re-runs the model on every element and returns the number checked."""
    memory = {}
    checked = 0
    for number, segment in enumerate(segments):
        written = set()
        for lane, slot, bundle, data in segment["bw"]:
            memory.setdefault((slot, bundle), [None] * 10)[lane] = data
            written.add((slot, bundle, lane))
        _, _, prior_enable = dm.decode_config(segment["config"])
        elements = len(segment["smp"])
        if len(segment["llr"]) != 2 * elements:
            raise CaseError(f"segment {number}: {len(segment['llr'])} LLR beats for {elements} elements")
        if len(segment["prior"]) != (2 * elements if prior_enable else 0):
            raise CaseError(f"segment {number}: {len(segment['prior'])} prior beats")
        for i, (sos, slot, bundle, smp_data) in enumerate(segment["smp"]):
            if any((slot, bundle, lane) not in written for lane in range(10)):
                raise CaseError(f"segment {number} element {i}: bundle {slot}/{bundle} not written")
            beats = tuple(segment["prior"][2 * i:2 * i + 2]) if prior_enable else None
            expect = dm.detect(smp_data, memory[(slot, bundle)], beats, segment["config"], segment["clip"])
            got = segment["llr"][2 * i:2 * i + 2]
            if got != [(sos, 0, expect[0]), (sos, 1, expect[1])]:
                raise CaseError(f"segment {number} element {i}: LLR beats differ from the model")
            checked += 1
    return checked


def load_case(name):
    path = os.path.join(gc.CASE_DIR, name + ".mem")
    with open(path) as handle:
        return handle.read()


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_matches_model(name, figures):
    text = load_case(name)
    words = parse_case_text(text)
    segments = split_segments(words)
    checked = check_segments(segments)
    figures.append(f"case {name:<14} {len(words):>5} records, {len(segments):>2} segments, {checked:>3} elements")
    assert checked > 0


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_is_current(name):
    records, _, _ = gc.build_case(name)
    assert gc.case_text(records) == load_case(name)


EXPECTED_SEGMENTS = {
    "workload": [(3, 4, 1, 300)],
    "backpressure": [(2, 3, 1, 80)],
    "gaps": [(1, 4, 1, 80)],
    "config_change": [(3, 4, 1, 40), (0, 2, 1, 40)],
    "two_jobs": [(2, 4, 1, 60), (1, 3, 1, 60)],
    "slot_rewrite": [(1, 4, 1, 30)] * 3,
    "resets": [(0, 2, 0, 40), (1, 4, 1, 40), (3, 3, 1, 40)],
}


def segment_shape(segment):
    layers, modulation, prior_enable = dm.decode_config(segment["config"])
    return modulation, layers, prior_enable, len(segment["smp"])


@pytest.mark.parametrize("name", sorted(EXPECTED_SEGMENTS))
def test_case_contents(name):
    segments = split_segments(parse_case_text(load_case(name)))
    assert [segment_shape(s) for s in segments] == EXPECTED_SEGMENTS[name]
    for segment in segments:
        assert [sos for sos, _, _, _ in segment["smp"]] == [int(i % 14 == 0) for i in range(len(segment["smp"]))]


def test_modes_case_covers_every_mode():
    segments = split_segments(parse_case_text(load_case("modes")))
    shapes = [segment_shape(s) for s in segments]
    assert sorted((m, l) for m, l, _, _ in shapes) == [(m, l) for m in range(4) for l in range(1, 5)]
    assert [p for _, _, p, _ in shapes] == [i % 2 for i in range(16)]
    assert all(n == 8 for _, _, _, n in shapes)
    clipped = 0
    for segment in segments:
        if segment["clip"] <= 4:
            for _, _, data in segment["llr"]:
                clipped += sum(abs(v) == segment["clip"] for row in dm.unpack_slots(data, 0) for v in row)
    assert clipped > 0
    assert min(s["clip"] for s in segments) <= 2 and max(s["clip"] for s in segments) == 31


def test_workload_uses_both_slots():
    segment = split_segments(parse_case_text(load_case("workload")))[0]
    assert {slot for _, slot, _, _ in segment["smp"]} == {0, 1}
    assert max(bundle for _, _, bundle, _ in segment["smp"]) == 68


def llrs_with_prior_word(smp_data, lanes, prior_word, config, clip):
    records = dm.unpack_prior_word(prior_word)
    listed = dm.list_stage(smp_data, lanes, records, config)
    bus = dm.element_bus(smp_data, lanes, prior_word)
    layers, modulation, _ = dm.decode_config(config)
    results = [dm.branch(*bus, dm.pack_cand_sym(c.symbol), c.metric, dm.store_word(lanes), layers - 1,
                         modulation) for c in listed.candidates]
    return dm.pack_slots(dm.merge([c.bits for c in listed.candidates], results, config, clip))


def test_slot_rewrite_exposes_stale_and_ored_words(figures):
    first, second, third = split_segments(parse_case_text(load_case("slot_rewrite")))
    old = {(slot, bundle, lane): data for lane, slot, bundle, data in first["bw"]}
    new = {(slot, bundle, lane): data for lane, slot, bundle, data in third["bw"]}
    assert set(old) == set(new) and all(old[key] != new[key] for key in old)
    assert {(s, b) for _, s, b, _ in second["bw"]} == {(1, b) for _, _, b, _ in first["bw"]}
    stale = ored = 0
    for i, (_, slot, bundle, smp_data) in enumerate(third["smp"]):
        beats = tuple(third["prior"][2 * i:2 * i + 2])
        expect = tuple(data for _, _, data in third["llr"][2 * i:2 * i + 2])
        old_lanes = [old[(slot, bundle, lane)] for lane in range(10)]
        ored_lanes = [old_lanes[lane] | new[(slot, bundle, lane)] for lane in range(10)]
        stale += dm.detect(smp_data, old_lanes, beats, third["config"], third["clip"]) != expect
        ored += dm.detect(smp_data, ored_lanes, beats, third["config"], third["clip"]) != expect
    figures.append(f"slot_rewrite: stale word changes {stale}/30 elements, ORed word {ored}/30")
    assert stale >= 27 and ored >= 27


def test_workload_exposes_ored_prior_buffer(figures):
    segment = split_segments(parse_case_text(load_case("workload")))[0]
    config = segment["config"]
    words = [dm.pack_prior_word(dm.convert_prior(tuple(segment["prior"][2 * i:2 * i + 2]), config))
             for i in range(len(segment["smp"]))]
    memory = {}
    for lane, slot, bundle, data in segment["bw"]:
        memory.setdefault((slot, bundle), [None] * 10)[lane] = data
    changed = 0
    for i in range(256, len(words)):
        _, slot, bundle, smp_data = segment["smp"][i]
        expect = tuple(data for _, _, data in segment["llr"][2 * i:2 * i + 2])
        assert llrs_with_prior_word(smp_data, memory[(slot, bundle)], words[i], config, segment["clip"]) == expect
        ored = llrs_with_prior_word(smp_data, memory[(slot, bundle)], words[i] | words[i - 256], config,
                                    segment["clip"])
        changed += ored != expect
    figures.append(f"workload: ORed prior word changes {changed}/{len(words) - 256} elements")
    assert changed >= 0.8 * (len(words) - 256)


# CHECKER ON BAD INPUT


def test_checker_rejects_bad_files():
    text = load_case("two_jobs")
    words = parse_case_text(text)
    lines = text.splitlines()

    with pytest.raises(CaseError):
        parse_case_text("\n".join(lines[1:]))
    with pytest.raises(CaseError):
        parse_case_text("\n".join(lines[:5] + ["x" + lines[5][1:]] + lines[6:]))
    with pytest.raises(CaseError):
        split_segments(words[:-1])

    llr_index = next(i for i, w in enumerate(words) if w >> 124 == gc.LLR)
    for bad in (words[:llr_index] + [words[llr_index] ^ (1 << 40)] + words[llr_index + 1:],
                words[:llr_index] + [words[llr_index] ^ (1 << 97)] + words[llr_index + 1:]):
        with pytest.raises(CaseError):
            check_segments(split_segments(bad))

    bw_index = next(i for i, w in enumerate(words) if w >> 124 == gc.BW)
    with pytest.raises(CaseError):
        split_segments(words[:bw_index] + [words[bw_index] | (1 << 80)] + words[bw_index + 1:])
    smp_index = next(i for i, w in enumerate(words) if w >> 124 == gc.SMP)
    moved = words[:smp_index + 1] + [words[bw_index]] + words[smp_index + 1:]
    with pytest.raises(CaseError):
        split_segments(moved)
    prior_index = next(i for i, w in enumerate(words) if w >> 124 == gc.PRIOR)
    with pytest.raises(CaseError):
        check_segments(split_segments(words[:prior_index] + words[prior_index + 1:]))
    with pytest.raises(CaseError):
        check_segments(split_segments(words[:bw_index] + words[bw_index + 1:]))
