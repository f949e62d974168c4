# ============================================================================
# rotator.py
# Phase ramp and CORDIC rotation of every tone
# ============================================================================
from .fixed import round_sat

# atan(2^-i) in 2^-18 turn, i = 0..14
ATAN = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3)

ROTATE_PAIRS = 7
GUARD = 2
XY_WIDTH = 19
GAIN_COMP = 14070
GAIN_SHIFT = 14


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def phase_ramp(index, theta, slope):
    ramp = round_sat(index * slope, 8, 24)
    return (theta + ramp) & 0xFFFF


# ---------------------------------------------------------------------------
# Two micro-rotations with known directions, in one sum per axis
# ---------------------------------------------------------------------------
def rotate_pair(x, y, first, second, shift):
    d0 = 1 if first else -1
    d1 = 1 if second else -1
    x_next = x - d0 * (y >> shift) - d1 * (y >> (shift + 1)) - d0 * d1 * (x >> (2 * shift + 1))
    y_next = y + d0 * (x >> shift) + d1 * (x >> (shift + 1)) - d0 * d1 * (y >> (2 * shift + 1))
    return wrap(x_next, XY_WIDTH), wrap(y_next, XY_WIDTH)


def angle_pair(residual, shift):
    first = residual >= 0
    residual -= ATAN[shift] if first else -ATAN[shift]
    second = residual >= 0
    residual -= ATAN[shift + 1] if second else -ATAN[shift + 1]
    return first, second, residual


def rotate_phase(z_i, z_q, phase):
    # Nearest quarter turn first, then +/-45 degrees by CORDIC
    psi = (-phase + 0x2000) & 0xFFFF
    quarter = psi >> 14
    residual = ((psi & 0x3FFF) - 0x2000) * 4

    if quarter == 0:
        x, y = z_i, z_q
    elif quarter == 1:
        x, y = -z_q, z_i
    elif quarter == 2:
        x, y = -z_i, -z_q
    else:
        x, y = z_q, -z_i
    x <<= GUARD
    y <<= GUARD

    for pair in range(ROTATE_PAIRS):
        shift = 2 * pair + 1
        first, second, residual = angle_pair(residual, shift)
        x, y = rotate_pair(x, y, first, second, shift)

    x_comp = x * GAIN_COMP
    y_comp = y * GAIN_COMP
    return round_sat(x_comp, GAIN_SHIFT + GUARD, 16), round_sat(y_comp, GAIN_SHIFT + GUARD, 16)


def rotate(z, index, theta, slope):
    return rotate_phase(z[0], z[1], phase_ramp(index, theta, slope))


# ---------------------------------------------------------------------------
# Tone stream: a prediction is taken at the first tone of each symbol
# ---------------------------------------------------------------------------
class Rotator:
    def __init__(self):
        self.pending = (0, 0)
        self.active = (0, 0)

    def update(self, theta, slope):
        self.pending = (theta, slope)

    def tone(self, z, index, first, packet_start):
        if first:
            self.active = (0, 0) if packet_start else self.pending
        return rotate(z, index, *self.active)
