import math

import numpy as np

BETA = 0.5826
PARAM_WORDS = 19
TILE_PARAM_WORDS = 17

NAMES = (
    "x0",
    "v0",
    "sqrt_h",
    "corr_z1",
    "corr_z2",
    "fine_ax",
    "fine_bx",
    "fine_av",
    "fine_bv",
    "coarse_ax",
    "coarse_bx",
    "coarse_av",
    "coarse_bv",
    "fine_beta",
    "coarse_beta",
    "ln_barrier_up",
    "ln_barrier_down",
    "strike",
    "option",
)
INDEX = {name: word for word, name in enumerate(NAMES)}


def fp32_bits(value):
    bits = int(np.array(np.float32(value)).view(np.uint32))

    # the datapath flushes subnormal inputs, so store the zero it would see
    if (bits >> 23) & 0xFF == 0:
        bits &= 0x80000000
    return bits


def param_words(s0, v0, r, kappa, theta, eta, rho, maturity, strike, fine_steps,
                put=False, barrier_up=None, barrier_down=None, dividend=0.0):
    if fine_steps < 1:
        raise ValueError("fine_steps must be at least 1")
    if s0 <= 0 or strike < 0 or maturity <= 0 or v0 < 0:
        raise ValueError("s0, maturity must be positive and strike, v0 not negative")
    if not -1.0 <= rho <= 1.0:
        raise ValueError("rho must lie in [-1, 1]")

    h = maturity / fine_steps
    coarse_h = 4.0 * h

    if barrier_up is None:
        ln_up = math.inf
    elif barrier_up > 0:
        ln_up = math.log(barrier_up)
    else:
        raise ValueError("barrier_up must be positive")
    if barrier_down is None or barrier_down == 0:
        ln_down = -math.inf
    elif barrier_down > 0:
        ln_down = math.log(barrier_down)
    else:
        raise ValueError("barrier_down must not be negative")

    values = (
        math.log(s0),
        v0,
        math.sqrt(h),
        eta * math.sqrt(h) * rho,
        eta * math.sqrt(h) * math.sqrt(1.0 - rho * rho),
        (r - dividend) * h,
        h / 2.0,
        kappa * theta * h,
        kappa * h,
        (r - dividend) * coarse_h,
        coarse_h / 2.0,
        kappa * theta * coarse_h,
        kappa * coarse_h,
        BETA * math.sqrt(h),
        BETA * math.sqrt(coarse_h),
        ln_up,
        ln_down,
        strike,
    )
    words = [fp32_bits(value) for value in values]
    words.append(1 if put else 0)
    return words

