# ============================================================================
# tx.py
# ER SU packet transmitter in the frequency domain
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Sequences and tone sets
# ----------------------------------------------------------------------------
LLTF_VALUES = [1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 0,
               1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1]
LLTF = {k: LLTF_VALUES[k + 26] for k in range(-26, 27) if k != 0}
LSIG_EXTRA = {-28: -1, -27: -1, 27: -1, 28: 1}

SIGA_TONES = [k for k in range(-28, 29) if k != 0]
SIGA_PILOTS = {-21: 1, -7: 1, 7: 1, 21: -1}

# Data pilots, lowest tone first, with the 802.11ac pilot sequences Psi that
# the HE data field shifts by one place per data symbol
RU242_TONES = [k for k in range(-122, 123) if abs(k) >= 2]
RU242_PILOTS = [-116, -90, -48, -22, 22, 48, 90, 116]
RU242_PSI = [1, 1, 1, -1, -1, 1, 1, 1]
RU106_TONES = list(range(17, 123))
RU106_PILOTS = [22, 48, 90, 116]
RU106_PSI = [1, 1, 1, -1]

# MCS: modulation bits per tone, rate numerator and denominator
MCS_TABLE = {0: (1, 1, 2), 1: (2, 1, 2), 2: (2, 3, 4)}


def scrambler_bits(state, count):
    # state is x1..x7 in bits 0..6
    x = [(state >> i) & 1 for i in range(7)]
    bits = []
    for _ in range(count):
        b = x[6] ^ x[3]
        bits.append(b)
        x = [b] + x[:6]
    return bits


PILOT_POLARITY = [1 - 2 * b for b in scrambler_bits(0x7F, 127)]
HELTF_BITS = scrambler_bits(sum(bit << i for i, bit in enumerate([1, 0, 1, 1, 1, 0, 1])), 245)
HELTF = {k: 1 - 2 * HELTF_BITS[k + 122] for k in range(-122, 123)}


def allocation(ru106):
    if ru106:
        return RU106_TONES, RU106_PILOTS
    return RU242_TONES, RU242_PILOTS


def data_pilots(ru106, sym):
    # Pilot m of data symbol sym takes Psi at (sym + m) mod the pilot count
    tones, psi = (RU106_PILOTS, RU106_PSI) if ru106 else (RU242_PILOTS, RU242_PSI)
    return {k: psi[(sym + m) % len(psi)] for m, k in enumerate(tones)}


def heltf_tones(ru106, gi_ltf):
    tones, _ = allocation(ru106)
    if gi_ltf in (1, 2):
        return [k for k in tones if k % 2 == 0]
    return list(tones)


def interleaver_shape(ru106, dcm, bpscs):
    if ru106:
        return 17, (3 if dcm else 6) * bpscs
    return (13 if dcm else 26), 9 * bpscs


def data_bits_per_symbol(mcs, dcm, ru106):
    bpscs, numerator, denominator = MCS_TABLE[mcs]
    columns, rows = interleaver_shape(ru106, dcm, bpscs)
    return columns * rows * numerator // denominator


# ----------------------------------------------------------------------------
# Padding, IEEE 802.11ax-2021 27.3.12 with BCC and one spatial stream
# ----------------------------------------------------------------------------
SERVICE_BITS = 16
TAIL_BITS = 6
SHORT_TONES = (60, 24)


def short_bits_per_symbol(mcs, dcm, ru106):
    # N_DBPS,SHORT
    bpscs, numerator, denominator = MCS_TABLE[mcs]
    tones = SHORT_TONES[ru106] // (2 if dcm else 1)
    return tones * bpscs * numerator // denominator


def codeword_bits(mcs, dcm, ru106, data_symbols, padding):
    # (N_SYM - 1) N_DBPS + N_DBPS,LAST, the tail included
    dbps = data_bits_per_symbol(mcs, dcm, ru106)
    last = dbps if padding == 4 else padding * short_bits_per_symbol(mcs, dcm, ru106)
    return (data_symbols - 1) * dbps + last


def padding_plan(apep_bytes, mcs, dcm, ru106):
    # N_SYM and the pre-FEC padding factor a for an APEP length
    dbps = data_bits_per_symbol(mcs, dcm, ru106)
    bits = 8 * apep_bytes + SERVICE_BITS + TAIL_BITS
    excess = bits % dbps
    padding = 4 if excess == 0 else min(-(-excess // short_bits_per_symbol(mcs, dcm, ru106)), 4)
    return -(-bits // dbps), padding


def psdu_length(mcs, dcm, ru106, data_symbols, padding):
    # The MAC pads the APEP to this length, and the PHY adds up to 7 bits
    return (codeword_bits(mcs, dcm, ru106, data_symbols, padding) - SERVICE_BITS - TAIL_BITS) // 8


# ----------------------------------------------------------------------------
# Coding
# ----------------------------------------------------------------------------
def bcc_encode(bits):
    register = 0
    coded = []
    for bit in bits:
        register = (register >> 1) | (bit << 6)
        coded.append(bin(register & 0o133).count("1") & 1)
        coded.append(bin(register & 0o171).count("1") & 1)
    return coded


def puncture(coded, numerator, denominator):
    if (numerator, denominator) == (1, 2):
        return list(coded)
    sent = []
    for step in range(len(coded) // 2):
        a = coded[2 * step]
        b = coded[2 * step + 1]
        phase = step % 3
        if phase == 0:
            sent += [a, b]
        elif phase == 1:
            sent.append(a)
        else:
            sent.append(b)
    return sent


def interleave_position(k, columns, rows):
    return rows * (k % columns) + k // columns


def siga_crc(bits):
    c = 0xFF
    for d in bits:
        f = d ^ ((c >> 7) & 1)
        c = (c << 1) & 0xFF
        if f:
            c ^= 0x07
    return [1 - ((c >> (7 - i)) & 1) for i in range(4)]


def bits_of(word, width):
    return [(word >> i) & 1 for i in range(width)]


def word_of(bits):
    return sum(bit << i for i, bit in enumerate(bits))


# ----------------------------------------------------------------------------
# Packet
# ----------------------------------------------------------------------------
@dataclass
class PacketSpec:
    mcs: int = 2
    dcm: int = 0
    ru106: int = 0
    gi_ltf: int = 3
    data_symbols: int = 2
    seed: int = 1
    scrambler_seed: int = 0x5D
    er_su: bool = True
    crc_error: bool = False
    nsts: int = 0
    stbc: int = 0
    coding: int = 0
    doppler: int = 0
    end_tones: int = None
    padding: int = None


@dataclass
class Symbol:
    kind: str
    tones: list
    values: np.ndarray


@dataclass
class Packet:
    spec: PacketSpec
    siga1: int
    siga2: int
    psdu: bytes
    data_symbols: int
    padding: int
    symbols: list = field(default_factory=list)
    supported: bool = True


def siga_words(spec, padding, siga1, siga2):
    siga1 &= ~((0xF << 3) | (1 << 7) | (0x3 << 19) | (0x3 << 21) | (0x7 << 23))
    siga1 |= (spec.mcs & 0xF) << 3
    siga1 |= (spec.dcm & 1) << 7
    siga1 |= (spec.ru106 & 3) << 19
    siga1 |= (spec.gi_ltf & 3) << 21
    siga1 |= (spec.nsts & 7) << 23

    siga2 &= ~((1 << 7) | (1 << 9) | (0x3 << 11) | (1 << 15))
    siga2 |= (spec.coding & 1) << 7
    siga2 |= (spec.stbc & 1) << 9
    siga2 |= (padding & 3) << 11
    siga2 |= (spec.doppler & 1) << 15

    crc = siga_crc(bits_of(siga1, 26) + bits_of(siga2, 16))
    if spec.crc_error:
        crc[0] ^= 1
    siga2 |= word_of(crc) << 16
    return siga1, siga2


def supported(spec):
    return (spec.mcs in MCS_TABLE and (spec.dcm == 0 or spec.mcs == 1) and spec.ru106 in (0, 1)
            and spec.gi_ltf in (1, 2, 3) and spec.coding == 0 and spec.stbc == 0 and spec.nsts == 0
            and spec.doppler == 0)


# A packet without a padding factor of its own takes the one that the
# standard gives for an APEP length drawn to fill data_symbols symbols
def packet_shape(spec, rng):
    if not supported(spec):
        return spec.data_symbols, spec.padding or 4
    if spec.padding is not None:
        return spec.data_symbols, spec.padding
    dbps = data_bits_per_symbol(spec.mcs, spec.dcm, spec.ru106)
    low = max(1, ((spec.data_symbols - 1) * dbps - SERVICE_BITS - TAIL_BITS) // 8 + 1)
    high = (spec.data_symbols * dbps - SERVICE_BITS - TAIL_BITS) // 8
    return padding_plan(int(rng.integers(low, high + 1)), spec.mcs, spec.dcm, spec.ru106)


def siga_symbols(siga1, siga2, er_su):
    coded = bcc_encode(bits_of(siga1, 26) + bits_of(siga2, 26))
    data_tones = [k for k in SIGA_TONES if k not in SIGA_PILOTS]
    symbols = []
    for m in range(4):
        chunk = coded[52 * (m // 2):52 * (m // 2) + 52]
        values = np.zeros(len(data_tones), dtype=complex)
        for k, bit in enumerate(chunk):
            position = interleave_position(k, 13, 4) if m % 2 == 0 else k
            values[position] = 2 * bit - 1
        if m == 1 and er_su:
            values = values * 1j
        symbols.append(place(SIGA_TONES, SIGA_PILOTS, data_tones, values, 2 + m, "siga"))
    return symbols


def place(tones, pilots, data_tones, data_values, polarity_index, kind):
    values = np.zeros(len(tones), dtype=complex)
    position = {k: n for n, k in enumerate(tones)}
    for k, pattern in pilots.items():
        values[position[k]] = pattern * PILOT_POLARITY[polarity_index]
    for k, value in zip(data_tones, data_values):
        values[position[k]] = value
    return Symbol(kind, list(tones), values)


# SERVICE, PSDU, pre-FEC padding and tail form the codeword. Random post-FEC
# padding bits fill the last symbol after it.
def data_symbols(packet, rng):
    spec = packet.spec
    bpscs, numerator, denominator = MCS_TABLE[spec.mcs]
    total = codeword_bits(spec.mcs, spec.dcm, spec.ru106, packet.data_symbols, packet.padding)

    bits = [0] * SERVICE_BITS
    for byte in packet.psdu:
        bits += bits_of(byte, 8)
    bits += [0] * (total - TAIL_BITS - len(bits))
    sequence = scrambler_bits(spec.scrambler_seed, len(bits))
    bits = [b ^ s for b, s in zip(bits, sequence)] + [0] * TAIL_BITS
    coded = puncture(bcc_encode(bits), numerator, denominator)

    tones, pilots = allocation(spec.ru106)
    data_tones = [k for k in tones if k not in pilots]
    columns, rows = interleaver_shape(spec.ru106, spec.dcm, bpscs)
    cbps = columns * rows
    coded += rng.integers(0, 2, packet.data_symbols * cbps - len(coded)).tolist()
    symbols = []
    for j in range(packet.data_symbols):
        chunk = coded[j * cbps:(j + 1) * cbps]
        axes = np.zeros((cbps // bpscs, bpscs))
        for k, bit in enumerate(chunk):
            i = interleave_position(k, columns, rows)
            axes[i // bpscs, i % bpscs] = 2 * bit - 1
        if bpscs == 1:
            values = axes[:, 0].astype(complex)
        else:
            values = (axes[:, 0] + 1j * axes[:, 1]) / np.sqrt(2)
        if spec.dcm:
            values = np.concatenate([values, np.conj(values)])
        symbols.append(place(tones, data_pilots(spec.ru106, j), data_tones, values, 6 + j, "data"))
    return symbols


def build_packet(spec):
    rng = np.random.default_rng(spec.seed)
    siga1 = int(rng.integers(0, 1 << 26))
    siga2 = int(rng.integers(0, 1 << 16))
    count, padding = packet_shape(spec, rng)
    siga1, siga2 = siga_words(spec, padding, siga1, siga2)
    packet = Packet(spec, siga1, siga2, b"", count, padding, supported=supported(spec))

    symbols = packet.symbols
    symbols.append(Symbol("lltf", list(LLTF), np.array(list(LLTF.values()), dtype=complex)))
    symbols.append(Symbol("lsig", list(LSIG_EXTRA), np.array(list(LSIG_EXTRA.values()), dtype=complex)))
    symbols.append(Symbol("rlsig", list(LSIG_EXTRA), np.array(list(LSIG_EXTRA.values()), dtype=complex)))
    symbols += siga_symbols(siga1, siga2, spec.er_su)

    ltf_tones = heltf_tones(spec.ru106 & 1, spec.gi_ltf)
    symbols.append(Symbol("heltf", ltf_tones, np.array([HELTF[k] for k in ltf_tones], dtype=complex)))

    if packet.supported:
        length = psdu_length(spec.mcs, spec.dcm, spec.ru106, count, padding)
        packet.psdu = bytes(rng.integers(0, 256, length, dtype=np.uint8).tolist())
        symbols += data_symbols(packet, rng)
    return packet
