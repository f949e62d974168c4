# ============================================================================
# out_stream.py
# Descrambler, byte packing and byte count
# ============================================================================

SERVICE_BITS = 16
SEED_BITS = 7


def descramble(bits):
    # bits: decoded data codeword without the tail, SERVICE first
    state = [0] * 7
    data = []
    for position, bit in enumerate(bits):
        sequence = bit if position < SEED_BITS else state[6] ^ state[3]
        data.append(bit ^ sequence)
        state = [sequence] + state[:6]
    return data


def byte_count(bit_count):
    return max(0, (bit_count - SERVICE_BITS) // 8)


def pack_bytes(bits):
    data = descramble(bits)[SERVICE_BITS:]
    return [sum(bit << n for n, bit in enumerate(data[8 * k:8 * k + 8])) for k in range(byte_count(len(bits)))]


def output_bytes(bits):
    # (byte, tlast) for each byte on the MAC stream
    payload = pack_bytes(bits)
    return [(value, n == len(payload) - 1) for n, value in enumerate(payload)]
