BITS = 10
SIZE = 1 << BITS
ORDER = SIZE - 1
POLYNOMIAL = 0x409


def _tables():
    exp = [0] * (2 * ORDER)
    log = [0] * SIZE
    value = 1
    for i in range(ORDER):
        exp[i] = value
        log[value] = i
        value <<= 1
        if value & SIZE:
            value ^= POLYNOMIAL
    for i in range(ORDER, 2 * ORDER):
        exp[i] = exp[i - ORDER]
    return exp, log


EXP, LOG = _tables()


def alpha(power):
    return EXP[power % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def log(a):
    if a == 0:
        raise ValueError("logarithm of zero in GF(2^10)")
    return LOG[a]
