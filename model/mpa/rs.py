from . import gf

SYMBOLS = 198
PARITY = 4
MESSAGE = SYMBOLS - PARITY

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def _generator():
    poly = [1]
    for j in range(PARITY):
        root = gf.alpha(j)
        product = poly + [0]
        for i, coefficient in enumerate(poly):
            product[i + 1] ^= gf.mul(coefficient, root)
        poly = product
    return poly


# highest degree first, leading one
GENERATOR = _generator()


def encode(message):
    if len(message) != MESSAGE:
        raise ValueError("RS(198,194) message must have 194 symbols")
    remainder = list(message) + [0] * PARITY
    for i in range(MESSAGE):
        factor = remainder[i]
        if factor:
            for j in range(1, PARITY + 1):
                remainder[i + j] ^= gf.mul(GENERATOR[j], factor)
    return list(message) + remainder[MESSAGE:]


def syndromes(word):
    result = []
    for j in range(PARITY):
        root = gf.alpha(j)
        value = 0
        for symbol in word:
            value = gf.mul(value, root) ^ symbol
        result.append(value)
    return tuple(result)


def location_to_position(location):
    distance = gf.log(location)
    if distance >= SYMBOLS:
        return None
    return SYMBOLS - 1 - distance


def position_to_location(position):
    return gf.alpha(SYMBOLS - 1 - position)


def _reproduces(syndrome, errors):
    for j in range(PARITY):
        value = 0
        for location, magnitude in errors:
            value ^= gf.mul(magnitude, gf.power(location, j))
        if value != syndrome[j]:
            return False
    return True


def _quadratic_roots(l1, l2):
    roots = []
    for candidate in range(1, gf.SIZE):
        if gf.mul(candidate, candidate) ^ gf.mul(l1, candidate) ^ l2 == 0:
            roots.append(candidate)
    return roots


def propose(syndrome):
    s0, s1, s2, s3 = syndrome
    determinant = gf.mul(s0, s2) ^ gf.mul(s1, s1)

    # two errors
    if determinant:
        l2 = gf.div(gf.mul(s2, s2) ^ gf.mul(s1, s3), determinant)
        l1 = gf.div(gf.mul(s0, s3) ^ gf.mul(s1, s2), determinant)
        if l2 == 0:
            return None
        locations = _quadratic_roots(l1, l2)
        if len(locations) != 2:
            return None
        x1, x2 = locations
        y1 = gf.div(s1 ^ gf.mul(s0, x2), x1 ^ x2)
        y2 = s0 ^ y1
        return [(x1, y1), (x2, y2)]

    # one error
    if s0 and s1:
        return [(gf.div(s1, s0), s0)]
    return None


def decide(syndrome):
    if not any(syndrome):
        return CLEAN, []
    errors = propose(syndrome)
    if errors is None:
        return UNCORRECTABLE, []
    corrections = []
    for location, magnitude in errors:
        position = location_to_position(location)
        if position is None or magnitude == 0:
            return UNCORRECTABLE, []
        corrections.append((position, magnitude))
    if not _reproduces(syndrome, errors):
        return UNCORRECTABLE, []
    corrections.sort()
    return CORRECTED, corrections


def decode(word):
    syndrome = syndromes(word)
    status, corrections = decide(syndrome)
    corrected = list(word)
    for position, magnitude in corrections:
        corrected[position] ^= magnitude
    return status, corrected, corrections, syndrome
