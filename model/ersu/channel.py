# ============================================================================
# channel.py
# Four-antenna channel, offsets, noise and 12-bit quantization
# ============================================================================
from dataclasses import dataclass

import numpy as np

from .fixed import round_sat

ANTENNAS = 4
LEGACY_KINDS = ("lltf", "lsig", "rlsig", "siga")


@dataclass
class ChannelSpec:
    seed: int = 1
    delays: tuple = (0.0, 1.5, 4.0)
    powers: tuple = (1.0, 0.35, 0.1)
    snr_db: float = 22.0
    siga_snr_db: float = None
    data_snr_db: float = None
    cfo_turns: float = 0.0
    sco_turns: float = 0.0
    rms: float = 300.0


def responses(spec, rng):
    gains = (rng.normal(size=(ANTENNAS, len(spec.delays))) + 1j * rng.normal(size=(ANTENNAS, len(spec.delays))))
    gains *= np.sqrt(np.array(spec.powers) / 2 / sum(spec.powers))
    return gains


def frequency_response(gains, spec, frequency):
    delays = np.array(spec.delays)
    return gains @ np.exp(-2j * np.pi * np.outer(delays, frequency) / 256)


def symbol_snr(spec, kind):
    if kind == "siga" and spec.siga_snr_db is not None:
        return spec.siga_snr_db
    if kind == "data" and spec.data_snr_db is not None:
        return spec.data_snr_db
    return spec.snr_db


def quantize(value):
    scaled = int(np.floor(abs(value) + 0.5))
    return round_sat(scaled if value >= 0 else -scaled, 0, 12)


# Legacy tones sit on the 64-point grid, so tone k is at frequency 4k of the 256-point grid. The scale to rms
# counts the noise at snr_db only, so symbols at a lower SNR come out louder.
def apply(packet_symbols, spec):
    rng = np.random.default_rng(spec.seed)
    gains = responses(spec, rng)

    received = []
    for n, symbol in enumerate(packet_symbols):
        tones = np.array(symbol.tones)
        frequency = 4 * tones if symbol.kind in LEGACY_KINDS else tones
        response = frequency_response(gains, spec, frequency)
        turns = spec.cfo_turns * n + spec.sco_turns * n * frequency
        received.append(response * symbol.values * np.exp(2j * np.pi * turns))

    signal = np.concatenate(received, axis=1)
    power = np.mean(np.abs(signal) ** 2, axis=1)
    noise_power = power / 10 ** (spec.snr_db / 10)
    scale = spec.rms / np.sqrt(power + noise_power)

    samples = []
    for symbol, tones in zip(packet_symbols, received):
        noise_power = power / 10 ** (symbol_snr(spec, symbol.kind) / 10)
        noise = rng.normal(size=tones.shape) + 1j * rng.normal(size=tones.shape)
        noisy = tones + noise * np.sqrt(noise_power / 2)[:, None]
        noisy *= scale[:, None]
        samples.append([[(quantize(v.real), quantize(v.imag)) for v in noisy[:, t]] for t in range(noisy.shape[1])])
    return samples, gains
