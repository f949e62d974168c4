# ============================================================================
# demap_vectors.py
# Vectors for the demapper and deinterleaver unit tests
# ============================================================================
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from ersu.dcm_demap import demap_symbol  # noqa: E402
from ersu.deinterleaver import codeword_steps, data_coded, interleaver_shape, siga_coded, symbol_steps  # noqa: E402
from ersu.depuncture import depuncture, rate34  # noqa: E402

KIND = {"lltf": 0, "lsig": 1, "rlsig": 2, "siga": 3, "heltf": 4, "data": 5}
SIGA_TONES = [k for k in range(-28, 29) if k != 0]
SIGA_PILOTS = (-21, -7, 7, 21)
RU242_TONES = [k for k in range(-122, 123) if abs(k) >= 2]
RU242_PILOTS = (-116, -90, -48, -22, 22, 48, 90, 116)
RU106_TONES = list(range(17, 123))
RU106_PILOTS = (22, 48, 90, 116)


def field(value, width, shift):
    return (value & ((1 << width) - 1)) << shift


def symbol_tones(kind, ru106):
    if kind == "siga":
        return SIGA_TONES, SIGA_PILOTS
    if kind == "lltf":
        return [k for k in range(-26, 27) if k != 0], ()
    if ru106:
        return RU106_TONES, RU106_PILOTS
    return RU242_TONES, RU242_PILOTS


def data_tone_count(mcs, dcm, ru106):
    columns, rows, bits = interleaver_shape(False, mcs, dcm, ru106)
    return columns * rows // bits * (2 if dcm else 1)


# ----------------------------------------------------------------------------
# dcm_demap: rotated tones in, LLRs out
# ----------------------------------------------------------------------------
def random_sample(rng, scale):
    if rng.random() < 0.05:
        return rng.choice((-32768, 32767, -32767, 0))
    return max(-32768, min(32767, int(rng.gauss(0, scale))))


def demap_packet(rng, mcs, dcm, ru106, data_symbols):
    llr_shift = rng.randrange(16)
    gain_floor = rng.choice((0, 0, rng.randrange(1 << 16), rng.randrange(4096)))
    scale = rng.choice((300, 3000, 20000))
    words = []
    expected = []
    symbols = [("lltf", None, 0)] + [("siga", m, 0) for m in range(4)] + [("heltf", None, 0)]
    symbols += [("data", None, j) for j in range(data_symbols)]
    for number, (kind, siga, sym) in enumerate(symbols):
        tones, pilots = symbol_tones(kind, ru106)
        data = []
        d = 0
        for position, index in enumerate(tones):
            pilot = index in pilots
            z_i = random_sample(rng, scale)
            z_q = random_sample(rng, scale)
            gain = rng.randrange(1 << 16) if rng.random() < 0.9 else rng.choice((0, 65535))
            word = field(z_i, 16, 0) | field(z_q, 16, 16) | field(gain, 16, 32)
            word |= field(KIND[kind], 3, 48) | field(siga or 0, 2, 51) | field(pilot, 1, 53)
            word |= field(position == 0, 1, 54) | field(position == len(tones) - 1, 1, 55)
            word |= field(number == len(symbols) - 1 and position == len(tones) - 1, 1, 56)
            word |= field(0 if pilot else d, 8, 57) | field(sym, 7, 65) | field(index, 8, 72)
            word |= field(mcs, 2, 80) | field(dcm, 1, 82) | field(ru106, 1, 83)
            word |= field(llr_shift, 4, 84) | field(gain_floor, 16, 88)
            word |= field(number == 0 and position == 0, 1, 104)
            words.append(word)
            if not pilot:
                data.append((z_i, z_q, gain))
                d += 1
        if kind not in ("siga", "data"):
            continue
        out = demap_symbol(data, siga, mcs, dcm, ru106, llr_shift, gain_floor)
        pkt_last = number == len(symbols) - 1
        for n, (tone, llr0, llr1) in enumerate(out):
            last = n == len(out) - 1
            expected.append(field(llr0, 6, 0) | field(llr1, 6, 6) | field(tone, 8, 12) | field(tone == 0, 1, 20)
                            | field(last, 1, 21) | field(pkt_last and last, 1, 22) | field(KIND[kind], 3, 23)
                            | field(siga or 0, 2, 26))
    return words, expected


# ----------------------------------------------------------------------------
# deinterleaver and depuncture: LLRs in, trellis steps out
# ----------------------------------------------------------------------------
def random_llr(rng):
    return rng.choice((rng.randint(-31, 31), rng.randint(-31, 31), rng.choice((-31, 31, 0))))


# A cut (symbol, tones) gives the packet up after that many tones of that
# symbol, numbered from HE-SIG-A symbol 0. The steps that its complete
# symbols may still give are marked as optional (bit 16), without a last step.
def deint_packet(rng, mcs, dcm, ru106, data_symbols, padding, first_measured, cut=None):
    words = []
    steps = []
    demapped_siga = []
    for m in range(4):
        demapped_siga.append([(d, random_llr(rng), 0) for d in range(52)])
    demapped_data = []
    for j in range(data_symbols):
        columns, rows, bits = interleaver_shape(False, mcs, dcm, ru106)
        demapped_data.append([(d, random_llr(rng), random_llr(rng) if bits == 2 else 0)
                              for d in range(columns * rows // bits)])

    symbols = [("siga", m, 0, s) for m, s in enumerate(demapped_siga)]
    symbols += [("data", None, j, s) for j, s in enumerate(demapped_data)]
    for number, (kind, siga, sym, demapped) in enumerate(symbols):
        pkt_last = data_symbols > 0 and number == len(symbols) - 1
        for n, (tone, llr0, llr1) in enumerate(demapped):
            last = n == len(demapped) - 1
            word = field(llr0, 6, 0) | field(llr1, 6, 6) | field(tone, 8, 12) | field(KIND[kind], 3, 20)
            word |= field(siga or 0, 2, 23) | field(sym, 7, 25) | field(n == 0, 1, 32) | field(last, 1, 33)
            word |= field(pkt_last and last, 1, 34) | field(mcs, 2, 35) | field(dcm, 1, 37) | field(ru106, 1, 38)
            word |= field(kind == "data" and sym == 0 and n == 0, 1, 39) | field(padding, 2, 40)
            words.append(word)
            if cut and (number, n + 1) == cut:
                break
        if cut and number == cut[0]:
            whole = number + int(cut[1] == len(demapped))
            # The restart follows the last LLR, and the HE-SIG-A of a packet
            # given up inside it never ends
            words[-1] |= field(1, 1, 42) | field(whole < 4, 1, 43)
            break

    siga_steps = depuncture(siga_coded(demapped_siga), False)
    codewords = [(siga_steps, True, False)]
    if cut and whole < 4:
        codewords = [(siga_steps[:len(siga_steps) // 2], True, True)] if whole >= 2 else []
    elif cut:
        coded = data_coded(demapped_data[:whole - 4], mcs, dcm, ru106)
        codewords.append((depuncture(coded, rate34(mcs, False)), False, True))
    elif data_symbols:
        coded = data_coded(demapped_data, mcs, dcm, ru106)
        steps_sent = depuncture(coded, rate34(mcs, False))
        codewords.append((codeword_steps(steps_sent, mcs, dcm, ru106, padding), False, False))
    per_symbol = symbol_steps(mcs, dcm, ru106)
    for codeword, siga, optional in codewords:
        for t, (llr_a, llr_b) in enumerate(codeword):
            measured = first_measured and not siga and t % per_symbol == 0
            last = t == len(codeword) - 1 and not optional
            steps.append(field(llr_a, 6, 0) | field(llr_b, 6, 6) | field(t == 0, 1, 12)
                         | field(last, 1, 13) | field(siga, 1, 14) | field(measured, 1, 15) | field(optional, 1, 16))
    return words, steps


def write_hex(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write("%0*x\n" % (digits, word))


def main(directory, seed):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)

    demap_in = []
    demap_out = []
    formats = [(0, 0, 0, 1), (1, 0, 0, 1), (2, 0, 0, 1), (1, 1, 0, 2), (0, 0, 1, 1), (1, 0, 1, 1), (2, 0, 1, 1),
               (1, 1, 1, 2), (2, 1, 0, 1)]
    for mcs, dcm, ru106, count in formats:
        words, expected = demap_packet(rng, mcs, dcm, ru106, count)
        demap_in += words
        demap_out += expected
    write_hex(os.path.join(directory, "demap_in.hex"), demap_in, 27)
    write_hex(os.path.join(directory, "demap_out.hex"), demap_out, 8)

    deint_in = []
    deint_out = []
    # The SIG-A2 padding field is 0 for a = 4. Packets 11 to 18 take a = 1 to 4 on each allocation, and the
    # last ten are given up inside data symbols or HE-SIG-A, each followed by a whole packet or another given-up one
    packets = [(2, 0, 0, 6, 0, True), (1, 0, 1, 3, 0, False), (0, 0, 0, 2, 0, False), (1, 1, 0, 2, 0, False),
               (1, 1, 1, 3, 0, False), (2, 0, 1, 2, 0, False), (1, 0, 0, 2, 0, False), (0, 0, 0, 0, 0, False),
               (0, 0, 1, 1, 0, False), (2, 0, 0, 1, 0, False),
               (2, 0, 0, 2, 1, False), (0, 0, 0, 2, 2, False), (1, 1, 0, 1, 3, False), (1, 0, 0, 2, 0, False),
               (0, 0, 1, 2, 1, False), (2, 0, 1, 1, 2, False), (1, 0, 1, 2, 3, False), (1, 1, 1, 2, 0, False)]
    cuts = [None] * len(packets)
    packets += [(2, 0, 0, 3, 0, False), (1, 0, 1, 1, 0, False), (0, 0, 1, 2, 0, False), (2, 0, 1, 2, 0, False),
                (0, 0, 0, 1, 0, False), (1, 1, 0, 3, 0, False), (1, 0, 0, 2, 0, False), (2, 0, 0, 1, 0, False),
                (1, 0, 1, 3, 0, False), (2, 0, 1, 2, 0, False)]
    cuts += [(5, 100), None, (3, 10), (0, 5), None, (6, 30), (4, 200), None, (1, 52), None]
    for (mcs, dcm, ru106, count, padding, measured), cut in zip(packets, cuts):
        words, steps = deint_packet(rng, mcs, dcm, ru106, count, padding, measured, cut)
        deint_in += words
        deint_out += steps
    write_hex(os.path.join(directory, "deint_in.hex"), deint_in, 11)
    write_hex(os.path.join(directory, "deint_out.hex"), deint_out, 5)

    with open(os.path.join(directory, "counts.vh"), "w") as out:
        out.write("localparam int DEMAP_IN = %d;\n" % len(demap_in))
        out.write("localparam int DEMAP_OUT = %d;\n" % len(demap_out))
        out.write("localparam int DEINT_IN = %d;\n" % len(deint_in))
        out.write("localparam int DEINT_OUT = %d;\n" % len(deint_out))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
