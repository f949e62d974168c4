# ============================================================================
# front_vectors.py
# Stimulus and expected outputs for the front-end testbench
# ============================================================================
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.ersu import chan_est, combiner, tone_seq  # noqa: E402

SYMBOL_GAP = 12


def sample(rng, wide):
    if wide:
        return rng.randint(-2048, 2047)
    return max(-2048, min(2047, int(rng.gauss(0, 300))))


# ----------------------------------------------------------------------------
# Packets: (ru106, gi_ltf, data symbols, dropped, wide samples, end, strays)
# ----------------------------------------------------------------------------
# end is None for a whole packet, ("early", n) for a dropped packet that the
# FFT ends n tones after HE-SIG-A, and ("restart", n) for a packet given up
# after n tones by the next packet's first tone. strays are sent after it.
EARLY_DATA_TONES = 40
HELTF_TONES = {(0, 1): 122, (0, 2): 122, (0, 3): 242, (1, 1): 53, (1, 2): 53, (1, 3): 106}
PREAMBLE_TONES = 52 + 4 + 4 + 4 * 56


def packet_shapes(rng):
    # The nine- and five-symbol packets run the data pilot pattern through
    # every shift on each allocation
    shapes = [(0, 3, 2, 0, 1, None, 0), (1, 2, 2, 0, 0, None, 0), (0, 1, 1, 0, 0, None, 0),
              (1, 3, 1, 1, 0, ("early", HELTF_TONES[1, 3] + EARLY_DATA_TONES), 0),
              (1, 1, 2, 0, 1, None, 0), (0, 2, 1, 1, 1, None, 0), (0, 3, 9, 0, 0, None, 0),
              (1, 2, 5, 0, 0, None, 0)]
    for _ in range(2):
        shapes.append((rng.randint(0, 1), rng.randint(1, 3), rng.randint(1, 2), 0, rng.randint(0, 1), None, 0))
    # A drain that ends on the last tone of a 2x HE-LTF by the previous format,
    # followed by a packet or by stray tones, and a restart after three RL-SIG
    # tones
    shapes += [(0, 1, 1, 0, 0, None, 0), (1, 3, 1, 1, 0, ("early", HELTF_TONES[0, 1] - 1), 0),
               (0, 2, 1, 0, 0, None, 0), (0, 3, 1, 1, 0, ("early", HELTF_TONES[0, 2] - 1), 6),
               (0, 3, 1, 0, 0, ("restart", 52 + 4 + 3), 0), (1, 2, 1, 0, 0, None, 0)]
    return shapes


def build(seed):
    rng = random.Random(seed)
    stimulus = []
    packets = []
    tones_out = []
    combined = []
    channel = chan_est.new_channel()
    stray_done = False
    restarts = 0
    first_gap = 20

    for ru106, gi_ltf, symbols, dropped, wide, end, strays in packet_shapes(rng):
        packets.append((dropped << 3) | (ru106 << 2) | gi_ltf)
        descriptors = tone_seq.packet_descriptors(ru106, gi_ltf, symbols)
        if end and end[0] == "early":
            descriptors = descriptors[:PREAMBLE_TONES + end[1]]
            descriptors[-1]["pkt_last"] = 1
        if end and end[0] == "restart":
            descriptors = descriptors[:end[1]]
            restarts += 1
        fmt = dict(ru106=ru106, gi_ltf=gi_ltf)
        for n, d in enumerate(descriptors):
            samples = [(sample(rng, wide), sample(rng, wide)) for _ in range(4)]
            gap = SYMBOL_GAP if d["first"] and n else 0
            if d["first"] and rng.random() < 0.3:
                gap = rng.randint(1, 4)
            kind = tone_seq.KINDS[d["kind"]]
            checked = not (dropped and kind in ("heltf", "data"))
            drained = dropped and kind in ("heltf", "data") and n > PREAMBLE_TONES
            flags = int(n == 0) << 1 | d["pkt_last"]
            flags |= int(checked and kind in ("siga", "data") and bool(d["first"])) << 2
            flags |= int(checked and kind == "data" and not d["first"]) << 3
            flags |= int(checked and tone_seq.is_last_pilot(d, ru106)) << 4
            flags |= int(drained or (kind == "lltf" and n > 0)) << 5
            stimulus.append((gap if n else first_gap, flags, d["index"], samples))

            if dropped and kind in ("heltf", "data"):
                continue
            tones_out.append((tone_seq.pack_info(d), samples))
            if kind in ("lltf", "lsig", "rlsig", "heltf"):
                chan_est.estimate_tone(channel, kind, d["index"], samples, fmt)
            else:
                estimates = channel[chan_est.chan_address(d["index"])]
                z, gain = combiner.combine(estimates, samples)
                combined.append((tone_seq.pack_info(d), z, gain))

        if not stray_done:
            stimulus.append((30, 0, 5, [(1, 2)] * 4))
            stray_done = True
        for n in range(strays):
            stimulus.append((SYMBOL_GAP if n == 0 else 0, 1 << 6, 5, [(1, 2)] * 4))
        first_gap = SYMBOL_GAP if end else 20
    return stimulus, packets, tones_out, combined, restarts


def pack_samples(samples):
    word = 0
    for a, (i, q) in enumerate(samples):
        word |= ((q & 0xFFF) << 12 | (i & 0xFFF)) << (24 * a)
    return word


def write(directory, stimulus, packets, tones_out, combined, restarts, corrupt):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "stimulus.hex", "w") as f:
        for gap, flags, index, samples in stimulus:
            f.write(f"{gap:02x}{flags:02x}{index & 0xFF:02x}{pack_samples(samples):024x}\n")
    with open(directory / "packets.hex", "w") as f:
        for word in packets:
            f.write(f"{word:01x}\n")
    with open(directory / "tones.hex", "w") as f:
        for info, samples in tones_out:
            f.write(f"{info:09x}{pack_samples(samples):024x}\n")
    with open(directory / "combined.hex", "w") as f:
        for n, (info, (z_i, z_q), gain) in enumerate(combined):
            if corrupt and n == len(combined) // 2:
                gain ^= 1
            f.write(f"{info:09x}{z_q & 0xFFFF:04x}{z_i & 0xFFFF:04x}{gain & 0xFFFF:04x}\n")
    with open(directory / "counts.hex", "w") as f:
        f.write(f"{len(stimulus):08x}\n{len(packets):08x}\n{len(tones_out):08x}\n{len(combined):08x}\n")
        f.write(f"{restarts:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected gain bit")
    args = parser.parse_args()
    write(args.out, *build(args.seed), args.corrupt)


if __name__ == "__main__":
    main()
