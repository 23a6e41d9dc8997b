import numpy as np

SIGN = 0x80000000
EXPONENT = 0x7F800000
NAN = 0x7FC00000
ONE = 0x3F800000

SMALLEST_NORMAL = 2.0 ** -126


def _bits(value):
    return np.asarray(value, dtype=np.uint64).astype(np.uint32)


def _result(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    if bits.ndim == 0:
        return int(bits)
    return bits


def _flag(flags):
    flags = np.asarray(flags, dtype=bool)
    if flags.ndim == 0:
        return bool(flags)
    return flags


def _flush(bits):
    return np.where((bits & EXPONENT) == 0, bits & SIGN, bits).astype(np.uint32)


def _float(bits):
    return _flush(bits).view(np.float32)


def _canonical(bits):
    nan = ((bits & EXPONENT) == EXPONENT) & ((bits & 0x007FFFFF) != 0)
    return np.where(nan, np.uint32(NAN), bits).astype(np.uint32)


def add(a, b):
    a, b = np.broadcast_arrays(_bits(a), _bits(b))
    with np.errstate(all="ignore"):
        total = (_float(a) + _float(b)).view(np.uint32)

    # a sum below 2^-126 is exact, so flushing the rounded sum gives the same zero
    return _result(_canonical(_flush(total)))


def sub(a, b):
    return add(a, _bits(b) ^ np.uint32(SIGN))


def mul(a, b):
    a, b = np.broadcast_arrays(_bits(a), _bits(b))
    with np.errstate(all="ignore"):
        exact = _float(a).astype(np.float64) * _float(b).astype(np.float64)
        exact = np.where(np.abs(exact) < SMALLEST_NORMAL, np.copysign(0.0, exact), exact)
        product = exact.astype(np.float32).view(np.uint32)
    return _result(_canonical(product))


def sqrt(a):
    a = _bits(a)
    with np.errstate(all="ignore"):
        root = np.sqrt(_float(a)).view(np.uint32)
    return _result(_canonical(root))


def trunc(v):
    v = _bits(v)
    return _result(np.where((v & SIGN) != 0, np.uint32(0), v))


def ge(a, b):
    a, b = np.broadcast_arrays(_bits(a), _bits(b))
    return _flag(_float(a) >= _float(b))


def le(a, b):
    a, b = np.broadcast_arrays(_bits(a), _bits(b))
    return _flag(_float(a) <= _float(b))


def from_float(value):
    return _result(np.asarray(value, dtype=np.float32).view(np.uint32))


def to_float(bits):
    values = _bits(bits).view(np.float32)
    if values.ndim == 0:
        return float(values)
    return values
