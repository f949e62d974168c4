#!/usr/bin/env python3
# ============================================================================
# control_vectors.py
# Vectors for the format_ctrl and out_stream unit tests
# ============================================================================
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from ersu import format_ctrl, out_stream  # noqa: E402

KIND_SIGA = 3
KIND_DATA = 5

COMMAND_ROT = 1
COMMAND_DEC = 2
COMMAND_START = 3
COMMAND_END = 4
COMMAND_DECISION = 5
COMMAND_IDLE = 6
COMMAND_END_HELD = 7
COMMAND_DONE = 0xF

BROKEN_FIELDS = ["mcs", "mcs3", "dcm", "bandwidth", "gi_ltf", "nsts", "coding", "stbc", "doppler"]
SIGA_PILOT_INDEX = {-21, -7, 7, 21}
SIGA_TONES = [k for k in range(-28, 29) if k != 0]


# ----------------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------------
def scramble(bits, seed):
    state = [(seed >> n) & 1 for n in range(7)]
    out = []
    for bit in bits:
        sequence = state[6] ^ state[3]
        out.append(bit ^ sequence)
        state = [sequence] + state[:6]
    return out


def out_case(rng, corrupt):
    beats = []
    expected = []
    lengths = [0, 7, 15, 16, 23, 24, 25, 31, 32, 40, 41, 47, 48]
    lengths += [rng.randint(16, 400) for _ in range(40)]
    lengths += [16 + 8 * rng.randint(1, 30) for _ in range(10)]
    for length in lengths:
        if rng.random() < 0.5:
            siga = [rng.randint(0, 1) for _ in range(46)]
            for n, bit in enumerate(siga):
                beats.append((1, n == 0, n == 45, bit))
        if length == 0:
            continue
        plain = [0] * 16 + [rng.randint(0, 1) for _ in range(length - 16)] if length >= 16 else [0] * length
        coded = scramble(plain, rng.randint(1, 127))
        for n, bit in enumerate(coded):
            beats.append((0, n == 0, n == length - 1, bit))
        expected += out_stream.output_bytes(coded)

    # Data codewords of given-up packets end without dec_last. The first
    # HE-SIG-A bit of the next packet closes them, so their last whole byte
    # carries mac_tlast.
    for length in (10, 23, 24, 31, 40, 100, 201):
        for given_up in (True, False):
            count = length if given_up else rng.randint(24, 100)
            plain = [0] * 16 + [rng.randint(0, 1) for _ in range(max(0, count - 16))]
            coded = scramble(plain[:count], rng.randint(1, 127))
            for n, bit in enumerate(coded):
                beats.append((0, n == 0, n == count - 1 and not given_up, bit))
            expected += out_stream.output_bytes(coded)
            siga = [rng.randint(0, 1) for _ in range(46)]
            for n, bit in enumerate(siga):
                beats.append((1, n == 0, n == 45, bit))
    if corrupt:
        value, last = expected[len(expected) // 2]
        expected[len(expected) // 2] = (value ^ 0x10, last)
    beat_lines = ["%x" % ((siga << 3) | (first << 2) | (last << 1) | bit) for siga, first, last, bit in beats]
    byte_lines = ["%03x" % ((int(last) << 8) | value) for value, last in expected]
    return beat_lines + ["f"], byte_lines + ["fff"]


# ----------------------------------------------------------------------------
# Format control
# ----------------------------------------------------------------------------
def rot_word(kind, siga, pilot, first, last, pkt_last, i, q):
    flags = (kind << 7) | (siga << 5) | (pilot << 4) | (first << 3) | (last << 2) | (pkt_last << 1)
    return (COMMAND_ROT << 60) | (flags << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def dec_word(siga, first, last, bit):
    return (COMMAND_DEC << 60) | (siga << 3) | (first << 2) | (last << 1) | bit


def siga_word_bits(value, width):
    return [(value >> n) & 1 for n in range(width)]


def make_siga(rng, outcome, broken=None):
    mcs = rng.randint(0, 2)
    dcm = 1 if mcs == 1 and rng.random() < 0.5 else 0
    fields = dict(mcs=mcs, dcm=dcm, bandwidth=rng.randint(0, 1), gi_ltf=rng.randint(1, 3), nsts=0, coding=0,
                  stbc=0, doppler=0)
    if outcome == format_ctrl.UNSUPPORTED:
        broken = broken or rng.choice(BROKEN_FIELDS)
        if broken == "mcs3":
            fields["mcs"] = 3
        elif broken == "mcs":
            fields["mcs"] = rng.randint(3, 15)
        elif broken == "dcm":
            fields["mcs"] = rng.choice([0, 2])
            fields["dcm"] = 1
        elif broken == "bandwidth":
            fields["bandwidth"] = rng.randint(2, 3)
        elif broken == "gi_ltf":
            fields["gi_ltf"] = 0
        elif broken == "nsts":
            fields["nsts"] = rng.randint(1, 7)
        else:
            fields[broken] = 1
    siga1 = rng.getrandbits(26)
    siga1 &= ~((0xF << 3) | (1 << 7) | (3 << 19) | (3 << 21) | (7 << 23))
    siga1 |= (fields["mcs"] << 3) | (fields["dcm"] << 7) | (fields["bandwidth"] << 19)
    siga1 |= (fields["gi_ltf"] << 21) | (fields["nsts"] << 23)
    siga2 = rng.getrandbits(16) & ~((1 << 7) | (1 << 9) | (1 << 15))
    siga2 |= (fields["coding"] << 7) | (fields["stbc"] << 9) | (fields["doppler"] << 15)
    bits = siga_word_bits(siga1, 26) + siga_word_bits(siga2, 16)
    bits += format_ctrl.crc_field(bits)
    # A single flipped bit can leave the four CRC bits unchanged, so flip more
    while outcome == format_ctrl.CRC_FAIL and format_ctrl.crc_field(bits) == bits[42:]:
        bits[rng.randint(0, 45)] ^= 1
    return bits


def metric_tones(rng, style):
    if style == "zero":
        return [(v, -v) for v in (rng.randint(-3000, 3000) for _ in range(52))]
    if style == "one":
        tones = [(v, v) for v in (rng.randint(-3000, 3000) for _ in range(51))]
        return tones + [(-200, 201)]
    if style == "q_full":
        return [(0, -32768)] * 52
    if style == "i_full":
        return [(-32768, 0)] * 52
    rotated = style == "qbpsk"
    tones = []
    for _ in range(52):
        strong = rng.choice([-1, 1]) * rng.randint(2000, 12000)
        weak = rng.randint(-2500, 2500)
        tones.append((weak, strong) if rotated else (strong, weak))
    return tones


def end_word(rng):
    # Every third packet ends while a MAC stall holds the pipeline
    if rng.random() < 1 / 3:
        return (COMMAND_END_HELD << 60) | rng.randint(3, 40)
    return COMMAND_END << 60


def format_case(rng, corrupt):
    words = []
    statuses = [[0] * 9]
    status = format_ctrl.PacketStatus()
    plans = []
    for _ in range(36):
        plans.append(rng.choice([format_ctrl.OK, format_ctrl.OK, format_ctrl.NOT_ERSU, format_ctrl.CRC_FAIL,
                                 format_ctrl.UNSUPPORTED]))
    plans += ["zero", "one", "q_full", "i_full", "long"]
    plans += ["broken:" + name for name in BROKEN_FIELDS]
    for plan in plans:
        style = "qbpsk"
        outcome = plan
        symbols = rng.randint(1, 12)
        if plan == format_ctrl.NOT_ERSU:
            style = "bpsk"
        elif plan in ("zero", "i_full"):
            style = plan
            outcome = format_ctrl.NOT_ERSU
        elif plan in ("one", "q_full"):
            style = plan
            outcome = format_ctrl.OK
        elif plan.startswith("broken:"):
            outcome = format_ctrl.UNSUPPORTED
        elif plan == "long":
            outcome = format_ctrl.OK
            symbols = 257
        bits = make_siga(rng, outcome, plan[7:] if plan.startswith("broken:") else None)
        tones = metric_tones(rng, style)
        metric = format_ctrl.qbpsk_metric(tones)
        decided, fmt = format_ctrl.decide(bits, metric)
        assert decided == outcome, (plan, decided)

        words.append(COMMAND_START << 60)
        for m in range(4):
            data = iter(tones if m == 1 else metric_tones(rng, "bpsk"))
            for n, k in enumerate(SIGA_TONES):
                pilot = int(k in SIGA_PILOT_INDEX)
                # Large pilot values would flip the metric if pilots were counted
                i, q = (0, 30000) if pilot and m == 1 and style != "qbpsk" else (0, 0)
                if not pilot:
                    i, q = next(data)
                words.append(rot_word(KIND_SIGA, m, pilot, n == 0, n == len(SIGA_TONES) - 1, 0, i, q))
        for n, bit in enumerate(bits):
            words.append(dec_word(1, n == 0, n == 45, bit))

        if fmt is None:
            expected_fmt = 0
        else:
            expected_fmt = ((fmt["padding"] << 6) | (fmt["ru106"] << 5) | (fmt["dcm"] << 4) | (fmt["mcs"] << 2)
                            | fmt["gi_ltf"])
        drop = int(outcome != format_ctrl.OK)
        words.append((COMMAND_DECISION << 60) | (drop << 8) | expected_fmt)

        if outcome == format_ctrl.OK:
            for j in range(symbols):
                count = rng.randint(1, 3)
                for n in range(count):
                    last = n == count - 1
                    words.append(rot_word(KIND_DATA, 0, 0, n == 0, last, int(last and j == symbols - 1),
                                          rng.randint(-100, 100), rng.randint(-100, 100)))
            words.append((COMMAND_IDLE << 60) | rng.randint(0, 20))
            words.append(end_word(rng))
            length = rng.randint(17, 120)
            for n in range(length):
                words.append(dec_word(0, n == 0, n == length - 1, rng.randint(0, 1)))
            status.decoded(bits, symbols)
        else:
            status.dropped(outcome)
            words.append((COMMAND_IDLE << 60) | rng.randint(0, 20))
            words.append(end_word(rng))
        words.append((COMMAND_IDLE << 60) | 30)
        statuses.append(status.registers())
    if corrupt:
        statuses[len(statuses) // 2][0] ^= 1
    words.append(COMMAND_DONE << 60)
    word_lines = ["%016x" % w for w in words]
    status_lines = ["".join("%04x" % v for v in regs) for regs in statuses]
    return word_lines, status_lines + ["f" * 36]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["out", "format"])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.unit == "out":
        stimulus, expected = out_case(rng, args.corrupt)
        names = ("out_beats.hex", "out_bytes.hex")
    else:
        stimulus, expected = format_case(rng, args.corrupt)
        names = ("format_words.hex", "format_status.hex")
    os.makedirs(args.directory, exist_ok=True)
    for name, lines in zip(names, (stimulus, expected)):
        with open(os.path.join(args.directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
