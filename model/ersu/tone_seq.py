# ============================================================================
# tone_seq.py
# Symbol sequencing and tone descriptors of the front end
# ============================================================================
from . import tx

KINDS = ("lltf", "lsig", "rlsig", "siga", "heltf", "data")
KIND_CODE = {kind: code for code, kind in enumerate(KINDS)}

LEGACY_EXTRA_TONES = [-28, -27, 27, 28]
LLTF_TONES = [k for k in range(-26, 27) if k != 0]
LAST_PILOT_GAP = 18


def ltf_is_2x(gi_ltf):
    return gi_ltf in (1, 2)


def symbol_tones(kind, ru106=0, gi_ltf=3):
    if kind == "lltf":
        return list(LLTF_TONES)
    if kind in ("lsig", "rlsig"):
        return list(LEGACY_EXTRA_TONES)
    if kind == "siga":
        return list(tx.SIGA_TONES)
    if kind == "heltf":
        return tx.heltf_tones(ru106, gi_ltf)
    return list(tx.allocation(ru106)[0])


def symbol_pilots(kind, ru106=0, sym=0):
    if kind == "siga":
        return dict(tx.SIGA_PILOTS)
    if kind == "data":
        return tx.data_pilots(ru106, sym)
    return {}


def polarity_index(kind, siga, sym):
    if kind == "siga":
        return 2 + siga
    return (6 + sym) % 127


# ----------------------------------------------------------------------------
# Symbol plan of one packet
# ----------------------------------------------------------------------------
def packet_symbols(ru106, gi_ltf, data_symbols):
    plan = [("lltf", 0, 0), ("lsig", 0, 0), ("rlsig", 0, 0)]
    plan += [("siga", m, 0) for m in range(4)]
    plan.append(("heltf", 0, 0))
    plan += [("data", 0, j) for j in range(data_symbols)]
    return plan


def symbol_descriptors(kind, siga, sym, ru106=0, gi_ltf=3):
    tones = symbol_tones(kind, ru106, gi_ltf)
    pilots = symbol_pilots(kind, ru106, sym)
    polarity = tx.PILOT_POLARITY[polarity_index(kind, siga, sym)]
    descriptors = []
    data_tone = 0
    for n, index in enumerate(tones):
        pilot = index in pilots
        descriptors.append(dict(
            first=int(n == 0), last=int(n == len(tones) - 1), pkt_last=0, kind=KIND_CODE[kind],
            siga=siga, pilot=int(pilot), pilot_neg=int(pilot and pilots[index] * polarity < 0),
            data_tone=data_tone & 0xFF, sym=sym & 0x7F, index=index))
        if not pilot:
            data_tone += 1
    return descriptors


def packet_descriptors(ru106, gi_ltf, data_symbols):
    descriptors = []
    for kind, siga, sym in packet_symbols(ru106, gi_ltf, data_symbols):
        descriptors += symbol_descriptors(kind, siga, sym, ru106, gi_ltf)
    descriptors[-1]["pkt_last"] = 1
    return descriptors


# ----------------------------------------------------------------------------
# Packed tone_info_t, first in the most significant bit
# ----------------------------------------------------------------------------
INFO_FIELDS = (("first", 1), ("last", 1), ("pkt_last", 1), ("kind", 3), ("siga", 2), ("pilot", 1),
               ("pilot_neg", 1), ("data_tone", 8), ("sym", 7), ("index", 8))
INFO_WIDTH = sum(width for _, width in INFO_FIELDS)


def pack_info(descriptor):
    word = 0
    for name, width in INFO_FIELDS:
        word = (word << width) | (descriptor[name] & ((1 << width) - 1))
    return word


def is_last_pilot(descriptor, ru106):
    if descriptor["kind"] == KIND_CODE["siga"]:
        return descriptor["index"] == max(tx.SIGA_PILOTS)
    if descriptor["kind"] == KIND_CODE["data"]:
        return descriptor["index"] == max(tx.allocation(ru106)[1])
    return False
