# ============================================================================
# chan_est.py
# LTF channel estimation into the channel memory
# ============================================================================
from . import tx
from .fixed import round_sat

ESTIMATE_WIDTH = 16


def chan_address(index):
    return (index + 128) & 0xFF


def new_channel():
    return [[(0, 0)] * 4 for _ in range(256)]


def training_sign(kind, index):
    if kind == "lltf":
        return tx.LLTF[index]
    if kind in ("lsig", "rlsig"):
        return tx.LSIG_EXTRA[index]
    return tx.HELTF[index]


def measure(sign, samples):
    return [(4 * sign * i, 4 * sign * q) for i, q in samples]


def average(first, second):
    return [(round_sat(a[0] + b[0], 1, ESTIMATE_WIDTH), round_sat(a[1] + b[1], 1, ESTIMATE_WIDTH))
            for a, b in zip(first, second)]


def estimate_tone(channel, kind, index, samples, fmt):
    measured = measure(training_sign(kind, index), samples)
    address = chan_address(index)
    if kind == "rlsig":
        measured = average(channel[address], measured)
    channel[address] = measured
    if kind != "heltf" or fmt["gi_ltf"] not in (1, 2):
        return

    tones = tx.allocation(fmt["ru106"])[0]
    if index - 1 in tones and index - 2 in tones:
        channel[chan_address(index - 1)] = average(channel[chan_address(index - 2)], measured)
    elif index - 1 in tones:
        channel[chan_address(index - 1)] = list(measured)
