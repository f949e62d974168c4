# ============================================================================
# fixed.py
# Narrowing function of the fixed-point model
# ============================================================================


def round_sat(value, shift, width):
    magnitude = -value if value < 0 else value
    if shift > 0:
        rounded = (magnitude + (1 << (shift - 1))) >> shift
    else:
        rounded = magnitude
    limit = (1 << (width - 1)) - 1
    if rounded > limit:
        rounded = limit
    return -rounded if value < 0 else rounded

