from dataclasses import dataclass

# CONSTELLATIONS

BITS_PER_DIM = (1, 2, 3, 4)  # by modulation code
LEVEL_STEP = (91, 40, 20, 10)  # symbol units
MOD_NAMES = ("QPSK", "16QAM", "64QAM", "256QAM")

# ARITHMETIC PRIMITIVES


def rsh(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, n):
    return min(max(x, -(1 << (n - 1))), (1 << (n - 1)) - 1)


def clamp(x, lo, hi):
    return min(max(x, lo), hi)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmulc(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def crsh(a, k):
    return (rsh(a[0], k), rsh(a[1], k))


def csat(a, n):
    return (sat(a[0], n), sat(a[1], n))


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


# BIT FIELDS


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def sfield(word, lsb, width):
    return to_signed(field(word, lsb, width), width)


def put(value, lsb, width):
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return (value & ((1 << width) - 1)) << lsb


def cfield(word, lsb, width):
    return (sfield(word, lsb, width), sfield(word, lsb + width, width))


def cput(value, lsb, width):
    return put(value[0], lsb, width) | put(value[1], lsb + width, width)


# CONFIGURATION


def decode_config(config):
    """CONFIG register value to (layer count, modulation code, prior enable)."""
    return (config & 3) + 1, (config >> 2) & 3, (config >> 4) & 1


def make_config(layers, modulation, prior_enable):
    return (layers - 1) | (modulation << 2) | (int(prior_enable) << 4)


# LEVELS AND BIT LABELS


def pam_value(bits):
    """PAM value p of one dimension from its bits c0 to c(m-1)."""
    m = len(bits)
    signs = [1 - 2 * c for c in bits]
    inner = 1
    for j in range(m - 1, 0, -1):
        inner = (1 << (m - j)) - signs[j] * inner
    return signs[0] * inner


def level_bits(m):
    """Bits c0 to c(m-1) of each level index k."""
    table = [None] * (1 << m)
    for code in range(1 << m):
        bits = tuple((code >> j) & 1 for j in range(m))
        table[(pam_value(bits) + (1 << m) - 1) // 2] = bits
    return table


LEVEL_BITS = tuple(tuple(level_bits(m)) for m in BITS_PER_DIM)


def level_value(k, m):
    return 2 * k - ((1 << m) - 1)


def symbol_bits(level_i, level_q, modulation):
    """Bits b0 to b(2m-1) of the point with level indices (kI, kQ)."""
    table = LEVEL_BITS[modulation]
    bits = []
    for c_i, c_q in zip(table[level_i], table[level_q]):
        bits += [c_i, c_q]
    return tuple(bits)


def symbol_levels(bits, modulation):
    """Level indices (kI, kQ) of the point labelled b0 to b(2m-1)."""
    m = BITS_PER_DIM[modulation]
    p_i = pam_value(tuple(bits[0::2][:m]))
    p_q = pam_value(tuple(bits[1::2][:m]))
    return (p_i + (1 << m) - 1) // 2, (p_q + (1 << m) - 1) // 2


# PORT AND MEMORY LAYOUTS


def unpack_sample(smp_data):
    return [cfield(smp_data, 24 * a, 12) for a in range(4)]


def pack_sample(y):
    return sum(cput(y[a], 24 * a, 12) for a in range(4))


def unpack_slots(beat0, beat1):
    """Two prior or LLR beats to LLR slots [layer][bit], layers 1 to 4."""
    slots = []
    for beat in (beat0, beat1):
        for half in range(2):
            slots.append([sfield(beat, 6 * (8 * half + i), 6) for i in range(8)])
    return slots


def pack_slots(slots):
    beats = []
    for pair in (slots[0:2], slots[2:4]):
        word = 0
        for half, layer in enumerate(pair):
            for i, value in enumerate(layer):
                word |= put(value, 6 * (8 * half + i), 6)
        beats.append(word)
    return tuple(beats)


def channel_field(lanes):
    return sum(lanes[n] << (64 * n) for n in range(5))


def unpack_channel(field320):
    """Channel entries H[l][a], layer index l from 0, from the 320-bit field."""
    return [[cfield(field320, 20 * (4 * l + a), 10) for a in range(4)] for l in range(4)]


def unpack_lane5(lane):
    return [cfield(lane, 14 * a, 7) for a in range(4)], field(lane, 56, 8)


def unpack_store(word):
    """Branch store word (lanes 6 to 9) to w0, g, gamma keyed by layer 2 to 4."""
    w0 = {}
    g = {}
    gamma = {}
    for k in (2, 3, 4):
        lane = field(word, 64 * (k - 2), 64)
        w0[k] = [cfield(lane, 16 * a, 8) for a in range(4)]
        g[k] = cfield(word, 192 + 14 * (k - 2), 7)
        gamma[k] = field(word, 192 + 42 + 7 * (k - 2), 7)
    return w0, g, gamma


def store_word(lanes):
    return sum(lanes[6 + n] << (64 * n) for n in range(4))


def pack_bundle(channel, w1, a1, w0, g, gamma):
    """Integer fields to the ten 64-bit bundle lanes (w0, g, gamma keyed by layer 2 to 4)."""
    field320 = 0
    for l in range(4):
        for a in range(4):
            field320 |= cput(channel[l][a], 20 * (4 * l + a), 10)
    lanes = [field(field320, 64 * n, 64) for n in range(5)]
    lanes.append(sum(cput(w1[a], 14 * a, 7) for a in range(4)) | put(a1, 56, 8))
    for k in (2, 3, 4):
        lanes.append(sum(cput(w0[k][a], 16 * a, 8) for a in range(4)))
    lane9 = 0
    for k in (2, 3, 4):
        lane9 |= cput(g[k], 14 * (k - 2), 7) | put(gamma[k], 42 + 7 * (k - 2), 7)
    lanes.append(lane9)
    return lanes


def pack_record(mean, variance):
    return cput(mean, 0, 10) | put(variance, 20, 12)


def unpack_record(record):
    return cfield(record, 0, 10), field(record, 20, 12)


def pack_prior_word(records):
    return sum(pack_record(*rec) << (32 * i) for i, rec in enumerate(records))


def unpack_prior_word(word):
    return [unpack_record(field(word, 32 * i, 32)) for i in range(3)]


def pack_cand_sym(symbol):
    return cput(symbol, 0, 10)


# PRIOR CONVERSION


def soft_bit(llr):
    a = abs(llr)
    if a <= 4:
        t = 24 * a
    elif a <= 10:
        t = 96 + 4 * (a - 4)
    else:
        t = min(127, 120 + (a - 10))
    return -t if llr < 0 else t


def dimension_moments(t, m):
    """Mean E and variance V of one dimension in 1/128 PAM units, t for c0 to c(m-1)."""
    mean = 128
    square = 128
    for j in range(m - 1, 0, -1):
        weight = 1 << (m - j)
        mean, square = (128 * weight - rsh(t[j] * mean, 7),
                        128 * weight * weight - rsh(2 * weight * t[j] * mean, 7) + square)
    e = rsh(t[0] * mean, 7)
    return e, max(0, square - rsh(e * e, 7))


def convert_layer(llrs, modulation):
    m = BITS_PER_DIM[modulation]
    step = LEVEL_STEP[modulation]
    t = [soft_bit(llrs[i]) for i in range(2 * m)]
    e_i, v_i = dimension_moments(t[0::2], m)
    e_q, v_q = dimension_moments(t[1::2], m)
    mean = (sat(rsh(e_i * step, 7), 10), sat(rsh(e_q * step, 7), 10))
    variance = min(256, rsh((v_i + v_q) * step * step, 13))
    return mean, variance


def convert_prior(prior_beats, config):
    """Prior records (mean, variance) of layers 2 to 4 from the two prior beats."""
    layers, modulation, prior_enable = decode_config(config)
    if prior_enable:
        slots = unpack_slots(*prior_beats)
    records = []
    for k in (2, 3, 4):
        if k > layers:
            records.append(((0, 0), 0))
        elif not prior_enable:
            records.append(((0, 0), 256))
        else:
            records.append(convert_layer(slots[k - 1], modulation))
    return records


# LIST STAGE


@dataclass
class Candidate:
    index: int  # 3 (dQ + 1) + (dI + 1)
    levels: tuple
    symbol: tuple
    distance: int
    metric: int
    bits: tuple


@dataclass
class ListResult:
    y1: list
    x1: tuple
    nearest: tuple
    candidates: list


def nearest_level(x, m, step):
    return sum(1 for k in range(1, 1 << m) if x >= step * (2 * k - (1 << m)))


def list_stage(smp_data, lanes, records, config):
    """Layer-1 list of four, in rank order, from the sample, bundle lanes and prior records."""
    _, modulation, _ = decode_config(config)
    m = BITS_PER_DIM[modulation]
    step = LEVEL_STEP[modulation]
    y = unpack_sample(smp_data)
    channel = unpack_channel(channel_field(lanes))
    w1, a1 = unpack_lane5(lanes[5])

    # soft cancellation
    y1 = []
    for a in range(4):
        interference = (0, 0)
        for k in (2, 3, 4):
            product = crsh(cmul(channel[k - 1][a], records[k - 2][0]), 7)
            interference = (interference[0] + product[0], interference[1] + product[1])
        y1.append(csat(csub(y[a], interference), 12))

    # layer-1 estimate
    acc = (0, 0)
    for a in range(4):
        term = crsh(cmulc(w1[a], y1[a]), 4)
        acc = (acc[0] + term[0], acc[1] + term[1])
    x1 = csat(acc, 12)

    # nearest point and its neighbours
    nearest = (nearest_level(x1[0], m, step), nearest_level(x1[1], m, step))
    points = []
    for d_q in (-1, 0, 1):
        for d_i in (-1, 0, 1):
            k_i = nearest[0] + d_i
            k_q = nearest[1] + d_q
            if not (0 <= k_i < (1 << m) and 0 <= k_q < (1 << m)):
                continue
            symbol = (step * level_value(k_i, m), step * level_value(k_q, m))
            distance = (x1[0] - symbol[0]) ** 2 + (x1[1] - symbol[1]) ** 2
            points.append((distance, 3 * (d_q + 1) + (d_i + 1), (k_i, k_q), symbol))

    # Sorting on (distance, index) gives exactly the rank rule.
    points.sort()
    candidates = []
    for distance, index, levels, symbol in points[:4]:
        metric = min(65535, rsh(a1 * distance, 15))
        candidates.append(Candidate(index, levels, symbol, distance, metric,
                                    symbol_bits(levels[0], levels[1], modulation)))
    return ListResult(y1, x1, nearest, candidates)


# ELEMENT BUS


def element_bus(smp_data, lanes, prior_word):
    channel = channel_field(lanes)
    beat0 = smp_data | (field(channel, 0, 160) << 96)
    beat1 = field(channel, 160, 160) | (field(prior_word, 0, 96) << 160)
    return beat0, beat1


def unpack_bus(beat0, beat1):
    y = unpack_sample(beat0)
    channel = unpack_channel(field(beat0, 96, 160) | (field(beat1, 0, 160) << 160))
    records = unpack_prior_word(field(beat1, 160, 96))
    return y, channel, records


# RECIPROCAL


RECIP_STAGES = 7


def recip_stage(remainder, quotient, den):
    """Two non-restoring iterations on the partial remainder, in units of 2^14."""
    for _ in range(2):
        if remainder >= 0:
            remainder = 2 * remainder - den
        else:
            remainder = 2 * remainder + den
        quotient = 2 * quotient + (1 if remainder >= 0 else 0)
    return remainder, quotient


def recip(den):
    """floor(2^20 / den) for den from 128 to 4095, as det_recip computes it."""
    # Non-restoring division (Implementation of high-speed fixed-point dividers on FPGA,
    # section 2). The partial remainder is kept in units of 2^14, which makes the dividend
    # 2^20 start as 64. Each quotient bit is the sign of the new remainder, and the
    # quotient then needs no final correction.
    if not 128 <= den <= 4095:
        raise ValueError(f"divisor {den} outside 128 to 4095")
    remainder = 64
    quotient = 0
    for _ in range(RECIP_STAGES):
        remainder, quotient = recip_stage(remainder, quotient, den)
    return quotient


# BRANCH


def demap_dimension(x, m, step):
    """Per-bit (e0, e1) and the least distance of one dimension."""
    table = LEVEL_BITS[m - 1]
    distances = [(x - step * level_value(k, m)) ** 2 for k in range(1 << m)]
    pairs = []
    for j in range(m):
        e0 = min(d for k, d in enumerate(distances) if table[k][j] == 0)
        e1 = min(d for k, d in enumerate(distances) if table[k][j] == 1)
        pairs.append((e0, e1))
    return pairs, min(distances)


def pack_result(lambdas, path_metric):
    word = put(path_metric, 64, 16)
    for i, value in enumerate(lambdas):
        word |= put(value, 8 * i, 8)
    return word


def unpack_result(word):
    return [sfield(word, 8 * i, 8) for i in range(8)], field(word, 64, 16)


def branch_trace(beat0, beat1, cand_sym, cand_metric, store, cfg_layers, cfg_mod):
    """Branch results plus every intermediate value of each present layer."""
    layers = cfg_layers + 1
    m = BITS_PER_DIM[cfg_mod]
    step = LEVEL_STEP[cfg_mod]
    y, channel, records = unpack_bus(beat0, beat1)
    w0, g, gamma = unpack_store(store)
    c = cfield(cand_sym, 0, 10)

    # candidate cancellation
    r = [csat(csub(y[a], crsh(cmul(channel[0][a], c), 7)), 12) for a in range(4)]
    v = 0
    path_metric = cand_metric

    results = []
    trace = []
    for k in (2, 3, 4):
        if k > layers:
            results.append(pack_result([0] * 8, path_metric))
            continue
        prior_mean, prior_var = records[k - 2]
        g_i, g_q = g[k]

        # rank-one update
        coef = (sat(rsh(v * g_i, 8), 10), sat(rsh(v * g_q, 8), 10))
        if k == 2:
            w = list(w0[2])
        else:
            w = [csat(csub(w0[k][a], crsh(cmul(coef, w0[k - 1][a]), 6)), 10) for a in range(4)]
        mu = clamp(2 * gamma[k] - rsh(v * (g_i * g_i + g_q * g_q), 12), 8, 248)

        # reciprocals
        den1 = max(128, rsh(mu * (256 - mu), 4))
        den2 = clamp(16 * (256 - mu) + rsh(prior_var * mu, 4), 128, 4095)
        q1 = recip(den1)
        q2 = recip(den2)

        # filter and normalization
        acc = (0, 0)
        for a in range(4):
            term = crsh(cmulc(w[a], r[a]), 6)
            acc = (acc[0] + term[0], acc[1] + term[1])
        z = csat(acc, 12)
        x = tuple(sat(rsh(z_d * (256 - mu) * q1, 16), 12) for z_d in z)
        scale = min(1023, rsh(mu * mu * q1, 20))

        # demapping
        pairs_i, emin_i = demap_dimension(x[0], m, step)
        pairs_q, emin_q = demap_dimension(x[1], m, step)
        lambdas = [0] * 8
        for j in range(m):
            lambdas[2 * j] = sat(rsh(scale * (pairs_i[j][1] - pairs_i[j][0]), 17), 8)
            lambdas[2 * j + 1] = sat(rsh(scale * (pairs_q[j][1] - pairs_q[j][0]), 17), 8)
        path_metric = min(65535, path_metric + rsh(scale * (emin_i + emin_q), 17))

        # posterior and cancellation
        post_mean = tuple(sat(rsh((z[d] * prior_var + prior_mean[d] * (256 - mu)) * q2, 16), 10)
                          for d in range(2))
        post_var = min(4095, rsh(prior_var * (256 - mu) * q2, 16))
        r = [csat(csub(r[a], crsh(cmul(channel[k - 1][a], post_mean), 7)), 12) for a in range(4)]
        v = post_var

        results.append(pack_result(lambdas, path_metric))
        trace.append(dict(layer=k, coef=coef, w=w, mu=mu, den1=den1, den2=den2, q1=q1, q2=q2,
                          z=z, x=x, scale=scale, lambdas=lambdas, path_metric=path_metric,
                          post_mean=post_mean, post_var=post_var, residual=list(r)))
    return results, trace


def branch(beat0, beat1, cand_sym, cand_metric, store, cfg_layers, cfg_mod):
    """The three res_data words of one branch (layers 2, 3 and 4)."""
    return branch_trace(beat0, beat1, cand_sym, cand_metric, store, cfg_layers, cfg_mod)[0]


# MERGE


def merge(cand_bits, results, config, clip):
    """LLR slots [layer][bit] from the candidates' layer-1 bits and each branch's res_data words."""
    layers, modulation, _ = decode_config(config)
    nbits = 2 * BITS_PER_DIM[modulation]
    unpacked = [[unpack_result(word) for word in words] for words in results]
    final = [beats[2][1] for beats in unpacked]
    llrs = [[0] * 8 for _ in range(4)]

    for i in range(nbits):
        best = [None, None]
        for j in range(4):
            value = cand_bits[j][i]
            if best[value] is None or final[j] < best[value]:
                best[value] = final[j]
        if best[1] is None:
            llrs[0][i] = clip
        elif best[0] is None:
            llrs[0][i] = -clip
        else:
            llrs[0][i] = clamp(best[1] - best[0], -clip, clip)

    for k in range(2, layers + 1):
        for i in range(nbits):
            metric0 = min(final[j] + max(0, -unpacked[j][k - 2][0][i]) for j in range(4))
            metric1 = min(final[j] + max(0, unpacked[j][k - 2][0][i]) for j in range(4))
            llrs[k - 1][i] = clamp(metric1 - metric0, -clip, clip)
    return llrs


# WHOLE ELEMENT


def detect_trace(smp_data, lanes, prior_beats, config, clip):
    layers, modulation, _ = decode_config(config)
    records = convert_prior(prior_beats, config)
    prior_word = pack_prior_word(records)
    listed = list_stage(smp_data, lanes, records, config)
    beat0, beat1 = element_bus(smp_data, lanes, prior_word)
    store = store_word(lanes)
    results = []
    traces = []
    for cand in listed.candidates:
        words, trace = branch_trace(beat0, beat1, pack_cand_sym(cand.symbol), cand.metric, store,
                                    layers - 1, modulation)
        results.append(words)
        traces.append(trace)
    llrs = merge([cand.bits for cand in listed.candidates], results, config, clip)
    return dict(records=records, list=listed, bus=(beat0, beat1), results=results,
                branches=traces, llrs=llrs, beats=pack_slots(llrs))


def detect(smp_data, lanes, prior_beats, config, clip):
    """The two llr_data beats of one element (prior_beats is ignored with priors disabled)."""
    return detect_trace(smp_data, lanes, prior_beats, config, clip)["beats"]
