# ============================================================================
# viterbi.py
# Bit-exact model of the Viterbi decoder and its bank schedule
# ============================================================================
import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
STATES = 64
METRIC_WIDTH = 10
METRIC_MASK = (1 << METRIC_WIDTH) - 1
FORCED_STEPS = 6
TAIL_BITS = 6
TB_DEPTH = 48
TB_BLOCK = 64
TB_LAG = 65
TB_READS = TB_DEPTH + TB_BLOCK
BANK_STEPS = 128
BANKS = 3
BUFFER_STEPS = BANKS * BANK_STEPS
FIRST_POINTER = TB_LAG + TB_DEPTH + TB_BLOCK - 1
CODEWORD_BASE = (-FIRST_POINTER) % TB_BLOCK
FINAL_READS = TB_BLOCK - 1 + TB_DEPTH + 1 + TB_READS
STACK_BITS = FINAL_READS - TAIL_BITS
ACS_COUNTS = (64, 32)


# ----------------------------------------------------------------------------
# Encoder, taps of 133 and 171 octal with the input bit as the first tap
# ----------------------------------------------------------------------------
def encode(bits):
    history = [0] * 6
    coded = []
    for bit in bits:
        a = bit ^ history[1] ^ history[2] ^ history[4] ^ history[5]
        b = bit ^ history[0] ^ history[1] ^ history[2] ^ history[5]
        coded.append((a, b))
        history = [bit] + history[:5]
    return coded


# ----------------------------------------------------------------------------
# Trellis, newest input bit in bit 0 of the state
# ----------------------------------------------------------------------------
def next_state(state, bit):
    return ((state << 1) | bit) & (STATES - 1)


def previous_state(state, decision):
    return (decision << 5) | (state >> 1)


def branch_bits(state, decision):
    bit = [(state >> position) & 1 for position in range(6)]
    a = bit[0] ^ bit[2] ^ bit[3] ^ bit[5] ^ decision
    b = bit[0] ^ bit[1] ^ bit[2] ^ bit[3] ^ decision
    return a, b


def bit_cost(llr, expected):
    if expected:
        return max(-llr, 0)
    return max(llr, 0)


def branch_metrics(llr_a, llr_b):
    return [[bit_cost(llr_a, a) + bit_cost(llr_b, b) for b in (0, 1)] for a in (0, 1)]


def signed_metric(value):
    value &= METRIC_MASK
    if value >= 1 << (METRIC_WIDTH - 1):
        value -= 1 << METRIC_WIDTH
    return value


# ----------------------------------------------------------------------------
# Add-compare-select over all states for one trellis step
# ----------------------------------------------------------------------------
def acs_step(metrics, llr_a, llr_b, forced):
    table = branch_metrics(llr_a, llr_b)
    updated = [0] * STATES
    word = 0
    for state in range(STATES):
        a, b = branch_bits(state, 0)
        metric_zero = metrics[previous_state(state, 0)] + table[a][b]
        metric_one = metrics[previous_state(state, 1)] + table[a ^ 1][b ^ 1]
        decision = 0
        if not forced and signed_metric(metric_zero - metric_one) > 0:
            decision = 1
        updated[state] = (metric_one if decision else metric_zero) & METRIC_MASK
        word |= decision << state
    return updated, word


def decision_words(steps, metrics=None):
    if metrics is None:
        metrics = [0] * STATES
    words = []
    for index, (llr_a, llr_b) in enumerate(steps):
        metrics, word = acs_step(metrics, llr_a, llr_b, index < FORCED_STEPS)
        words.append(word)
    return words, metrics


def metric_spread(steps):
    metrics = [0] * STATES
    widest = 0
    for index, (llr_a, llr_b) in enumerate(steps):
        metrics, _ = acs_step(metrics, llr_a, llr_b, index < FORCED_STEPS)
        if index >= FORCED_STEPS - 1:
            offsets = [signed_metric(metric - metrics[0]) for metric in metrics]
            widest = max(widest, max(offsets) - min(offsets))
    return widest


# ----------------------------------------------------------------------------
# Block traceback as scheduled in hardware
# ----------------------------------------------------------------------------
def trace(words, start, stop):
    state = 0
    bits = {}
    for step in range(start, stop - 1, -1):
        bits[step] = state & 1
        state = previous_state(state, (words[step] >> state) & 1)
    return bits


def pointer_starts(length):
    starts = []
    write_step = FIRST_POINTER
    while write_step <= length - 2:
        starts.append(write_step)
        write_step += TB_BLOCK
    return starts


def kept_pointers(length):
    return [step for step in pointer_starts(length) if length - 1 - step >= TB_DEPTH]


def final_low(length):
    kept = kept_pointers(length)
    if kept:
        return kept[-1] - TB_LAG - TB_DEPTH + 1
    return 0


def decode_words(words):
    length = len(words)
    bits = {}
    for write_step in kept_pointers(length):
        start = write_step - TB_LAG
        block = trace(words, start, start - TB_READS + 1)
        for step in range(start - TB_DEPTH, start - TB_READS, -1):
            bits[step] = block[step]
    bits.update(trace(words, length - 1, final_low(length)))
    return [bits[step] for step in range(length - TAIL_BITS)]


def decode(steps):
    words, _ = decision_words(steps)
    return decode_words(words)


# ----------------------------------------------------------------------------
# Cycle model of the traceback bank use
# ----------------------------------------------------------------------------
class Engine:
    def __init__(self):
        self.active = False
        self.final = False
        self.reads = 0
        self.position = 0
        self.pending = False
        self.pending_reads = 0
        self.stop = 0


def bank_of(position):
    return (position // BANK_STEPS) % BANKS


def remaining_banks(engine):
    banks = set()
    position = engine.position
    while True:
        banks.add(bank_of(position))
        if position == engine.stop:
            return banks
        position = (position - 1) % BUFFER_STEPS


def bank_schedule(lengths, valid_pattern=None, lag=TB_LAG, early_start=False, units=64, limit=1000000):
    queue = []
    for length in lengths:
        for index in range(length):
            queue.append((index == 0, index == length - 1))
    engines = [Engine(), Engine()]
    collisions = []
    end_waits = []
    branch_stage = None
    odd_stage = None
    write_stage = None
    end_busy = False
    end_phase = False
    wait_start = 0
    position = 0
    count = 0
    next_slot = 0
    low_position = 0
    last_position = 0
    stack_bits = 0
    cycle = 0
    while (queue or end_busy or branch_stage or odd_stage or write_stage or stack_bits
           or any(engine.active or engine.pending for engine in engines)):
        if cycle > limit:
            raise RuntimeError("schedule did not finish")
        banks = []

        # Input stage. With early_start the next codeword may start as soon as
        # the final traceback has left the bank of its first write.
        final = engines[0]
        final_busy = final.final and (final.active or final.pending)
        if (early_start and end_busy and final.final and final.active
                and bank_of(CODEWORD_BASE) not in remaining_banks(final)):
            end_busy = False
        blocked = end_busy or (queue and queue[0][1] and final_busy)

        # With 32 units a step spends a second cycle in the array, during
        # which no step is taken
        if units == 32 and branch_stage is not None:
            blocked = True
        accepted = None
        if queue and not blocked and (valid_pattern is None or valid_pattern(cycle)):
            accepted = queue.pop(0)
            if accepted[1]:
                end_busy = True
                wait_start = cycle

        # Write stage
        if write_stage is not None:
            banks.append(("write", bank_of(write_stage[0])))

        # Read data of the previous cycle
        final_busy = False
        for engine in engines:
            if engine.pending:
                engine.pending = False
                if engine.final and engine.pending_reads >= TAIL_BITS:
                    stack_bits += 1
                if engine.final and not engine.active:
                    end_busy = False
                    end_phase = False
                    end_waits.append(cycle - wait_start)
                final_busy = final_busy or engine.final
            final_busy = final_busy or (engine.final and engine.active)

        # Reads, in step with the writer inside a codeword
        stepping = write_stage is not None or end_phase
        for index, engine in enumerate(engines):
            if not (engine.active and stepping):
                continue
            banks.append(("read%d" % index, bank_of(engine.position)))
            if engine.final:
                done = engine.position == engine.stop
            else:
                done = engine.reads == TB_READS - 1
                if engine.reads == TB_DEPTH:
                    low_position = (engine.position + 1) % BUFFER_STEPS
            engine.pending = True
            engine.pending_reads = engine.reads
            engine.reads += 1
            engine.position = (engine.position - 1) % BUFFER_STEPS
            if done:
                engine.active = False

        # Codeword end: drop pointers still converging
        if write_stage is not None and write_stage[1]:
            end_phase = True
            last_position = write_stage[0]
            for engine in engines:
                if engine.active and not engine.final and engine.reads <= TB_DEPTH:
                    engine.active = False

        # Output stack
        if stack_bits and not final_busy:
            stack_bits -= 1

        # Final traceback
        if (end_phase and stack_bits == 0 and write_stage is None
                and not any(engine.active or engine.pending for engine in engines)):
            engine = engines[0]
            engine.active = True
            engine.final = True
            engine.reads = 0
            engine.position = last_position
            engine.stop = low_position

        # Add-compare-select stage, the second cycle of a step with 32 units
        completing = odd_stage if units == 32 else branch_stage
        next_write = None
        if completing is not None:
            first, last = completing
            if first:
                position = CODEWORD_BASE
                count = 0
                low_position = CODEWORD_BASE
            else:
                position = (position + 1) % BUFFER_STEPS
                count = min(count + 1, FIRST_POINTER)
            next_write = (position, last)
            if position % TB_BLOCK == 0 and count >= FIRST_POINTER and not last:
                engine = engines[next_slot]
                if engine.active:
                    collisions.append((cycle, "pointer slot busy"))
                engine.active = True
                engine.final = False
                engine.reads = 0
                engine.position = (position - lag) % BUFFER_STEPS
                next_slot ^= 1

        used = [bank for _, bank in banks]
        if any(used.count(bank) > 1 for bank in range(BANKS)):
            collisions.append((cycle, banks))
        write_stage = next_write
        odd_stage = branch_stage if units == 32 else None
        branch_stage = accepted
        cycle += 1
    return collisions, cycle, end_waits


def check_banks(lag=TB_LAG, seed=1, early_start=False, verbose=True):
    lengths = [7, 8, 30, 52] + list(range(51, 51 + 4 * TB_BLOCK))
    lengths += [FIRST_POINTER + TB_BLOCK * 6 + offset for offset in range(TB_BLOCK)]
    failures = 0
    for units in ACS_COUNTS:
        rng = random.Random(seed)
        unit_failures = 0
        runs = 0
        worst_wait = 0
        for length in lengths:
            for pattern in (None, lambda cycle: rng.random() < 0.7):
                sequence = [length, 52, length, length]
                collisions, _, waits = bank_schedule(sequence, pattern, lag, early_start, units)
                runs += 1
                worst_wait = max([worst_wait] + waits)
                if collisions:
                    unit_failures += 1
                    if verbose and unit_failures <= 5:
                        print("collision: %d units, lengths %s lag %d at %s"
                              % (units, sequence, lag, collisions[0]))
        if verbose:
            print("bank check, %d units: %d schedules, %d with a collision, longest codeword end %d cycles"
                  % (units, runs, unit_failures, worst_wait))
        failures += unit_failures
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ersu.viterbi")
    parser.add_argument("--check-banks", action="store_true")
    parser.add_argument("--lag", type=int, default=TB_LAG)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--early-start", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.check_banks:
        return 1 if check_banks(arguments.lag, arguments.seed, arguments.early_start) else 0
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
