# ============================================================================
# format_ctrl.py
# QBPSK test, HE-SIG-A check and packet status
# ============================================================================
import sys

SIGA_BITS = 46
CRC_BITS = 42
COUNT_FULL = 0xFFFF
BLOCK_ID = 0xE502

OK = "ok"
NOT_ERSU = "not_ersu"
CRC_FAIL = "crc_fail"
UNSUPPORTED = "unsupported"


def qbpsk_metric(tones):
    # tones: (i, q) of the rotated data tones of HE-SIG-A symbol 1
    return sum(abs(q) - abs(i) for i, q in tones)


def crc_register(bits):
    crc = 0xFF
    for bit in bits[:CRC_BITS]:
        feedback = bit ^ (crc >> 7)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc_field(bits):
    crc = crc_register(bits)
    return [1 - ((crc >> (7 - n)) & 1) for n in range(4)]


def word(bits):
    return sum(bit << n for n, bit in enumerate(bits))


def siga_words(bits):
    # SIG-A2 bits 20..25 are the tail, which the decoder does not deliver
    return word(bits[:26]), word(bits[26:SIGA_BITS])


def siga_fields(bits):
    siga1, siga2 = siga_words(bits)
    return dict(mcs=(siga1 >> 3) & 0xF, dcm=(siga1 >> 7) & 1, bandwidth=(siga1 >> 19) & 3,
                gi_ltf=(siga1 >> 21) & 3, nsts=(siga1 >> 23) & 7, coding=(siga2 >> 7) & 1,
                stbc=(siga2 >> 9) & 1, padding=(siga2 >> 11) & 3, doppler=(siga2 >> 15) & 1)


def siga_supported(fields):
    return (fields["mcs"] <= 2 and (fields["dcm"] == 0 or fields["mcs"] == 1) and fields["bandwidth"] <= 1
            and fields["gi_ltf"] != 0 and fields["nsts"] == 0 and fields["coding"] == 0
            and fields["stbc"] == 0 and fields["doppler"] == 0)


def decide(bits, metric):
    # Returns the outcome and, for an accepted packet, the format (fmt_t)
    if metric <= 0:
        return NOT_ERSU, None
    if crc_field(bits) != list(bits[CRC_BITS:SIGA_BITS]):
        return CRC_FAIL, None
    fields = siga_fields(bits)
    if not siga_supported(fields):
        return UNSUPPORTED, None
    fmt = dict(ru106=fields["bandwidth"] & 1, dcm=fields["dcm"], mcs=fields["mcs"] & 3, gi_ltf=fields["gi_ltf"],
               padding=fields["padding"])
    return OK, fmt


# Packet counters stop at 0xFFFF until the core reset clears them
def count_up(count):
    return min(count + 1, COUNT_FULL)


class PacketStatus:
    def __init__(self):
        self.pkt_ok = 0
        self.pkt_not_ersu = 0
        self.pkt_crc_fail = 0
        self.pkt_unsupported = 0
        self.siga1 = 0
        self.siga2 = 0
        self.data_symbols = 0

    def dropped(self, outcome):
        if outcome == NOT_ERSU:
            self.pkt_not_ersu = count_up(self.pkt_not_ersu)
        elif outcome == CRC_FAIL:
            self.pkt_crc_fail = count_up(self.pkt_crc_fail)
        elif outcome == UNSUPPORTED:
            self.pkt_unsupported = count_up(self.pkt_unsupported)

    def decoded(self, bits, data_symbols):
        self.pkt_ok = count_up(self.pkt_ok)
        self.siga1, self.siga2 = siga_words(bits)
        self.data_symbols = data_symbols & 0xFF

    def registers(self):
        # Registers 0x10..0x18
        return [self.pkt_ok, self.pkt_not_ersu, self.pkt_crc_fail, self.pkt_unsupported,
                self.siga1 & 0xFFFF, self.siga1 >> 16, self.siga2 & 0xFFFF, self.siga2 >> 16, self.data_symbols]

    def ctrl(self, enable):
        # Register 0x01: bit 15 while any packet counter is at 0xFFFF, bit 0 the enable
        saturated = COUNT_FULL in self.registers()[:4]
        return int(saturated) << 15 | int(enable)


def check_saturation():
    status = PacketStatus()
    names = ("pkt_ok", "pkt_not_ersu", "pkt_crc_fail", "pkt_unsupported")
    events = (lambda: status.decoded([0] * SIGA_BITS, 1), lambda: status.dropped(NOT_ERSU),
              lambda: status.dropped(CRC_FAIL), lambda: status.dropped(UNSUPPORTED))
    failed = False
    print("ID reads %04X" % BLOCK_ID)
    print("%-16s %-20s %s" % ("Counter", "Values from 0xFFFD", "CTRL with enable 1, then 0"))
    for name, event in zip(names, events):
        for other in names:
            setattr(status, other, 0)
        setattr(status, name, COUNT_FULL - 2)
        values = []
        ctrl = [status.ctrl(1)]
        for _ in range(4):
            event()
            values.append(getattr(status, name))
            ctrl.append(status.ctrl(1))
        ctrl.append(status.ctrl(0))
        moved = [other for other in names if other != name and getattr(status, other) != 0]
        wrong = (values != [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF] or moved
                 or ctrl != [0x0001, 0x0001, 0x8001, 0x8001, 0x8001, 0x8000])
        print("%-16s %-20s %s  %s" % (name, " ".join("%04X" % value for value in values),
                                      " ".join("%04X" % value for value in ctrl), "FAIL" if wrong else "pass"))
        failed |= bool(wrong)

    # A core reset clears the counters and with them bit 15
    status = PacketStatus()
    if status.ctrl(1) != 0x0001:
        print("CTRL reads %04X after a reset" % status.ctrl(1))
        failed = True
    print("SATURATION FAIL" if failed else "SATURATION PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--check-saturation"]:
        sys.exit(check_saturation())
    print("usage: python3 -m ersu.format_ctrl --check-saturation")
    sys.exit(2)
