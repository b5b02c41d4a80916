import itertools

import numpy as np

# CONSTELLATIONS

BITS_PER_SYMBOL = {0: 2, 1: 4, 2: 6, 3: 8}
NORM = {0: np.sqrt(2.0), 1: np.sqrt(10.0), 2: np.sqrt(42.0), 3: np.sqrt(170.0)}


def amplitude(signs):
    """Gray-coded PAM amplitude from the signs 1 - 2c of one dimension, outer bit first."""
    value = 1.0
    for depth, s in enumerate(reversed(signs[1:])):
        value = 2.0 ** (depth + 1) - s * value
    return signs[0] * value


def constellation(modulation):
    """Points (unit mean energy) and their bit labels b0 to b(2m-1), one row per point."""
    nbits = BITS_PER_SYMBOL[modulation]
    labels = np.array(list(itertools.product((0, 1), repeat=nbits)), dtype=int)
    signs = 1 - 2 * labels
    points = np.array([amplitude(row[0::2]) + 1j * amplitude(row[1::2]) for row in signs])
    return points / NORM[modulation], labels


# PRIORS


def prior_moments(llrs, points, labels):
    """Mean and variance of a symbol whose bits are independent with the given LLRs (positive favours 0)."""
    llrs = np.asarray(llrs, dtype=float)
    p0 = 1.0 / (1.0 + np.exp(-llrs))
    prob = np.prod(np.where(labels == 0, p0, 1.0 - p0), axis=1)
    prob /= prob.sum()
    mean = np.sum(prob * points)
    return mean, max(np.sum(prob * np.abs(points) ** 2) - abs(mean) ** 2, 0.0)


# DETECTOR


def mmse_gain(h, interference):
    """Unbiased MMSE estimate gain for column h against the given covariance (h excluded)."""
    w = np.linalg.solve(interference + np.outer(h, h.conj()), h)
    return w, float(np.real(h.conj() @ w))


def detect(y, channel, noise_var, prior_llrs, layers, modulation, priors_on, clip):
    """Extrinsic LLRs [layer][bit] in LLR units, clipped to +-clip.

    y has four receive antennas, channel is 4 x layers, prior_llrs holds one row of
    per-bit LLRs (LLR units) for each layer.
    """
    points, labels = constellation(modulation)
    nbits = labels.shape[1]
    h = [channel[:, l] for l in range(layers)]
    eye = np.eye(4, dtype=complex) * noise_var

    means = np.zeros(layers, dtype=complex)
    variances = np.ones(layers)
    if priors_on:
        for l in range(1, layers):
            means[l], variances[l] = prior_moments(prior_llrs[l][:nbits], points, labels)

    # list stage
    cov = eye.copy()
    for l in range(1, layers):
        cov += variances[l] * np.outer(h[l], h[l].conj())
    w, gain = mmse_gain(h[0], cov)
    y1 = y - sum((means[l] * h[l] for l in range(1, layers)), np.zeros(4, dtype=complex))
    estimate = (w.conj() @ y1) / gain
    error_var = (1.0 - gain) / gain
    distance = np.abs(estimate - points) ** 2 / error_var
    order = np.argsort(distance, kind="stable")[:4]

    # branches
    path = []
    penalties = []
    for point in order:
        residual = y - h[0] * points[point]
        metric = distance[point]
        cancelled = {}
        layer_penalty = []
        for k in range(1, layers):
            cov = eye.copy()
            for l in range(k + 1, layers):
                cov += np.outer(h[l], h[l].conj())
            for l, var in cancelled.items():
                cov += var * np.outer(h[l], h[l].conj())
            w, gain = mmse_gain(h[k], cov)
            z = w.conj() @ residual
            x = z / gain
            error_var = (1.0 - gain) / gain
            d = np.abs(x - points) ** 2 / error_var
            best = d.min()
            metric += best
            layer_penalty.append(np.array([[d[labels[:, i] == v].min() - best for v in (0, 1)]
                                           for i in range(nbits)]))
            mean = (x * variances[k] + means[k] * error_var) / (variances[k] + error_var)
            var = variances[k] * error_var / (variances[k] + error_var)
            residual = residual - h[k] * mean
            cancelled[k] = var
        path.append(metric)
        penalties.append(layer_penalty)

    # merge
    llrs = np.zeros((4, 8))
    path = np.array(path)
    for i in range(nbits):
        best = [np.min(path[labels[order, i] == v], initial=np.inf) for v in (0, 1)]
        llrs[0, i] = np.clip(best[1] - best[0], -clip, clip)
    for k in range(1, layers):
        for i in range(nbits):
            m0 = min(path[j] + penalties[j][k - 1][i, 0] for j in range(4))
            m1 = min(path[j] + penalties[j][k - 1][i, 1] for j in range(4))
            llrs[k, i] = np.clip(m1 - m0, -clip, clip)
    return llrs
