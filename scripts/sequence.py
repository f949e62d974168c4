#!/usr/bin/env python3
# ============================================================================
# sequence.py
# Restart, drain and hold sequences on the RTL
# ============================================================================
import argparse
import dataclasses
import json
import pathlib
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = pathlib.Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
sys.path.insert(0, str(SCRIPTS))
sys.path.insert(0, str(ROOT / "model"))

from ersu import cases, channel, rx, tx  # noqa: E402
from scan_shift import GATE_MODEL, CannotRun  # noqa: E402
from stall_run import run  # noqa: E402

WORK = ROOT / "build" / "sequence"
BENCH = ROOT / "tb" / "ersu_rx_sequence_tb.sv"
TOP = "ersu_rx_sequence_tb"
JOBS = 2
BUILD_SECONDS = 600
RUN_SECONDS = 300

END_LINE = {"tones": "F" * 27, "bytes": "FFF", "partial": "FFF", "packets": "F" * 20}

# ============================================================================
# Packets
# ============================================================================
# Symbol starts of a 242-tone packet with a 2x HE-LTF, as tone counts from its
# first L-LTF tone
LSIG = 52
RLSIG = 56
SIGA = 60
HELTF = SIGA + 4 * 56
DATA = HELTF + 122
DATA_TONES = 242

CLEAN_SNR = 30.0
NOISY_SNR = 20.0
NOISY_DATA_SNR = -1.0
NOISY_RMS = 100.0


@dataclasses.dataclass
class Item:
    transfers: list
    accepted: bool = True
    cfg: rx.Config = None
    stall_length: int = 0
    stall_offset: int = 0
    last_delay: int = 0
    wait_bytes: bool = False
    write_symbol: int = 0
    write: rx.Config = None
    first: bool = True
    gap: int = 0


def packet(seed, snr=CLEAN_SNR, data_snr=None, rms=300.0, **shape):
    spec = tx.PacketSpec(seed=seed, scrambler_seed=0x11 + seed % 100, **shape)
    chan = channel.ChannelSpec(seed=seed + 1000, snr_db=snr, data_snr_db=data_snr, rms=rms)
    built, transfers = cases.packet_transfers(spec, chan)
    accepted = built.supported and spec.er_su and not spec.crc_error
    return built, transfers, accepted


# The given-up part of a packet ends a symbol, so the FFT leaves its gap after it
def given_up(transfers, sent):
    kept = list(transfers[:sent])
    kept[-1] = (kept[-1][0], True)
    return kept


def strays(transfers, count):
    tones = [(rx.Transfer(t.index, t.samples), False) for t, _ in transfers[DATA:DATA + count]]
    tones[-1] = (tones[-1][0], True)
    return tones


# ============================================================================
# Scenarios
# ============================================================================
RU242_2X = dict(mcs=2, gi_ltf=2)

# Packet 1 is given up after the listed number of tones, and packet 2 follows
# whole after the minimum gap
RESTARTS = {
    "restart_lltf": 20,
    "restart_lsig": LSIG + 2,
    "restart_rlsig": RLSIG + 3,
    "restart_siga0": SIGA + 30,
    "restart_siga1": SIGA + 56 + 20,
    "restart_heltf": HELTF + 60,
    "restart_data": DATA + 2 * DATA_TONES + 120,
}


def restart(sent):
    first, transfers, _ = packet(701, data_symbols=4, **RU242_2X)
    _, second, _ = packet(702, data_symbols=2, **RU242_2X)
    _, third, _ = packet(703, mcs=1, ru106=1, data_symbols=3)
    items = [Item(given_up(transfers, sent)), Item(second), Item(third)]
    partial = []
    if sent > DATA:
        partial = [byte for byte, _ in rx.Receiver().run([t for t, _ in transfers])]
        if bytes(partial) != first.psdu:
            raise CannotRun("the given-up packet does not decode to its PSDU on its own")
    return items, partial


# Drained packets are ended by the FFT after the listed number of tones behind
# HE-SIG-A. A 2x HE-LTF has 122 tones.
def drain(after_siga, stray_count=0):
    _, accepted, _ = packet(711, data_symbols=2, **RU242_2X)
    _, dropped, _ = packet(712, data_symbols=2, crc_error=True, end_tones=after_siga)
    _, following, _ = packet(713, data_symbols=2, **RU242_2X)
    items = [Item(accepted), Item(dropped, accepted=False)]
    if stray_count:
        items.append(Item(strays(following, stray_count), first=False))
    return items + [Item(following)], []


# LLR and GAIN_FLOOR change with every packet, written during its HE-LTF or a
# data symbol, and the MAC stalls for 600 cycles from 1 to 40 cycles after the
# transfer with fft_last
CONFIGS = (rx.Config(), rx.Config(llr_shift=5, gain_floor=640))
CONFIG_STALL = 600
CONFIG_OFFSETS = (1, 2, 4, 7, 11, 16, 25, 40)


def config_hold():
    items = []
    for n, offset in enumerate(CONFIG_OFFSETS):
        _, transfers, _ = packet(721 + n, snr=NOISY_SNR, data_snr=NOISY_DATA_SNR, rms=NOISY_RMS, mcs=2,
                                 data_symbols=6)
        items.append(Item(transfers, cfg=CONFIGS[n % 2], stall_length=CONFIG_STALL, stall_offset=offset,
                          wait_bytes=True, write_symbol=7 if n % 2 else 10, write=CONFIGS[(n + 1) % 2]))
    return items, []


# The MAC stalls from the cycle before the transfer with fft_last. The FFT
# holds back the last data symbol for a number of cycles after it has been
# admitted, which moves that transfer against the decoder's output, so that in
# some packets a byte waits and the hold starts at T + 1. The decoder stays
# busy in the meantime, because at MCS 2 it is slower than the FFT.
FLAG_PACKETS = 32
FLAG_DELAY_STEP = 5
FLAG_STALL = 40


def flags_hold():
    items = []
    for n in range(FLAG_PACKETS):
        _, transfers, _ = packet(741 + n, mcs=2, data_symbols=3)
        items.append(Item(transfers, stall_length=FLAG_STALL, stall_offset=-1, last_delay=FLAG_DELAY_STEP * n))
    return items, []


# Packets whose data bits after SERVICE, T - 22 for a codeword of T steps,
# fill their last byte exactly or not, each followed by an FFT idle gap longer
# than the testbench's bound on the last byte
LAST_BYTE_GAP = 3000
LAST_BYTE_SHAPES = (
    (True, dict(mcs=2, gi_ltf=2)),
    (False, dict(mcs=2, gi_ltf=2)),
    (True, dict(mcs=1, ru106=1)),
    (False, dict(mcs=0, ru106=1)),
)


def ending(whole, mcs, dcm=0, ru106=0, **shape):
    for symbols in range(2, 5):
        for padding in range(1, 5):
            bits = tx.codeword_bits(mcs, dcm, ru106, symbols, padding) - tx.SERVICE_BITS - tx.TAIL_BITS
            if (bits % 8 == 0) == whole:
                return dict(mcs=mcs, dcm=dcm, ru106=ru106, data_symbols=symbols, padding=padding, **shape)
    raise CannotRun(f"no packet of MCS {mcs} whose last byte is {'' if whole else 'not '}whole")


def last_byte():
    items = []
    for n, (whole, shape) in enumerate(LAST_BYTE_SHAPES):
        _, transfers, _ = packet(761 + n, **ending(whole, **shape))
        items.append(Item(transfers, gap=LAST_BYTE_GAP if n else 0))
    return items, []


SCENARIOS = {name: (lambda sent=sent: restart(sent)) for name, sent in RESTARTS.items()}
SCENARIOS.update({
    "config_hold": config_hold,
    "flags_hold": flags_hold,
    "drain_short": lambda: drain(121),
    "drain_long": lambda: drain(300),
    "drain_strays": lambda: drain(121, stray_count=40),
    "last_byte": last_byte,
})


# ============================================================================
# Case files
# ============================================================================
def plan_line(item):
    word = (item.stall_length | (item.stall_offset & 0xFF) << 16 | item.last_delay << 24 | int(item.accepted) << 32
            | int(item.wait_bytes) << 33 | item.gap << 64)
    if item.write is not None:
        word |= item.write_symbol << 36 | item.write.llr_shift << 40 | item.write.gain_floor << 44
    return f"{word:020X}"


def write_scenario(name, folder):
    items, partial = SCENARIOS[name]()
    receiver = rx.Receiver()
    for item in items:
        if item.cfg is not None:
            receiver.cfg = item.cfg
        receiver.run([t for t, _ in item.transfers])
    for item in items:
        if item.write is not None and item.write == item.cfg:
            raise CannotRun(f"{name}: a packet writes its own configuration")
    if name == "config_hold":
        for item in items:
            other = rx.Receiver(item.write).run([t for t, _ in item.transfers])
            if other == rx.Receiver(item.cfg).run([t for t, _ in item.transfers]):
                raise CannotRun(f"{name}: a packet decodes alike with both configurations")

    files = {
        "tones": [cases.tone_line(t, symbol_last) for item in items for t, symbol_last in item.transfers],
        "bytes": [f"{int(last) << 8 | byte:03X}" for byte, last in receiver.output],
        "status": [f"{value:04X}" for value in receiver.status.registers()],
        "partial": [f"{byte:03X}" for byte in partial],
        "packets": [plan_line(item) for item in items if item.first],
    }
    for kind, lines in files.items():
        if kind in END_LINE:
            lines = lines + [END_LINE[kind]]
        (folder / f"{name}.{kind}.hex").write_text(cases.HEADER.replace("model/ersu/cases.py", "scripts/sequence.py")
                                                    + "\n".join(lines) + "\n")
    return len(files["tones"]), len(receiver.output)


# ============================================================================
# Build and runs
# ============================================================================
def build(work, rtl):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [rtl / pathlib.Path(name).relative_to("rtl") for name in design["files"]]
    sources += sorted((ROOT / "rtl" / "model").glob("*.sv"))
    sources += [GATE_MODEL, BENCH]
    for source in sources:
        if not source.is_file():
            raise CannotRun(f"missing {source}")
    shutil.rmtree(work / "obj", ignore_errors=True)
    _, taken = run(["verilator", "--binary", "--timing", "-j", str(JOBS), "--timescale", "1ns/1ps",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--assert",
                    "--top-module", TOP, "-Mdir", str(work / "obj"), "-o", "bench"] + [str(s) for s in sources],
                   BUILD_SECONDS, work / "build.log")
    return work / "obj" / "bench", taken


# A run passes on its closing line alone. An assertion of the design, a
# failure line of the bench or an early end fails it, and the first such line
# is its reason.
def play(binary, name, folder, work):
    log = work / f"{name}.log"
    started = time.monotonic()
    try:
        output, _ = run([str(binary), f"+test={name}", f"+cases={folder}/"], RUN_SECONDS, log, cwd=work)
    except CannotRun as error:
        output = log.read_text() if log.is_file() else str(error)
    taken = time.monotonic() - started
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    problems = [line for line in lines if re.search(r"%Error|SEQUENCE FAIL|sequence: .*FAIL", line)]
    passed = bool(lines) and lines[-1] == f"SEQUENCE PASS {name}" and not problems
    reason = None if passed else (problems[0] if problems else (lines[-1] if lines else "no output"))
    notes = [line for line in lines if line.startswith(f"sequence: {name}: ")]
    return {"name": name, "passed": passed, "reason": reason, "seconds": taken, "notes": notes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--work", type=pathlib.Path, default=WORK)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder with the design's RTL files")
    args = parser.parse_args()

    started = time.monotonic()
    unknown = [name for name in args.tests if name not in SCENARIOS]
    try:
        if unknown:
            raise CannotRun(f"unknown scenario {unknown[0]}")
        folder = args.work / "cases"
        folder.mkdir(parents=True, exist_ok=True)
        for name in args.tests:
            tones, count = write_scenario(name, folder)
            print(f"case {name:14s} {tones:6d} tones {count:5d} bytes")
        binary, taken = build(args.work, args.rtl.resolve())
        print(f"verilator build took {taken:.0f} s")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda name: play(binary, name, folder, args.work), args.tests))
    except CannotRun as error:
        print(f"SEQUENCE FAIL {error}")
        return 2

    for result in results:
        print(f"  {result['name']:14s} {'pass' if result['passed'] else 'FAIL':4s} {result['seconds']:6.1f} s")
        for note in result["notes"]:
            print(f"      {note}")
        if result["reason"]:
            print(f"      {result['reason']}")
    failed = [result["name"] for result in results if not result["passed"]]
    print(f"SEQUENCE {'FAIL' if failed else 'PASS'}  {len(results) - len(failed)} of {len(results)} passed, "
          f"{time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
