# ============================================================================
# pilot_track.py
# Pilot phase error, least-squares fit and tracking loops
# ============================================================================
from .fixed import round_sat
from .rotator import ATAN, wrap

VECTOR_PAIRS = 7
GUARD = 2
XY_WIDTH = 20
ANGLE_WIDTH = 18
HALF_TURN = 1 << (ANGLE_WIDTH - 1)

# ---------------------------------------------------------------------------
# Least-squares weights per pilot: phase at tone 0 in 2^-8, slope in 2^-18
# of (k - mean) / sum((k - mean)^2)
# ---------------------------------------------------------------------------
WEIGHTS = {
    (-21, -7, 7, 21): ((64, -5617), (64, -1872), (64, 1872), (64, 5617)),
    (-116, -90, -48, -22, 22, 48, 90, 116): (
        (32, -625), (32, -485), (32, -258), (32, -118), (32, 118), (32, 258), (32, 485), (32, 625)),
    (22, 48, 90, 116): ((221, -2325), (134, -1039), (-6, 1039), (-93, 2325)),
}


def sign(flag):
    return 1 if flag else -1


# ---------------------------------------------------------------------------
# Angle of one pilot against its prediction, in 2^-18 turn
# ---------------------------------------------------------------------------
def pilot_error(z, negative, index, theta, slope):
    x = z[0] << GUARD
    y = z[1] << GUARD

    # Right half plane and the first 45 degree step in one sum
    fold = sign(x >= 0)
    first = sign(fold * y >= 0)
    x_next = wrap(fold * x + first * fold * y, XY_WIDTH)
    y_next = wrap(fold * y - first * fold * x, XY_WIDTH)
    x, y = x_next, y_next
    angle = (HALF_TURN if fold < 0 else 0) + (HALF_TURN if negative else 0) + first * ATAN[0] - 4 * theta
    ramp = round_sat(index * slope, 8, 24) & 0xFFFF

    for pair in range(1, VECTOR_PAIRS + 1):
        shift = 2 * pair - 1
        d0 = sign(y >= 0)
        d1 = sign(y - d0 * (x >> shift) >= 0)
        x_next = x + d0 * (y >> shift) + d1 * (y >> (shift + 1)) - d0 * d1 * (x >> (2 * shift + 1))
        y_next = y - d0 * (x >> shift) - d1 * (x >> (shift + 1)) - d0 * d1 * (y >> (2 * shift + 1))
        x, y = wrap(x_next, XY_WIDTH), wrap(y_next, XY_WIDTH)
        angle += d0 * ATAN[shift] + d1 * ATAN[shift + 1]
        if pair == 3:
            angle -= 4 * ramp

    return wrap(angle, ANGLE_WIDTH)


class Gains:
    theta_kp = 1
    theta_ki = 3
    slope_kp = 1
    slope_ki = 3


# ---------------------------------------------------------------------------
# Common phase and slope loops, one update per symbol
# ---------------------------------------------------------------------------
class PilotTracker:
    def __init__(self, cfg=None):
        self.cfg = cfg or Gains()
        self.reset()

    def reset(self):
        self.theta = 0
        self.slope = 0
        self.theta_rate = 0
        self.slope_rate = 0
        self.theta_step = 0
        self.slope_step = 0
        self.last_steps = (0, 0)

    def prediction(self):
        return self.theta, self.slope

    def fit(self, pilots):
        indices = tuple(index for index, _, _ in pilots)
        sum_a = 0
        sum_b = 0
        for (index, z, negative), (weight_a, weight_b) in zip(pilots, WEIGHTS[indices]):
            error = pilot_error(z, negative, index, self.theta, self.slope)
            sum_a += error * weight_a
            sum_b += error * weight_b
        return round_sat(sum_a, 2, 24), round_sat(sum_b, 6, 24)

    def update(self, pilots, rereference=False):
        cfg = self.cfg
        theta_error, slope_error = self.fit(pilots)

        theta_p = round_sat(theta_error, 8 + cfg.theta_kp, 16)
        theta_q = round_sat(theta_error, 8 + cfg.theta_ki, 16)
        theta_i = round_sat(theta_error, cfg.theta_ki, 24)
        slope_p = round_sat(slope_error, 6 + cfg.slope_kp, 24)
        slope_q = round_sat(slope_error, 6 + cfg.slope_ki, 24)
        slope_i = round_sat(slope_error, cfg.slope_ki, 24)

        # One step of the new rate, kept for a re-reference at the HE-LTF
        theta_advance = self.theta_step + theta_q
        slope_advance = self.slope_step + slope_q
        self.last_steps = (theta_advance & 0xFFFF, wrap(slope_advance, 24))

        if rereference:
            self.theta = theta_advance & 0xFFFF
            self.slope = wrap(slope_advance, 24)
        else:
            self.theta = (self.theta + theta_p + theta_advance) & 0xFFFF
            self.slope = wrap(self.slope + slope_p + slope_advance, 24)

        self.theta_rate = wrap(self.theta_rate + theta_i, 24)
        self.slope_rate = round_sat(self.slope_rate + slope_i, 0, 24)
        self.theta_step = round_sat(self.theta_rate, 8, 16)
        self.slope_step = round_sat(self.slope_rate, 6, 24)
        return self.prediction()

    def reference(self):
        self.theta, self.slope = self.last_steps
