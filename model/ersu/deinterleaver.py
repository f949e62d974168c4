# ============================================================================
# deinterleaver.py
# Soft-bit memory layout, code-order reads and bank check
# ============================================================================
import sys

from .depuncture import rate34, step_needs
from .fixed import round_sat

SIGA_TONES = 52
SRAM_NAMES = ("soft_ram_e0", "soft_ram_o0", "soft_ram_e1", "soft_ram_o1")


# ----------------------------------------------------------------------------
# Interleaver shape and positions
# ----------------------------------------------------------------------------
def interleaver_shape(siga, mcs, dcm, ru106):
    if siga:
        return 13, 4, 1
    bits = 1 if mcs == 0 else 2
    if ru106:
        return 17, (3 if dcm else 6) * bits, bits
    return (13 if dcm else 26), 9 * bits, bits


def interleaved_position(k, columns, rows):
    return rows * (k % columns) + k // columns


def coded_position(k, columns, rows, bits):
    i = interleaved_position(k, columns, rows)
    return i // bits, i % bits


# ----------------------------------------------------------------------------
# Memory layout
# ----------------------------------------------------------------------------
def sram_of(tone, half):
    return 2 * half + (tone & 1)


def word_address(tone):
    return tone >> 2


def word_slot(tone):
    return (tone >> 1) & 1


# ----------------------------------------------------------------------------
# Code-order LLRs
# ----------------------------------------------------------------------------
def deinterleave_symbol(demapped, siga, mcs, dcm, ru106):
    # demapped: (data_tone, llr0, llr1) of one symbol, as dcm_demap gives them
    tone_llrs = {d: (llr0, llr1) for d, llr0, llr1 in demapped}
    if siga is not None and siga % 2 == 1:
        return [tone_llrs[k][0] for k in range(SIGA_TONES)]
    columns, rows, bits = interleaver_shape(siga is not None, mcs, dcm, ru106)
    coded = []
    for k in range(columns * rows):
        tone, axis = coded_position(k, columns, rows, bits)
        coded.append(tone_llrs[tone][axis])
    return coded


def siga_coded(demapped_symbols):
    # The four HE-SIG-A symbols; each pair adds its interleaved and code-order copies
    coded = []
    for pair in range(2):
        first = deinterleave_symbol(demapped_symbols[2 * pair], 2 * pair, 0, 0, 0)
        second = deinterleave_symbol(demapped_symbols[2 * pair + 1], 2 * pair + 1, 0, 0, 0)
        coded += [round_sat(a + b, 0, 6) for a, b in zip(first, second)]
    return coded


def data_coded(demapped_symbols, mcs, dcm, ru106):
    coded = []
    for demapped in demapped_symbols:
        coded += deinterleave_symbol(demapped, None, mcs, dcm, ru106)
    return coded


# ----------------------------------------------------------------------------
# Steps read from the last data symbol
# ----------------------------------------------------------------------------
# N_DBPS,SHORT per allocation (242, 106) and per MCS, DCM in the last column
SHORT_STEPS = ((30, 60, 90, 30), (12, 24, 36, 12))


def symbol_steps(mcs, dcm, ru106):
    columns, rows, bits = interleaver_shape(False, mcs, dcm, ru106)
    return columns * rows * (3 if rate34(mcs, False) else 2) // 4


def last_steps(mcs, dcm, ru106, padding):
    # padding is the SIG-A2 field, in which 0 stands for a factor of 4
    if padding == 0:
        return symbol_steps(mcs, dcm, ru106)
    return padding * SHORT_STEPS[ru106][3 if dcm else mcs]


def codeword_steps(steps, mcs, dcm, ru106, padding):
    # The read of the last symbol ends with the codeword, ahead of the post-FEC padding
    return steps[:len(steps) - symbol_steps(mcs, dcm, ru106) + last_steps(mcs, dcm, ru106, padding)]


# ----------------------------------------------------------------------------
# Cycle-by-cycle memory use of the write and read sides
# ----------------------------------------------------------------------------
def write_cycles(tone_count, half):
    # One LLR tone arrives per cycle; the word write follows one cycle later
    cycles = []
    pending = [None, None]
    for tone in range(tone_count):
        accesses = []
        bank = tone & 1
        last = tone == tone_count - 1
        if word_slot(tone) == 1:
            accesses.append((sram_of(tone, half), word_address(tone), (pending[bank], tone)))
            pending[bank] = None
        elif last:
            accesses.append((sram_of(tone, half), word_address(tone), (tone,)))
        else:
            pending[bank] = tone
        other = 1 - bank
        if last and pending[other] is not None:
            held = pending[other]
            accesses.append((sram_of(held, half), word_address(held), (held,)))
            pending[other] = None
        cycles.append(accesses)
    return cycles


def read_cycles(siga, mcs, dcm, ru106, half=0):
    # Mirrors the read sequencer: one start cycle, then one or two cycles per
    # trellis step. An access is (sram, address, tone, axis, lane).
    columns, rows, bits = interleaver_shape(siga, mcs, dcm, ru106)
    punctured = rate34(mcs, siga)
    total = columns * rows
    data_half = 0 if siga else half
    cycles = [[]]
    k = 0
    step = 0
    while k < total:
        need_a, need_b = step_needs(step, punctured)
        lanes = []
        if need_a:
            lanes.append(("a", k))
        if need_b:
            lanes.append(("b", k + 1 if need_a else k))
        side = {"a": [], "b": []}
        banks = []
        for lane, bit in lanes:
            tone, axis = coded_position(bit, columns, rows, bits)
            side[lane].append((sram_of(tone, data_half), word_address(tone), tone, axis, lane))
            banks.append(tone & 1)
        if siga:
            side["a"].append((sram_of(k, 1), word_address(k), k, 0, "a1"))
            side["b"].append((sram_of(k + 1, 1), word_address(k + 1), k + 1, 0, "b1"))
        if len(banks) == 2 and banks[0] == banks[1]:
            cycles.append(side["a"])
            cycles.append(side["b"])
        else:
            cycles.append(side["a"] + side["b"])
        k += len(lanes)
        step += 1
    return cycles, step


def bank_conflicts(cycles):
    found = []
    for number, accesses in enumerate(cycles):
        srams = [access[0] for access in accesses]
        for sram in set(srams):
            if srams.count(sram) > 1:
                found.append((number, SRAM_NAMES[sram], srams.count(sram)))
    return found


# ----------------------------------------------------------------------------
# Bank check over every format
# ----------------------------------------------------------------------------
FORMATS = [
    ("HE-SIG-A pair", True, 0, 0, 0),
    ("242 MCS 0", False, 0, 0, 0),
    ("242 MCS 1", False, 1, 0, 0),
    ("242 MCS 2", False, 2, 0, 0),
    ("242 MCS 1 DCM", False, 1, 1, 0),
    ("106 MCS 0", False, 0, 0, 1),
    ("106 MCS 1", False, 1, 0, 1),
    ("106 MCS 2", False, 2, 0, 1),
    ("106 MCS 1 DCM", False, 1, 1, 1),
]


def check_format(siga, mcs, dcm, ru106):
    errors = []
    columns, rows, bits = interleaver_shape(siga, mcs, dcm, ru106)
    tone_count = columns * rows // bits
    reads = {}
    for half in (0, 1):
        cycles, steps = read_cycles(siga, mcs, dcm, ru106, half)
        reads[half] = (cycles, steps)
        errors += ["read half %d cycle %d: %s accessed %d times" % ((half,) + c) for c in bank_conflicts(cycles)]

        seen = {}
        for accesses in cycles:
            for sram, address, tone, axis, lane in accesses:
                if address != word_address(tone):
                    errors.append("read of tone %d at address %d" % (tone, address))
                key = (lane in ("a1", "b1"), tone, axis)
                seen[key] = seen.get(key, 0) + 1
        expected = {(False, tone, axis) for tone in range(tone_count) for axis in range(bits)}
        if siga:
            expected |= {(True, tone, 0) for tone in range(SIGA_TONES)}
        if set(seen) != expected or any(count != 1 for count in seen.values()):
            errors.append("half %d: coded bits not read exactly once" % half)

        writes = write_cycles(tone_count, half)
        errors += ["write half %d cycle %d: %s accessed %d times" % ((half,) + c) for c in bank_conflicts(writes)]
        written = sorted(tone for accesses in writes for _, _, tones in accesses for tone in tones)
        if written != list(range(tone_count)):
            errors.append("half %d: tones not written exactly once" % half)

    cycles, steps = reads[0]
    second = len(cycles) - 1 - steps
    return errors, steps, len(cycles), second


def check_banks():
    failed = False
    print("%-16s %6s %8s %8s %8s" % ("Format", "Steps", "Second", "Cycles", "Result"))
    for name, siga, mcs, dcm, ru106 in FORMATS:
        errors, steps, cycles, second = check_format(siga, mcs, dcm, ru106)
        print("%-16s %6d %8d %8d %8s" % (name, steps, second, cycles, "FAIL" if errors else "pass"))
        for error in errors[:10]:
            print("    " + error)
        failed |= bool(errors)
    worst = max(check_format(*f[1:])[2] for f in FORMATS)
    print("Cycles include the start cycle of each symbol. Worst symbol: %d cycles" % worst)
    print("BANKS FAIL" if failed else "BANKS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--check-banks"]:
        sys.exit(check_banks())
    print("usage: python3 -m ersu.deinterleaver --check-banks")
    sys.exit(2)
