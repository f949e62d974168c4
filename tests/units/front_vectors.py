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
# Packets: (ru106, gi_ltf, data symbols, dropped, wide samples, early end)
# ----------------------------------------------------------------------------
def packet_shapes(rng):
    # The last two run the data pilot pattern through every shift on each allocation
    shapes = [(0, 3, 2, 0, 1, 0), (1, 2, 2, 0, 0, 0), (0, 1, 1, 0, 0, 0), (1, 3, 1, 1, 0, 1),
              (1, 1, 2, 0, 1, 0), (0, 2, 1, 1, 1, 0), (0, 3, 9, 0, 0, 0), (1, 2, 5, 0, 0, 0)]
    for _ in range(2):
        shapes.append((rng.randint(0, 1), rng.randint(1, 3), rng.randint(1, 2), 0, rng.randint(0, 1), 0))
    return shapes


def build(seed):
    rng = random.Random(seed)
    stimulus = []
    packets = []
    tones_out = []
    combined = []
    channel = chan_est.new_channel()
    stray_done = False

    for ru106, gi_ltf, symbols, dropped, wide, early in packet_shapes(rng):
        packets.append((dropped << 3) | (ru106 << 2) | gi_ltf)
        descriptors = tone_seq.packet_descriptors(ru106, gi_ltf, symbols)
        if early:
            cut = next(n for n, d in enumerate(descriptors) if d["kind"] == tone_seq.KIND_CODE["data"]) + 40
            descriptors = descriptors[:cut]
            descriptors[-1]["pkt_last"] = 1
        fmt = dict(ru106=ru106, gi_ltf=gi_ltf)
        for n, d in enumerate(descriptors):
            samples = [(sample(rng, wide), sample(rng, wide)) for _ in range(4)]
            gap = SYMBOL_GAP if d["first"] and n else 0
            if d["first"] and rng.random() < 0.3:
                gap = rng.randint(1, 4)
            kind = tone_seq.KINDS[d["kind"]]
            checked = not (dropped and kind in ("heltf", "data"))
            flags = int(n == 0) << 1 | d["pkt_last"]
            flags |= int(checked and kind in ("siga", "data") and bool(d["first"])) << 2
            flags |= int(checked and kind == "data" and not d["first"]) << 3
            flags |= int(checked and tone_seq.is_last_pilot(d, ru106)) << 4
            stimulus.append((gap if n else 20, flags, d["index"], samples))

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
    return stimulus, packets, tones_out, combined


def pack_samples(samples):
    word = 0
    for a, (i, q) in enumerate(samples):
        word |= ((q & 0xFFF) << 12 | (i & 0xFFF)) << (24 * a)
    return word


def write(directory, stimulus, packets, tones_out, combined, corrupt):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected gain bit")
    args = parser.parse_args()
    write(args.out, *build(args.seed), args.corrupt)


if __name__ == "__main__":
    main()
