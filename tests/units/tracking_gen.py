#!/usr/bin/env python3
# ============================================================================
# tracking_gen.py
# Stimulus and expected results for the tracking unit test
# ============================================================================
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from ersu.pilot_track import PilotTracker  # noqa: E402
from ersu.rotator import Rotator  # noqa: E402

KIND = {"lltf": 0, "lsig": 1, "rlsig": 2, "siga": 3, "heltf": 4, "data": 5}
PILOT_GAP = 18
SYMBOL_GAP = 12


class Gains:
    def __init__(self, theta_kp, theta_ki, slope_kp, slope_ki):
        self.theta_kp = theta_kp
        self.theta_ki = theta_ki
        self.slope_kp = slope_kp
        self.slope_ki = slope_ki

    def word(self):
        return (self.theta_kp << 9) | (self.theta_ki << 6) | (self.slope_kp << 3) | self.slope_ki


# ---------------------------------------------------------------------------
# Pilot polarity p_n and tone plans
# ---------------------------------------------------------------------------
def polarity(count):
    state = [1] * 7
    values = []
    for _ in range(count):
        bit = state[6] ^ state[3]
        state = [bit] + state[:6]
        values.append(1 - 2 * bit)
    return values


POLARITY = polarity(127)


def symbol_plan(kind, number, ru106):
    if kind == "lltf":
        return [k for k in range(-26, 27) if k != 0], {}
    if kind in ("lsig", "rlsig"):
        return [-28, -27, 27, 28], {}
    if kind == "siga":
        tones = [k for k in range(-28, 29) if k != 0]
        pattern = dict(zip((-21, -7, 7, 21), (1, 1, 1, -1)))
        return tones, {k: v * POLARITY[2 + number] for k, v in pattern.items()}
    if ru106:
        tones = list(range(17, 123))
        pilots, psi = (22, 48, 90, 116), (1, 1, 1, -1)
    else:
        tones = [k for k in range(-122, 123) if abs(k) >= 2]
        pilots, psi = (-116, -90, -48, -22, 22, 48, 90, 116), (1, 1, 1, -1, -1, 1, 1, 1)
    if kind == "heltf":
        return tones, {}
    # Pilot m of data symbol j takes Psi at (m + j) mod the pilot count
    pattern = {k: psi[(m + number) % len(psi)] for m, k in enumerate(pilots)}
    return tones, {k: v * POLARITY[(6 + number) % 127] for k, v in pattern.items()}


def pack_info(first, last, pkt_last, kind, siga, pilot, pilot_neg, data_tone, sym, index):
    word = first
    word = (word << 1) | last
    word = (word << 1) | pkt_last
    word = (word << 3) | KIND[kind]
    word = (word << 2) | siga
    word = (word << 1) | pilot
    word = (word << 1) | pilot_neg
    word = (word << 8) | (data_tone & 0xFF)
    word = (word << 7) | (sym & 0x7F)
    word = (word << 8) | (index & 0xFF)
    return word


# Fields of rot_info: last, pkt_last, kind, siga, pilot, data_tone and sym[0]
ROT_INFO_MASK = 0xFF7F8100


def clip16(value):
    return max(-32767, min(32767, int(round(value))))


# ---------------------------------------------------------------------------
# One packet: tones on comb_* with the model run alongside
# ---------------------------------------------------------------------------
class Packet:
    def __init__(self, rng, ru106, gains, data_symbols, cfo_data, sco_slope, noise, amplitude, random_phase,
                 sparse=False):
        self.rng = rng
        self.ru106 = ru106
        self.gains = gains
        self.data_symbols = data_symbols
        self.cfo_data = cfo_data
        self.sco_slope = sco_slope
        self.noise = noise
        self.amplitude = amplitude
        self.random_phase = random_phase
        self.sparse = sparse

    def true_phase(self, kind, number):
        # Phase in turns and slope in turns per tone, against the channel estimate in use
        if self.random_phase:
            return self.rng.random(), self.rng.uniform(-2e-3, 2e-3)
        if kind == "siga":
            steps = number + 3
            return self.cfo_data / 4 * steps, self.sco_slope * steps
        if kind == "data":
            steps = number + 1
            return self.cfo_data * steps, self.sco_slope * steps
        return 0.0, 0.0

    def symbols(self):
        yield "lltf", 0
        yield "lsig", 0
        yield "rlsig", 0
        for m in range(4):
            yield "siga", m
        yield "heltf", 0
        for j in range(self.data_symbols):
            yield "data", j


def build(args):
    rng = random.Random(args.seed)
    packets = [
        Packet(rng, False, Gains(1, 3, 1, 3), 100, 2000 * 16e-6, 20e-6 * 16e-6 * 78125, 40.0, 8000, False),
        Packet(rng, True, Gains(2, 4, 1, 3), 40, -1000 * 16e-6, -40e-6 * 16e-6 * 78125, 400.0, 6000, False),
        Packet(rng, False, Gains(0, 0, 0, 0), 8, 0, 0, 200.0, 3000, True),
        Packet(rng, True, Gains(7, 7, 7, 7), 4, 0, 0, 200.0, 20000, True),
        Packet(rng, False, Gains(1, 3, 1, 3), 6, 0, 0, 100.0, 32767, True),
        Packet(rng, False, Gains(1, 3, 1, 3), 6, 0, 0, 100.0, 12000, True, sparse=True),
    ]

    slots = []
    updates = []
    outputs = []
    figures = []
    tracker_state = {"pending": (0, 0)}
    rotator = Rotator()

    for number, packet in enumerate(packets):
        tracker = PilotTracker(packet.gains)
        plans = list(packet.symbols())
        residuals = []
        prediction_for = {}
        for position, (kind, symbol) in enumerate(plans):
            tones, pilots = symbol_plan(kind, symbol, packet.ru106)
            if kind == "siga" and symbol == 0:
                tracker.reset()
            theta_true, slope_true = packet.true_phase(kind, symbol)
            used = (0, 0) if (kind == "siga" and symbol == 0) else tracker_state["pending"]
            prediction_for[(kind, symbol)] = used
            if kind == "data" and not packet.random_phase:
                theta_hat = used[0] / 65536
                slope_hat = (used[1] - (1 << 24) if used[1] >= 1 << 23 else used[1]) / 2 ** 24
                worst = 0.0
                for k in pilots:
                    error = (theta_true + k * slope_true) - (theta_hat + k * slope_hat)
                    error = (error + 0.5) % 1.0 - 0.5
                    worst = max(worst, abs(error))
                residuals.append(worst * 360)

            pilot_list = []
            data_tone = 0
            last_pilot_slot = None
            for count, k in enumerate(tones):
                phase = 2 * math.pi * (theta_true + k * slope_true)
                if k in pilots:
                    value = pilots[k] * packet.amplitude
                    z_re = value * math.cos(phase)
                    z_im = value * math.sin(phase)
                else:
                    symbol_i = rng.choice((-1, 1)) * packet.amplitude / math.sqrt(2)
                    symbol_q = rng.choice((-1, 1)) * packet.amplitude / math.sqrt(2)
                    z_re = symbol_i * math.cos(phase) - symbol_q * math.sin(phase)
                    z_im = symbol_i * math.sin(phase) + symbol_q * math.cos(phase)
                z = (clip16(z_re + rng.gauss(0, packet.noise)), clip16(z_im + rng.gauss(0, packet.noise)))
                gain = rng.randrange(1 << 16)
                is_pilot = int(k in pilots)
                negative = int(is_pilot and pilots[k] < 0)
                first = int(count == 0)
                last = int(count == len(tones) - 1)
                pkt_last = int(last and position == len(plans) - 1)
                info = pack_info(first, last, pkt_last, kind, symbol if kind == "siga" else 0, is_pilot, negative,
                                 data_tone, symbol if kind == "data" else 0, k)
                if not is_pilot:
                    data_tone += 1
                word = (packet.gains.word() << 83) | (int(packet.ru106) << 82) | (1 << 81) | (info << 48)
                word |= ((z[1] & 0xFFFF) << 32) | ((z[0] & 0xFFFF) << 16) | gain
                slots.append(word)
                if is_pilot:
                    pilot_list.append((k, z, bool(negative)))
                    last_pilot_slot = len(slots) - 1

                # Empty slots inside the symbol, one alone or several in a row. They repeat the tone with
                # comb_valid low, as the combiner leaves its outputs between tones.
                if packet.sparse and not last:
                    draw = rng.random()
                    if draw < 0.3:
                        empty = 1
                    elif draw < 0.4:
                        empty = rng.randint(3, 8)
                    else:
                        empty = 0
                    slots.extend([word & ~(1 << 81)] * empty)

                # rot_info leaves first, pilot_neg, index and the upper symbol bits at zero
                rotated = rotator.tone(z, k, bool(first), kind == "siga" and symbol == 0 and bool(first))
                rot_info = info & ROT_INFO_MASK
                outputs.append((rot_info << 48) | ((rotated[1] & 0xFFFF) << 32) | ((rotated[0] & 0xFFFF) << 16) | gain)

            if kind in ("siga", "data") and pilot_list:
                theta, slope = tracker.update(pilot_list, rereference=(kind == "siga" and symbol == 3))
                updates.append((theta << 24) | (slope & 0xFFFFFF))
                tracker_state["pending"] = (theta, slope)
                rotator.update(theta, slope)

            # Gap: the next symbol starts exactly PILOT_GAP slots after the last pilot
            idle = (packet.gains.word() << 83) | (int(packet.ru106) << 82)
            if last_pilot_slot is not None:
                gap = max(0, last_pilot_slot + PILOT_GAP - len(slots))
            else:
                gap = SYMBOL_GAP
            slots.extend([idle] * gap)

        if residuals:
            figures.append((number, residuals))

    return slots, updates, outputs, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    slots, updates, outputs, figures = build(args)
    with open(os.path.join(args.out, "slots.hex"), "w") as handle:
        handle.writelines(f"{word:024x}\n" for word in slots)
    with open(os.path.join(args.out, "updates.hex"), "w") as handle:
        handle.writelines(f"{word:010x}\n" for word in updates)
    with open(os.path.join(args.out, "outputs.hex"), "w") as handle:
        handle.writelines(f"{word:021x}\n" for word in outputs)
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{len(slots)} {len(updates)} {len(outputs)}\n")

    for number, residuals in figures:
        early = max(residuals[:3])
        settled = max(residuals[20:]) if len(residuals) > 20 else float("nan")
        print(f"packet {number}: worst pilot phase residual, data symbols 0-2 {early:.2f} deg, "
              f"symbols 20-{len(residuals) - 1} {settled:.2f} deg")
    print(f"slots {len(slots)}, updates {len(updates)}, rotated tones {len(outputs)}")


if __name__ == "__main__":
    main()
