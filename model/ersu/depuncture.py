# ============================================================================
# depuncture.py
# Puncture pattern and erasure insertion
# ============================================================================


def rate34(mcs, siga):
    return (not siga) and mcs == 2


def step_needs(step, punctured):
    phase = step % 3 if punctured else 0
    return phase != 2, phase != 1


def depuncture(coded, punctured):
    steps = []
    k = 0
    step = 0
    while k < len(coded):
        need_a, need_b = step_needs(step, punctured)
        llr_a = 0
        llr_b = 0
        if need_a:
            llr_a = coded[k]
            k += 1
        if need_b:
            llr_b = coded[k]
            k += 1
        steps.append((llr_a, llr_b))
        step += 1
    return steps
