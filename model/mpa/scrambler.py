SEED_BASE = 0x1DBFBC
MASK = (1 << 23) - 1
FRAME_PAYLOAD_BITS = 3840


def default_seed(lane):
    return (SEED_BASE ^ (lane << 19)) & MASK


def keystream(seed, length=FRAME_PAYLOAD_BITS):
    state = seed & MASK
    bits = []
    for _ in range(length):
        bits.append((state >> 22) & 1)
        feedback = ((state >> 22) ^ (state >> 20) ^ (state >> 15) ^ (state >> 7) ^ (state >> 4) ^ (state >> 1)) & 1
        state = ((state << 1) | feedback) & MASK
    return bits


_cache = {}


def frame_keystream(seed):
    if seed not in _cache:
        _cache[seed] = keystream(seed)
    return _cache[seed]
