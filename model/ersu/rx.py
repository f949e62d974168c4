# ============================================================================
# rx.py
# Fixed-point receiver chain of ersu_rx
# ============================================================================
from dataclasses import dataclass

from . import (chan_est, combiner, dcm_demap, deinterleaver, depuncture, format_ctrl, out_stream, pilot_track, rotator,
               tone_seq, viterbi)


@dataclass
class Transfer:
    index: int
    samples: list
    first: bool = False
    last: bool = False


@dataclass
class Config:
    llr_shift: int = 8
    gain_floor: int = 0
    theta_kp: int = 1
    theta_ki: int = 3
    slope_kp: int = 1
    slope_ki: int = 3


class FormatError(Exception):
    pass


# ============================================================================
# Receiver
# ============================================================================
class Receiver:
    def __init__(self, cfg=None, tracking=True):
        self.cfg = cfg or Config()
        self.tracking = tracking
        self.channel = chan_est.new_channel()
        self.status = format_ctrl.PacketStatus()
        self.output = []
        self.tracker = pilot_track.PilotTracker(self.cfg)

    def run(self, transfers):
        packet = []
        for transfer in transfers:
            if transfer.first:
                packet = []
            packet.append(transfer)
            if transfer.last:
                self.packet(packet)
                packet = []
        return self.output

    # ------------------------------------------------------------------------
    # One symbol through combiner, tracking, rotator and demapper
    # ------------------------------------------------------------------------
    def symbol(self, transfers, descriptors, rereference=False):
        theta, slope = self.tracker.prediction() if self.tracking else (0, 0)

        pilots = []
        tones = []
        for transfer, descriptor in zip(transfers, descriptors):
            estimates = self.channel[chan_est.chan_address(transfer.index)]
            z, gain = combiner.combine(estimates, transfer.samples)
            if descriptor["pilot"]:
                pilots.append((transfer.index, z, descriptor["pilot_neg"]))
            else:
                tones.append((rotator.rotate(z, transfer.index, theta, slope), gain))
        self.tracker.update(pilots, rereference)
        return tones

    def demap(self, tones, siga, fmt):
        values = [(z[0], z[1], gain) for z, gain in tones]
        return dcm_demap.demap_symbol(values, siga, fmt["mcs"], fmt["dcm"], fmt["ru106"], self.cfg.llr_shift,
                                      self.cfg.gain_floor)

    # ------------------------------------------------------------------------
    # One packet, from L-LTF to fft_last
    # ------------------------------------------------------------------------
    def packet(self, transfers):
        stream = iter(transfers)

        def take(descriptors):
            taken = [next(stream) for _ in descriptors]
            for transfer, descriptor in zip(taken, descriptors):
                if transfer.index != descriptor["index"]:
                    raise FormatError(f"tone {transfer.index} where {descriptor['index']} was expected")
            return taken

        self.tracker.reset()
        siga_fmt = dict(mcs=0, dcm=0, ru106=0, gi_ltf=3)
        try:
            # Legacy training
            for kind in ("lltf", "lsig", "rlsig"):
                descriptors = tone_seq.symbol_descriptors(kind, 0, 0)
                for transfer in take(descriptors):
                    chan_est.estimate_tone(self.channel, kind, transfer.index, transfer.samples, None)

            # HE-SIG-A
            siga_llrs = []
            for m in range(4):
                descriptors = tone_seq.symbol_descriptors("siga", m, 0)
                tones = self.symbol(take(descriptors), descriptors, rereference=m == 3)
                if m == 1:
                    metric = format_ctrl.qbpsk_metric([z for z, _ in tones])
                siga_llrs.append(self.demap(tones, m, siga_fmt))
        except StopIteration:
            return

        coded = deinterleaver.siga_coded(siga_llrs)
        siga_bits = viterbi.decode(depuncture.depuncture(coded, depuncture.rate34(0, True)))
        outcome, fmt = format_ctrl.decide(siga_bits, metric)
        if outcome != format_ctrl.OK:
            self.status.dropped(outcome)
            return

        # HE-LTF
        descriptors = tone_seq.symbol_descriptors("heltf", 0, 0, fmt["ru106"], fmt["gi_ltf"])
        for transfer in take(descriptors):
            chan_est.estimate_tone(self.channel, "heltf", transfer.index, transfer.samples, fmt)

        # Data symbols up to fft_last
        demapped = []
        last = False
        while not last:
            descriptors = tone_seq.symbol_descriptors("data", 0, len(demapped), fmt["ru106"], fmt["gi_ltf"])
            symbol = take(descriptors)
            last = symbol[-1].last
            if any(t.last for t in symbol[:-1]):
                raise FormatError("fft_last inside a data symbol")
            demapped.append(self.demap(self.symbol(symbol, descriptors), None, fmt))

        coded = deinterleaver.data_coded(demapped, fmt["mcs"], fmt["dcm"], fmt["ru106"])
        steps = depuncture.depuncture(coded, depuncture.rate34(fmt["mcs"], False))
        steps = deinterleaver.codeword_steps(steps, fmt["mcs"], fmt["dcm"], fmt["ru106"], fmt["padding"])
        bits = viterbi.decode(steps)
        self.output += out_stream.output_bytes(bits)
        self.status.decoded(siga_bits, len(demapped))
