# ============================================================================
# combiner.py
# Conjugate combining of four antennas and tone gain
# ============================================================================
from .fixed import round_sat

ESTIMATE_SHIFT = 2
ESTIMATE_WIDTH = 12
GAIN_COPY_SHIFT = 5
GAIN_COPY_WIDTH = 9

COMB_SHIFT = 6
GAIN_SHIFT = 0


def narrow_estimate(h_i, h_q):
    narrow_i = round_sat(h_i, ESTIMATE_SHIFT, ESTIMATE_WIDTH)
    narrow_q = round_sat(h_q, ESTIMATE_SHIFT, ESTIMATE_WIDTH)
    difference = round_sat(h_i - h_q, ESTIMATE_SHIFT, ESTIMATE_WIDTH + 1)
    return narrow_i, narrow_q, difference


def gain_copy(h):
    return round_sat(abs(h), GAIN_COPY_SHIFT, GAIN_COPY_WIDTH)


def combine(estimates, samples):
    sum_i = 0
    sum_q = 0
    sum_gain = 0
    for (h_i, h_q), (y_i, y_q) in zip(estimates, samples):
        narrow_i, narrow_q, difference = narrow_estimate(h_i, h_q)
        common = y_i * difference
        sum_i += common + narrow_q * (y_i + y_q)
        sum_q += common + narrow_i * (y_q - y_i)
        sum_gain += gain_copy(h_i) ** 2 + gain_copy(h_q) ** 2
    z = (round_sat(sum_i, COMB_SHIFT, 16), round_sat(sum_q, COMB_SHIFT, 16))
    return z, round_sat(2 * sum_gain, GAIN_SHIFT, 17)
