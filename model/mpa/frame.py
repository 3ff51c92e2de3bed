from . import rs
from . import scrambler

FRAME_BITS = 3960
FRAME_WORDS = 198
WORD_BITS = 20
SYMBOL_BITS = 10
BLOCKS = 30
BLOCK_BITS = 132
BLOCK_PAYLOAD_BITS = 128
PAYLOAD_WORDS = 117
PARITY_START = 3760          # payload bit of the first parity bit

HEADER_DATA = 0x3
HEADER_CONTROL = 0xC

TAG_DATA = 0
TAG_CONTROL = 1
TAG_AM = 2


def word_tag(index):
    if index == 0:
        return TAG_AM
    if index < 4:
        return TAG_CONTROL
    return TAG_DATA


def header_bits(value):
    return [(value >> i) & 1 for i in range(4)]


def header_value(bits, start):
    return bits[start] | (bits[start + 1] << 1) | (bits[start + 2] << 2) | (bits[start + 3] << 3)


def header_valid(value):
    return value in (HEADER_DATA, HEADER_CONTROL)


def payload_bit_position(index):
    block, bit = divmod(index, BLOCK_PAYLOAD_BITS)
    return block * BLOCK_BITS + 4 + bit


# SYMBOL ACCESS

def codeword(bits, which):
    offset = which * SYMBOL_BITS
    symbols = []
    for w in range(FRAME_WORDS):
        base = w * WORD_BITS + offset
        value = 0
        for i in range(SYMBOL_BITS):
            value |= bits[base + i] << i
        symbols.append(value)
    return symbols


def put_codeword(bits, which, symbols):
    offset = which * SYMBOL_BITS
    for w, value in enumerate(symbols):
        base = w * WORD_BITS + offset
        for i in range(SYMBOL_BITS):
            bits[base + i] = (value >> i) & 1


def flip_symbol(bits, which, position, value):
    base = position * WORD_BITS + which * SYMBOL_BITS
    for i in range(SYMBOL_BITS):
        bits[base + i] ^= (value >> i) & 1


# TRANSMITTER

def build(words, seed):
    if len(words) != PAYLOAD_WORDS:
        raise ValueError("a frame carries 117 payload words")
    payload = [0] * (BLOCKS * BLOCK_PAYLOAD_BITS)
    for index, word in enumerate(words):
        for t in range(32):
            payload[32 * index + t] = (word >> t) & 1

    key = scrambler.frame_keystream(seed)
    for q in range(PARITY_START):
        payload[q] ^= key[q]

    bits = [0] * FRAME_BITS
    for block in range(BLOCKS):
        header = HEADER_CONTROL if block == 0 else HEADER_DATA
        bits[block * BLOCK_BITS:block * BLOCK_BITS + 4] = header_bits(header)
    for q in range(PARITY_START):
        bits[payload_bit_position(q)] = payload[q]

    for which in (0, 1):
        symbols = codeword(bits, which)
        put_codeword(bits, which, rs.encode(symbols[:rs.MESSAGE]))
    return bits


# RECEIVER

def payload_words(bits, seed):
    key = scrambler.frame_keystream(seed)
    words = []
    for index in range(PAYLOAD_WORDS):
        value = 0
        for t in range(32):
            q = 32 * index + t
            value |= (bits[payload_bit_position(q)] ^ key[q]) << t
        words.append(value)
    return words


def decode(bits, correct_enable=True):
    corrected = list(bits)
    results = []
    for which in (0, 1):
        status, symbols, corrections, syndrome = rs.decode(codeword(bits, which))
        if not correct_enable:
            status, corrections = None, []
        elif status == rs.CORRECTED:
            put_codeword(corrected, which, symbols)
        results.append((status, corrections, syndrome))
    return corrected, results
