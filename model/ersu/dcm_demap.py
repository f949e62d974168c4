# ============================================================================
# dcm_demap.py
# DCM pairing and BPSK/QPSK soft-bit demapper
# ============================================================================
from .fixed import round_sat

LLR_WIDTH = 6


def pair_offset(ru106):
    return 51 if ru106 else 117


def uses_dcm(siga, mcs, dcm):
    return siga is None and dcm and mcs == 1


def llr(soft, gain, llr_shift, gain_floor):
    if gain < gain_floor:
        return 0
    return round_sat(soft, llr_shift, LLR_WIDTH)


def demap_symbol(tones, siga, mcs, dcm, ru106, llr_shift, gain_floor):
    # tones: (i, q, gain) of every data tone of one symbol in ascending order.
    # siga: HE-SIG-A symbol number 0..3, or None for a data symbol.
    # Returns (data_tone, llr0, llr1) in output order.
    out = []
    if uses_dcm(siga, mcs, dcm):
        offset = pair_offset(ru106)
        for d in range(offset, len(tones)):
            lower_i, lower_q, lower_gain = tones[d - offset]
            upper_i, upper_q, upper_gain = tones[d]
            gain = round_sat(lower_gain + upper_gain, 0, 17)
            soft0 = lower_i + upper_i
            soft1 = lower_q - upper_q
            out.append((d - offset, llr(soft0, gain, llr_shift, gain_floor), llr(soft1, gain, llr_shift, gain_floor)))
        return out

    qpsk = siga is None and mcs != 0
    for d, (z_i, z_q, gain) in enumerate(tones):
        soft0 = z_q if siga == 1 else z_i
        soft1 = z_q if qpsk else 0
        out.append((d, llr(soft0, gain, llr_shift, gain_floor), llr(soft1, gain, llr_shift, gain_floor)))
    return out
