import random

from . import frame
from . import gf
from . import lane
from . import rs
from . import scrambler
from . import top

LANES = 4
GARBAGE_WORDS = 256
START_WORD = 3008
RESET_RELEASE_WORD = 256
OVERHEAD_WORDS = 3072
FIRST_ACT_MTP = 15
ACT_PERIOD = 8
CLEAN_TAIL_FRAMES = 4

# An overlap asserts the rx resets of its held lanes and the ring reset together, at least
# OVERLAP_RESET_WORDS words ahead of the release of the rx resets. Lane k's first block is then the
# one whose first bit came SEARCH_BACK_BITS ahead of the word that the PHY drives at its first edge
# after the release, and the release word is chosen so that every held lane outputs from the same
# frame.
OVERLAP_RESET_WORDS = 100
OVERLAP_QUIET_FRAMES = 7
OVERLAP_RING_FRAMES = 6
SEARCH_BACK_BITS = 131

# Lane timing in rx cycles at 1.0 ns, counted as PHY words. A frame's AM is written into the elastic
# FIFO OUTPUT_LATENCY_WORDS after the frame's first word, one later for the first frame after lock
# and one later again when the frame's bit 0 lies in bits 13 to 19 of its word. The word ahead of an
# AM is the gap word for the first frame after lock, and otherwise the previous frame's word 116.
OUTPUT_LATENCY_WORDS = 342
LATE_BIT_OFFSET = 13
GAP_LEAD_WORDS = 1
LAST_WORD_LEAD_WORDS = (6, 7)

# The configuration copy lands between these words after the word at which the testbench starts
# waiting for the ring edge that releases ring_rst_n. An aimed hold instead lands within its window
# of lane 0's AM of the aimed frame. With the testbench's clocks (ring_clk rising at 3.3 ns and
# every 10 ns, lane 0's rx_clk at 0.13 ns and every 1.0 ns) a copy can land only at lane 0 words
# that are LANDING_PHASE_WORDS modulo RING_PERIOD_WORDS, which decides the frames that a window
# narrower than a ring period can be aimed at.
LANDING_AFTER_RING_WORDS = (26, 41)
RING_PERIOD_WORDS = 10
LANDING_PHASE_WORDS = 6
SHORT_HOLD_WINDOW = (-1, 8)
AM_TAKEN_WINDOW = (-21, -12)
AM_LOST_WINDOW = (-6, -1)
LANE1_ALONE_WINDOW = (6, 12)
LANE2_ALONE_WINDOW = (6, 12)
WINDOW_MARGIN_WORDS = 60
DESKEW_MARGIN_WORDS = 16

# A lane that kept running has its AM discarded by deskew in SEARCH when the AM is written this many
# rx cycles or more ahead of the landing in the held lane, since the held lane is not yet ready when
# the AM reaches deskew.
RUNNING_AM_DISCARD_WORDS = 2

ALLOCATION = [0] + [1] * 6 + [2] * 4 + [3] * 2 + [0] * 51
SDP_SLOTS = {vc: ALLOCATION.index(vc) for vc in (1, 2, 3)}

AM_MARK = 0x4D
CONTROL_MARK = 0xC7


class CaseError(Exception):
    pass


# TRANSMITTED LINK

def random_lane0(rng):
    while True:
        value = rng.getrandbits(32)
        if (value >> 24) != top.SDP_START and (value >> 8) != top.MTP_SYNC:
            return value


def random_symbol(rng):
    return random_lane0(rng) | rng.getrandbits(96) << 32


class Link:
    def __init__(self, rng, frames):
        self.symbols = []
        self.kind = {}
        self.sdp = {}
        self.mtp = {}
        data_count = 0
        active = [0] * top.MTP_SLOTS
        apply_pending = False
        sequence = {vc: 0 for vc in SDP_SLOTS}
        for f in range(frames):
            row = []
            for w in range(frame.PAYLOAD_WORDS):
                if w == 0:
                    row.append(top.link_symbol([AM_MARK << 24 | k << 16 | f for k in range(LANES)]))
                    continue
                if w < 4:
                    row.append(top.link_symbol([CONTROL_MARK << 24 | w << 18 | k << 16 | f for k in range(LANES)]))
                    continue

                slot = data_count % top.MTP_SLOTS
                number = data_count // top.MTP_SLOTS
                data_count += 1
                if slot == 0:
                    if apply_pending:
                        active = list(ALLOCATION)
                        apply_pending = False
                    act = number >= FIRST_ACT_MTP and (number - FIRST_ACT_MTP) % ACT_PERIOD == 0
                    apply_pending = apply_pending or act
                    words = [top.MTP_SYNC << 8 | int(act), number, rng.getrandbits(32), rng.getrandbits(32)]
                    row.append(top.link_symbol(words))
                    self.mtp[number] = (f, w)
                    self.kind[(f, w)] = ("mtp_header", 0, 0)
                    continue

                vc = active[slot]
                if vc and SDP_SLOTS[vc] == slot:
                    lane0 = top.SDP_START << 24 | vc << 16 | sequence[vc]
                    row.append(lane0 | rng.getrandbits(96) << 32)
                    self.sdp[(vc, sequence[vc])] = (f, w)
                    sequence[vc] += 1
                    self.kind[(f, w)] = ("sdp_header", slot, vc)
                    continue
                row.append(random_symbol(rng))
                self.kind[(f, w)] = ("data", slot, vc)
            self.symbols.append(row)

    def lane_words(self, f, k):
        return [top.lane_word(symbol, k) for symbol in self.symbols[f]]

    def first_act_word(self):
        return self.mtp[FIRST_ACT_MTP]

    def find(self, kind, vc, first_frame):
        for (f, w), (found_kind, slot, found_vc) in sorted(self.kind.items()):
            if f >= first_frame and found_kind == kind and found_vc == vc and slot != 0:
                return f, w
        raise CaseError("no %s of VC %d from frame %d" % (kind, vc, first_frame))


# ERROR PATTERNS

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf.inv(rows[column][column])
        rows[column] = [gf.mul(value, scale) for value in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [a ^ gf.mul(factor, b) for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] for i in range(size)]


def pattern_for_syndromes(positions, syndrome):
    locations = [rs.position_to_location(p) for p in positions]
    matrix = [[gf.power(x, j) for x in locations] for j in range(rs.PARITY)]
    values = solve(matrix, list(syndrome))
    if values is None or not all(values):
        return None
    return list(zip(positions, values))


def miscorrecting_pattern(positions):
    locations = [rs.position_to_location(p) for p in positions]
    matrix = [[gf.power(x, j) for x in locations[:4]] for j in range(rs.PARITY)]
    values = solve(matrix, [gf.power(locations[4], j) for j in range(rs.PARITY)])
    if values is None or not all(values):
        return None
    return list(zip(positions[:3], values[:3]))


def clear_of_headers(which, position):
    first = position * frame.WORD_BITS + which * frame.SYMBOL_BITS
    for block in range(frame.BLOCKS):
        header = block * frame.BLOCK_BITS
        if first < header + 4 and header < first + frame.SYMBOL_BITS:
            return False
    return True


# Random symbol errors stay off the sync headers, because a header turned into the other valid type
# drops frame lock. Headers are corrupted on purpose only where a case says so.
SAFE_POSITIONS = [[p for p in range(frame.FRAME_WORDS) if clear_of_headers(which, p)] for which in (0, 1)]


def random_errors(rng, count, which, low=0, high=frame.FRAME_WORDS):
    positions = rng.sample([p for p in SAFE_POSITIONS[which] if low <= p < high], count)
    return [(p, rng.randrange(1, gf.SIZE)) for p in positions]


# CASE DESCRIPTION

class Case:
    def __init__(self, name, frames, seed, skew, offsets):
        self.name = name
        self.frames = frames
        self.rng = random.Random(seed)
        self.skew = skew
        self.offsets = offsets
        self.seeds = [scrambler.default_seed(k) for k in range(LANES)]
        self.flips = {}
        self.event_frames = set()
        self.comparator_plan = []
        self.post_trigger_count = 0
        self.capture_flags = 0
        self.expected_lock_losses = [0] * LANES
        self.swapped_headers = set()
        self.overlaps = []
        self.link = Link(self.rng, frames + 1)

    def flip(self, k, f, bit):
        self.flips.setdefault((k, f), []).append(bit)
        self.event_frames.add(f)

    def symbol_errors(self, k, f, which, errors):
        for position, value in errors:
            for i in range(frame.SYMBOL_BITS):
                if (value >> i) & 1:
                    self.flip(k, f, position * frame.WORD_BITS + which * frame.SYMBOL_BITS + i)

    def burst(self, k, f, first_bit, length):
        while True:
            value = self.rng.getrandbits(length)
            bits = [first_bit + i for i in range(length) if (value >> i) & 1]
            symbols = {b // frame.SYMBOL_BITS for b in bits}
            if len(symbols) == len({(first_bit + i) // frame.SYMBOL_BITS for i in range(length)}):
                break
        for bit in bits:
            self.flip(k, f, bit)

    def header(self, k, global_block, value):
        f, block = divmod(global_block, frame.BLOCKS)
        sent = frame.HEADER_CONTROL if block == 0 else frame.HEADER_DATA
        change = sent ^ value
        for i in range(4):
            if (change >> i) & 1:
                self.flip(k, f, block * frame.BLOCK_BITS + i)

    # A loss of frame lock alone: block 0 is sent with a data header, or a later block with a control
    # header, so the lane keeps block lock and takes frame lock again at block 0 of frame f + 1.
    def frame_lock_loss(self, k, f, block):
        value = frame.HEADER_DATA if block == 0 else frame.HEADER_CONTROL
        self.header(k, f * frame.BLOCKS + block, value)
        self.swapped_headers.add((k, f, block))
        self.expected_lock_losses[k] += 1

    def sparse_errors(self, first, last, step):
        for f in range(first, last + 1, step):
            k = self.rng.randrange(LANES)
            which = self.rng.randrange(2)
            self.symbol_errors(k, f, which, random_errors(self.rng, self.rng.randrange(1, 3), which))


LANE0 = 0xFFFFFFFF


def lane_mask(k):
    return LANE0 << (32 * k)


def full_mask():
    return (1 << 128) - 1


# CASES

def workload():
    case = Case("workload", 36, 101, (0, 3, 7, 11), (0, 7, 13, 19))
    case.sparse_errors(2, 30, 2)
    target = case.link.sdp[(2, 26)]
    case.comparator_plan = [(0, top.KIND_SDP_HEADER, 2, target, lane_mask(0))]
    case.post_trigger_count = 1000
    return case


def ppm(name, seed, skew, offsets, kind):
    case = Case(name, 36, seed, skew, offsets)
    case.sparse_errors(3, 29, 3)
    if kind == top.KIND_DATA:
        case.comparator_plan = [(0, top.KIND_DATA, 0, (22, 60), full_mask())]
    else:
        target = case.link.find("data", 1, 22)
        case.comparator_plan = [(0, top.KIND_VC_DATA, 1, target, lane_mask(1))]
    case.post_trigger_count = 1200
    return case


def burst():
    case = Case("burst", 68, 202, (0, 2, 4, 6), (1, 5, 10, 15))
    for f in range(4, 64):
        case.burst(0, f, 40 * frame.WORD_BITS, 40)
        case.burst(1, f, 100 * frame.WORD_BITS + 10, 20)
        case.burst(2, f, 197 * frame.WORD_BITS, 20)
        case.burst(3, f, 4, 16)
    target = case.link.mtp[35]
    case.comparator_plan = [(0, top.KIND_MTP_HEADER, 0, target, lane_mask(0) & ~0xFF | lane_mask(1))]
    case.post_trigger_count = 500
    return case


def trigger():
    case = Case("trigger", 60, 303, (0, 5, 10, 15), (19, 0, 4, 8))
    case.sparse_errors(4, 30, 6)
    sdp = case.link.sdp[(2, 10)]
    mtp = case.link.mtp[39]
    case.comparator_plan = [
        (0, top.KIND_SDP_HEADER, 2, sdp, lane_mask(0)),
        (1, top.KIND_MTP_HEADER, 0, mtp, lane_mask(0) & ~0xFF | lane_mask(1)),
    ]
    case.post_trigger_count = 100
    case.capture_flags = 1 << 16 | 1 << 17
    return case


def errors():
    case = Case("errors", 48, 404, (0, 4, 8, 12), (2, 14, 6, 18))
    rng = case.rng

    # three or more errors
    case.symbol_errors(0, 3, 0, random_errors(rng, 3, 0))
    case.symbol_errors(1, 4, 1, random_errors(rng, 4, 1))
    case.symbol_errors(2, 4, 0, random_errors(rng, 5, 0))
    for f in (10, 11):
        case.symbol_errors(0, f, 0, random_errors(rng, 8, 0))
        case.symbol_errors(0, f, 1, random_errors(rng, 8, 1))

    # syndromes (1,1,1,0) and (0,0,0,1)
    case.symbol_errors(3, 5, 0, syndrome_pattern(rng, 0, (1, 1, 1, 0)))
    case.symbol_errors(3, 5, 1, syndrome_pattern(rng, 1, (0, 0, 0, 1)))

    # three errors that decode to a wrong codeword
    case.symbol_errors(0, 6, 0, miscorrection(rng, 0))

    # two errors at one position in A and B, and the end positions
    pair = random_errors(rng, 2, 0, high=190)
    while not all(clear_of_headers(1, p) for p, _ in pair):
        pair = random_errors(rng, 2, 0, high=190)
    case.symbol_errors(1, 7, 0, pair)
    case.symbol_errors(1, 7, 1, [(p, rng.randrange(1, gf.SIZE)) for p, _ in pair])
    case.symbol_errors(2, 7, 0, [(197, rng.randrange(1, gf.SIZE))])
    case.symbol_errors(2, 7, 1, [(0, rng.randrange(1, gf.SIZE))])

    # single invalid headers under lock
    case.header(2, 8 * frame.BLOCKS + 10, 0x0)
    case.header(3, 9 * frame.BLOCKS, 0xF)

    # loss and regain of block lock
    for block in range(18 * frame.BLOCKS + 6, 18 * frame.BLOCKS + 14):
        case.header(1, block, 0x5)
    case.expected_lock_losses[1] = 1
    for block in range(28 * frame.BLOCKS + 5, 29 * frame.BLOCKS + 11):
        case.header(3, block, 0xA)
    case.expected_lock_losses[3] = 1

    for f in range(36, 42):
        case.symbol_errors(f % LANES, f, f % 2, random_errors(rng, 3 + f % 3, f % 2))

    case.comparator_plan = [(0, top.KIND_DATA, 0, (12, 70), full_mask())]
    case.post_trigger_count = 200
    return case


def message_positions(which):
    return [p for p in SAFE_POSITIONS[which] if p < rs.MESSAGE]


def syndrome_pattern(rng, which, syndrome):
    while True:
        pattern = pattern_for_syndromes(rng.sample(message_positions(which), 4), syndrome)
        if pattern:
            return pattern


def miscorrection(rng, which):
    while True:
        pattern = miscorrecting_pattern(rng.sample(message_positions(which), 5))
        if pattern:
            return pattern


def resets():
    case = Case("resets", 112, 505, (0, 6, 12, 18), (9, 3, 15, 1))
    case.seeds[1] = 0x2A5A5A
    case.seeds[3] = 0x13C3C3
    for f in range(2, case.frames - CLEAN_TAIL_FRAMES - 1):
        which = case.rng.randrange(2)
        case.symbol_errors(f % LANES, f, which, random_errors(case.rng, case.rng.randrange(1, 3), which))
    target = case.link.sdp[(1, 0)]
    case.comparator_plan = [(0, top.KIND_SDP_HEADER, 1, target, 0xFFFF0000)]
    case.post_trigger_count = 300
    return case


def lanestop():
    case = Case("lanestop", 40, 606, (0, 7, 14, 21), (4, 8, 12, 16))
    for block in range(14 * frame.BLOCKS + 6, 16 * frame.BLOCKS + 21):
        case.header(2, block, 0x0)
    case.expected_lock_losses[2] = 1
    case.comparator_plan = [(0, top.KIND_DATA, 0, (30, 50), full_mask())]
    case.post_trigger_count = 400
    return case


# The latest lane (lane 2) lies LOWRATE_SKEW_BITS (four blocks, 16 payload words) behind the
# earliest (lane 0), with lanes 1 and 3 between.
LOWRATE_SKEW_BITS = 4 * frame.BLOCK_BITS
LOWRATE_SKEW = (0, 12, 26, 20)
LOWRATE_OFFSETS = (5, 0, 13, 17)


def skew_bits(case):
    starts = [s * frame.WORD_BITS + o for s, o in zip(case.skew, case.offsets)]
    return max(starts) - min(starts)


def lowrate():
    case = Case("lowrate", 28, 707, LOWRATE_SKEW, LOWRATE_OFFSETS)
    if skew_bits(case) != LOWRATE_SKEW_BITS:
        raise CaseError("lowrate: skew of %d bits" % skew_bits(case))
    case.comparator_plan = [(0, top.KIND_DATA, 0, (12, 40), full_mask())]
    case.post_trigger_count = 1200
    return case


# Each loss makes the sync headers of the given blocks of one frame invalid in one lane. Blocks 26
# to 29 lose block lock at the end of the frame, and blocks 1 to 4 early in it.
LOCKLOSS_LOSSES = [(1, 5, 26), (3, 16, 26), (0, 25, 26), (2, 35, 26), (1, 45, 1)]


def lockloss():
    case = Case("lockloss", 56, 808, (0, 5, 11, 16), (7, 15, 2, 11))
    for k, f, first in LOCKLOSS_LOSSES:
        for block in range(f * frame.BLOCKS + first, f * frame.BLOCKS + first + 4):
            case.header(k, block, 0x0)
        case.expected_lock_losses[k] += 1
    case.comparator_plan = [(0, top.KIND_DATA, 0, (0, 4), 0)]
    case.post_trigger_count = 2047
    return case


# Losses of frame lock alone (lane, frame, block) with the lowrate skew, none in lane 0, which is
# the earliest. The lanes that keep lock carry their share of the skew when the link breaks. The
# losses lie three or more frames apart, so that every lane delivers the AM of the frame after each
# loss.
FRAMELOCK_LOSSES = [(2, 3, 0), (1, 6, 0), (3, 9, 17), (2, 13, 1), (1, 17, 29), (3, 20, 0)]

# Pairs of losses in consecutive frames (lane a, lane b, frame), after the losses alone: lane a
# loses frame lock in the frame and lane b in the next, each on a data header in block 0. The link
# breaks at lane a's frame, so every lane has drained when the AMs of the next frame arrive, and
# lane b never delivers its AM of that frame. Lane b lags lane 0 by about 13 or 16 words, and
# lane 0 holds its AM while lane b passes the last words of the frame before. The pairs start late
# enough for the testbench to read the counters and arm the capture again after the losses alone,
# lie three or more frames apart, and avoid realigning on a frame whose first MTP header carries
# ACT.
FRAMELOCK_PAIRS = [(1, 3, 33), (0, 3, 37), (2, 3, 41), (3, 2, 45), (1, 2, 50)]


def framelock():
    case = Case("framelock", 59, 1010, LOWRATE_SKEW, LOWRATE_OFFSETS)
    if skew_bits(case) != LOWRATE_SKEW_BITS:
        raise CaseError("framelock: skew of %d bits" % skew_bits(case))
    for k, f, block in FRAMELOCK_LOSSES:
        case.frame_lock_loss(k, f, block)
    for first, second, f in FRAMELOCK_PAIRS:
        case.frame_lock_loss(first, f, 0)
        case.frame_lock_loss(second, f + 1, 0)
    case.comparator_plan = [(0, top.KIND_DATA, 0, (0, 4), 0)]
    case.post_trigger_count = 2047
    return case


# Pairs of frame lock losses (lane a, lane b, frame, distance): lane a loses frame lock in the frame
# and lane b in the frame that lies the distance after it, each on a data header in block 0. With a
# distance of 2 the frame between is the only one that every lane receives whole.
TWOLOSS_PAIRS = [(1, 2, 3, 2), (3, 0, 9, 2), (0, 3, 15, 3), (2, 1, 22, 2)]
TWOLOSS_SKEW_BITS = 200


def twoloss():
    case = Case("twoloss", 31, 1111, (0, 5, 2, 8), (6, 13, 2, 19))
    if skew_bits(case) >= TWOLOSS_SKEW_BITS:
        raise CaseError("twoloss: skew of %d bits" % skew_bits(case))
    for first, second, f, distance in TWOLOSS_PAIRS:
        case.frame_lock_loss(first, f, 0)
        case.frame_lock_loss(second, f + distance, 0)
    case.comparator_plan = [(0, top.KIND_DATA, 0, (0, 4), 0)]
    case.post_trigger_count = 2047
    return case


# Every lane corrects codewords A and B at one position twice a frame, and so posts two events in
# one rx cycle, with one lone event in frame PHASES_LONE_FRAME. The lone event moves the event
# FIFO's write pointer from even to odd entries, so a pair is written at every pointer phase.
PHASES_LONE_FRAME = 5


def phases():
    case = Case("phases", 14, 909, (0, 3, 6, 9), (2, 9, 15, 6))
    rng = case.rng
    both = [p for p in SAFE_POSITIONS[0] if p in SAFE_POSITIONS[1]]
    for f in range(1, 2 * PHASES_LONE_FRAME):
        for k in range(LANES):
            if f == PHASES_LONE_FRAME:
                lone, shared = sorted(rng.sample(both, 2))
                case.symbol_errors(k, f, 0, [(lone, rng.randrange(1, gf.SIZE)), (shared, rng.randrange(1, gf.SIZE))])
                case.symbol_errors(k, f, 1, [(shared, rng.randrange(1, gf.SIZE))])
                continue
            shared = rng.sample(both, 2)
            case.symbol_errors(k, f, 0, [(p, rng.randrange(1, gf.SIZE)) for p in shared])
            case.symbol_errors(k, f, 1, [(p, rng.randrange(1, gf.SIZE)) for p in shared])
    return case


class Overlap:
    """Rx resets that end while ring_rst_n is still low. The rx resets of the held lanes and the
    ring reset assert at lane 0 word assert_word, and held lane k is released at
    release_words[k], chosen so that every held lane outputs from first_frame. The ring reset ends
    ring_frames after that frame starts in lane 0, or else at a time that the testbench aims so
    that the configuration copy lands within window of lane 0's AM of the aimed frame, the first
    frame from first_frame + aim_frames on at which a copy can land there."""

    def __init__(self, reset_frame, lanes, ring_frames=None, aim_frames=None, window=None):
        self.reset_frame = reset_frame
        self.lanes = lanes
        self.ring_frames = ring_frames
        self.aim_frames = aim_frames
        self.window = window
        self.assert_word = None
        self.release_words = None
        self.first_frame = None
        self.ring_word = None
        self.aimed_frame = None
        self.landing = None
        self.resume_frame = None

    def search_frames(self):
        return range(self.reset_frame - 3, self.reset_frame + OVERLAP_QUIET_FRAMES)

    def lane0_first_after_lock(self, f):
        return 0 in self.lanes and f == self.first_frame

    def choose_aim(self, case, frame0):
        for f in range(self.first_frame + self.aim_frames, self.first_frame + self.aim_frames + RING_PERIOD_WORDS):
            am = am_word(frame0, f, self.lane0_first_after_lock(f))
            if any(word % RING_PERIOD_WORDS == LANDING_PHASE_WORDS
                   for word in range(am + self.window[0], am + self.window[1] + 1)):
                self.aimed_frame = f
                return
        raise CaseError("%s: no frame to aim the hold at frame %d at" % (case.name, self.reset_frame))


def first_frame_after(bits, frame0, word):
    return lane.first_frame(bits, word * frame.WORD_BITS - SEARCH_BACK_BITS, frame0)


def choose_releases(case, overlap, line, frame0s):
    overlap.assert_word = frame_start_word(frame0s[0], overlap.reset_frame)
    reach = []
    for k in overlap.lanes:
        options = {}
        for offset in range(OVERLAP_RESET_WORDS, OVERLAP_RESET_WORDS + 0x100 - 1):
            found = first_frame_after(line[k], frame0s[k], overlap.assert_word + offset)
            if found is not None:
                options.setdefault(found, offset)
        reach.append(options)
    common = sorted(set.intersection(*(set(options) for options in reach)))
    if not common or common[0] >= overlap.reset_frame + OVERLAP_QUIET_FRAMES - 1:
        raise CaseError("%s: no releases after frame %d from which every held lane outputs the same frame"
                        % (case.name, overlap.reset_frame))
    overlap.first_frame = common[0]
    overlap.release_words = {k: overlap.assert_word + options[common[0]]
                             for k, options in zip(overlap.lanes, reach)}


def overlap():
    case = Case("overlap", 70, 707, (0, 22, 25, 27), (5, 11, 3, 17))
    every = tuple(range(LANES))
    short = Overlap(8, every, aim_frames=0, window=SHORT_HOLD_WINDOW)
    long = Overlap(26, every, ring_frames=OVERLAP_RING_FRAMES)
    taken = Overlap(40, (0,), aim_frames=1, window=AM_TAKEN_WINDOW)
    lost = Overlap(48, (0,), aim_frames=1, window=AM_LOST_WINDOW)
    alone = Overlap(56, (1,), aim_frames=1, window=LANE1_ALONE_WINDOW)
    case.overlaps = [short, long, taken, lost, alone]
    quiet = set()
    for overlap_case in case.overlaps:
        quiet |= set(overlap_case.search_frames())
    for f in range(2, case.frames - CLEAN_TAIL_FRAMES - 1):
        if f in quiet:
            continue
        which = case.rng.randrange(2)
        case.symbol_errors(f % LANES, f, which, random_errors(case.rng, case.rng.randrange(1, 3), which))

    # The releases follow from the line alone, since no frame in the search carries an error.
    words = OVERHEAD_WORDS + frame.FRAME_WORDS * case.frames
    line = []
    frame0s = []
    for k in range(LANES):
        bits, frame0 = line_bits(case, k, words)
        line.append(bits)
        frame0s.append(frame0)
    for overlap_case in case.overlaps:
        choose_releases(case, overlap_case, line, frame0s)
        if overlap_case.window:
            overlap_case.choose_aim(case, frame0s[0])
    long.ring_word = frame_start_word(frame0s[0], long.first_frame + long.ring_frames)

    # Lane 0 posts four events a frame in the first frames of the long hold, all of them before the
    # copy lands. A and B take different positions, so no two events share a cycle. The frames
    # around the end of the hold stay clean.
    both = [p for p in SAFE_POSITIONS[0] if p in SAFE_POSITIONS[1]]
    for f in range(long.first_frame, long.first_frame + 4):
        case.flips = {key: bits for key, bits in case.flips.items() if key[1] != f}
        positions = case.rng.sample(both, 4)
        case.symbol_errors(0, f, 0, [(p, case.rng.randrange(1, gf.SIZE)) for p in positions[:2]])
        case.symbol_errors(0, f, 1, [(p, case.rng.randrange(1, gf.SIZE)) for p in positions[2:]])
    last = long.first_frame + long.ring_frames
    case.flips = {key: bits for key, bits in case.flips.items() if not last - 2 <= key[1] <= last + 1}
    case.event_frames = {f for _, f in case.flips}
    return case


# Lane 2 held alone, as lane 1 is in the overlap case: its copy lands 6 to 12 rx cycles after lane 0
# writes the AM of the aimed frame and ahead of lane 2's own AM. The case carries no errors.
def lane2_hold():
    case = Case("lane2_hold", 20, 909, (0, 22, 25, 27), (5, 11, 3, 17))
    hold = Overlap(8, (2,), aim_frames=1, window=LANE2_ALONE_WINDOW)
    case.overlaps = [hold]
    words = OVERHEAD_WORDS + frame.FRAME_WORDS * case.frames
    line = []
    frame0s = []
    for k in range(LANES):
        bits, frame0 = line_bits(case, k, words)
        line.append(bits)
        frame0s.append(frame0)
    choose_releases(case, hold, line, frame0s)
    hold.choose_aim(case, frame0s[0])
    return case


def all_cases():
    return [
        workload(),
        ppm("ppm_plus", 111, (0, 9, 18, 27), (3, 11, 17, 5), top.KIND_DATA),
        ppm("ppm_minus", 121, (27, 18, 9, 0), (16, 2, 9, 12), top.KIND_VC_DATA),
        burst(),
        trigger(),
        errors(),
        resets(),
        lanestop(),
        overlap(),
        lowrate(),
        lockloss(),
        lane2_hold(),
        phases(),
        framelock(),
        twoloss(),
    ]


# LINE AND RECEIVER

class CaseResult:
    pass


def line_bits(case, k, rxd_words):
    rng = random.Random("%s line %d" % (case.name, k))
    total = rxd_words * frame.WORD_BITS
    frame0 = (START_WORD + case.skew[k]) * frame.WORD_BITS + case.offsets[k]
    bits = [rng.getrandbits(1) for _ in range(total)]

    idle = frame0 - frame.BLOCK_BITS
    while idle >= GARBAGE_WORDS * frame.WORD_BITS:
        bits[idle:idle + 4] = frame.header_bits(frame.HEADER_DATA)
        idle -= frame.BLOCK_BITS

    f = 0
    while frame0 + f * frame.FRAME_BITS < total:
        sent = frame.build(case.link.lane_words(f, k), case.seeds[k])
        for bit in case.flips.get((k, f), []):
            sent[bit] ^= 1
        check_headers(case, k, f, sent)
        start = frame0 + f * frame.FRAME_BITS
        length = min(frame.FRAME_BITS, total - start)
        bits[start:start + length] = sent[:length]
        f += 1
    return bits, frame0


def check_headers(case, k, f, bits):
    for block in range(frame.BLOCKS):
        header = frame.header_value(bits, block * frame.BLOCK_BITS)
        sent = frame.HEADER_CONTROL if block == 0 else frame.HEADER_DATA
        if header != sent and frame.header_valid(header) and (k, f, block) not in case.swapped_headers:
            raise CaseError("%s lane %d frame %d: header of block %d turned into the other type"
                            % (case.name, k, f, block))


def check_search(case, k, bits, frame0):
    memo = {}
    for start in range(RESET_RELEASE_WORD * frame.WORD_BITS):
        locked_at = lane.first_lock(bits, start, memo)
        if locked_at is None or (frame0 - locked_at) % frame.BLOCK_BITS:
            raise CaseError("%s lane %d: search from bit %d does not lock on the block grid" % (case.name, k, start))
        if locked_at > frame0 - 2 * frame.BLOCK_BITS:
            raise CaseError("%s lane %d: search from bit %d locks too late" % (case.name, k, start))


def block_in_frame(position, frame0):
    offset = position - frame0
    if offset < 0:
        return None
    if offset % frame.BLOCK_BITS:
        raise CaseError("lock event off the block grid")
    return (offset // frame.BLOCK_BITS) % frame.BLOCKS


def check_lock_events(case, k, received, frame0):
    # Lock gained on a frame's block 0 or lost on its block 0 or 1 would make the first or last whole
    # frame depend on whether the RTL passes on the block that changes the state.
    for position in received.block_locks:
        if block_in_frame(position, frame0) in (0, 29):
            raise CaseError("%s lane %d: block lock gained at a frame edge" % (case.name, k))
    for position in received.block_losses:
        if block_in_frame(position, frame0) in (0, 1):
            raise CaseError("%s lane %d: block lock lost at a frame edge" % (case.name, k))
    if received.lock_losses != case.expected_lock_losses[k]:
        raise CaseError("%s lane %d: %d lock losses" % (case.name, k, received.lock_losses))


def run(case):
    result = CaseResult()
    result.case = case
    frames = case.frames
    result.rxd_words = OVERHEAD_WORDS + frame.FRAME_WORDS * frames
    result.start_words = [START_WORD + s for s in case.skew]

    # lanes
    result.rxd = []
    result.lanes = []
    frame0s = []
    line = []
    for k in range(LANES):
        bits, frame0 = line_bits(case, k, result.rxd_words)
        check_search(case, k, bits, frame0)
        received = lane.receive(bits, 0, frame0, case.seeds[k])
        check_lock_events(case, k, received, frame0)
        words = []
        for i in range(result.rxd_words):
            value = 0
            for j in range(frame.WORD_BITS):
                value |= bits[i * frame.WORD_BITS + j] << j
            words.append(value)
        result.rxd.append(words)
        result.lanes.append(received)
        frame0s.append(frame0)
        line.append(bits)
    if case.overlaps:
        result.lanes = overlap_lanes(case, line, frame0s)

    # symbols as received
    result.whole = []
    result.symbols = []
    for f in range(frames):
        mask = 0
        row = []
        for w in range(frame.PAYLOAD_WORDS):
            lane_words = []
            for k in range(LANES):
                output = result.lanes[k].frames.get(f)
                lane_words.append(output["words"][w] if output else top.lane_word(case.link.symbols[f][w], k))
            row.append(top.link_symbol(lane_words))
        for k in range(LANES):
            if f in result.lanes[k].frames:
                mask |= 1 << k
        result.whole.append(mask)
        result.symbols.append(row)

    # deskew view
    result.presentation, result.alignments = top.presentation(result.whole)
    if case.overlaps:
        result.presentation, result.alignments = overlap_presentation(case, result.whole, frame0s)
    if result.alignments[:1] != [0]:
        raise CaseError("%s: the link does not align on frame 0" % case.name)

    # comparators from the received symbols
    comparators = [top.Comparator() for _ in range(top.NUM_TRIGGERS)]
    for slot, kind, vc, (f, w), mask in case.comparator_plan:
        comparators[slot] = top.Comparator(True, kind, vc, result.symbols[f][w] & mask, mask)
    result.comparators = comparators

    view = top.LinkView(ALLOCATION, comparators)
    result.info = []
    stored = []
    matches = []
    for f in range(frames):
        certain = result.presentation[f] == "certain"
        if certain and f in result.alignments:
            view.realign()
        row = []
        for w in range(frame.PAYLOAD_WORDS):
            tag = frame.word_tag(w)
            if certain:
                info = view.symbol(result.symbols[f][w], tag)
                if tag != frame.TAG_AM:
                    stored.append((f, w))
                if info["matches"]:
                    matches.append((f, w))
            else:
                info = top.blank(tag)
            row.append(view.packed(info, certain))
        result.info.append(row)
    # A match of kind 0 does not depend on MTP lock, so only the other kinds are kept off these headers.
    locked_kinds = sum(1 << k for k, comparator in enumerate(comparators) if comparator.kind != top.KIND_DATA)
    for info in view.lock_headers:
        if info["act"] or info["matches"] & locked_kinds:
            raise CaseError("%s: an MTP header that gains MTP lock carries ACT or a match" % case.name)

    # capture
    result.match_count = len(matches)
    if case.comparator_plan:
        target = case.comparator_plan[0][3]
        if not matches or matches[0] != tuple(target):
            raise CaseError("%s: first match at %s, expected %s" % (case.name, matches[:1], target))
        result.trigger = matches[0]
        trigger_index = stored.index(result.trigger)
        result.capture = top.capture(stored, trigger_index, case.post_trigger_count)
        result.trace_exact = True
    else:
        if matches:
            raise CaseError("%s: a match without comparators" % case.name)
        result.trigger = (0, 0)
        result.capture = {"trigger_addr": 0, "write_addr": 0, "status": 0, "last": 0}
        result.trace_exact = False

    # counters
    result.last_event_frame = max(case.event_frames) if case.event_frames else 0
    if result.last_event_frame > frames - 1 - CLEAN_TAIL_FRAMES:
        raise CaseError("%s: fewer than four clean frames at the end" % case.name)
    f, w = case.link.first_act_word()
    first_bit = frame0s[0] + f * frame.FRAME_BITS + frame.payload_bit_position(32 * w)
    result.alloc_deadline_word = first_bit // frame.WORD_BITS
    return result


# OVERLAP OF RX RESETS WITH A RING RESET
# A held lane locks and decodes while ring_rst_n is low, but its FIFOs take nothing until the
# configuration copy lands. The first word taken after that is a gap word, so a frame's AM
# reaches deskew only if another word was written between the landing and the AM.

def frame_start_word(frame0, f):
    return (frame0 + f * frame.FRAME_BITS) // frame.WORD_BITS


def am_word(frame0, f, first_after_lock):
    late = frame0 % frame.WORD_BITS >= LATE_BIT_OFFSET
    return frame_start_word(frame0, f) + OUTPUT_LATENCY_WORDS + int(first_after_lock) + int(late)


def pushed_before(frame0, f, word):
    # The last word of frame f leaves the lane about one frame after its AM.
    return frame_start_word(frame0, f) + OUTPUT_LATENCY_WORDS + frame.FRAME_WORDS < word


def landing_window(overlap, frame0s):
    if overlap.window is None:
        return tuple(overlap.ring_word + words for words in LANDING_AFTER_RING_WORDS)
    am = am_word(frame0s[0], overlap.aimed_frame, overlap.lane0_first_after_lock(overlap.aimed_frame))
    return am + overlap.window[0], am + overlap.window[1]


def am_reaches_deskew(overlap, frame0s, k, f):
    """Whether lane k's AM of frame f reaches deskew once the hold ends: True, False, or None where
    the landing window leaves it open."""
    first, last = overlap.landing
    held = k in overlap.lanes
    if held and f < overlap.first_frame:
        return False
    first_after_lock = held and f == overlap.first_frame
    am = am_word(frame0s[k], f, first_after_lock)
    if not held:
        # A lane that kept running shows its AM to deskew only after the held lanes are ready.
        if am > last + DESKEW_MARGIN_WORDS:
            return True
        if am <= first - RUNNING_AM_DISCARD_WORDS:
            return False
        return None
    # Lanes other than lane 0 land up to one rx cycle later.
    lead = (GAP_LEAD_WORDS, GAP_LEAD_WORDS) if first_after_lock else LAST_WORD_LEAD_WORDS
    if am - lead[1] > last + int(k != 0):
        return True
    if am - lead[0] <= first:
        return False
    return None


def resume_frame(case, overlap, frame0s):
    for f in range(overlap.first_frame, case.frames):
        reached = [am_reaches_deskew(overlap, frame0s, k, f) for k in range(LANES)]
        if False in reached:
            continue
        if None in reached:
            raise CaseError("%s: the landing after frame %d may or may not take the AMs of frame %d"
                            % (case.name, overlap.reset_frame, f))
        return f
    raise CaseError("%s: no frame after the hold at frame %d" % (case.name, overlap.reset_frame))


def event_word(frame0, event):
    f, _, position = event
    return frame_start_word(frame0, f) + OUTPUT_LATENCY_WORDS - 12 + position


def overlap_lanes(case, line, frame0s):
    for overlap_case in case.overlaps:
        for k in overlap_case.lanes:
            if first_frame_after(line[k], frame0s[k], overlap_case.release_words[k]) != overlap_case.first_frame:
                raise CaseError("%s lane %d: no longer outputs from frame %d after its release"
                                % (case.name, k, overlap_case.first_frame))
        overlap_case.landing = landing_window(overlap_case, frame0s)
        overlap_case.resume_frame = resume_frame(case, overlap_case, frame0s)

    lanes = []
    for k in range(LANES):
        bits, frame0, seed = line[k], frame0s[k], case.seeds[k]
        holds = [h for h in case.overlaps if k in h.lanes]
        starts = [0] + [h.release_words[k] for h in holds]
        ends = [h.assert_word for h in holds] + [len(bits) // frame.WORD_BITS]
        combined = lane.LaneResult()
        for index, (start, end) in enumerate(zip(starts, ends)):
            first_bit = start * frame.WORD_BITS - SEARCH_BACK_BITS if start else 0
            received = lane.receive(bits[:end * frame.WORD_BITS], first_bit, frame0, seed)
            last_piece = index == len(holds)
            landing = holds[index - 1].landing if index else None
            for f, output in received.frames.items():
                if last_piece or pushed_before(frame0, f, end):
                    combined.frames[f] = output
            for event in received.events:
                f = event[0]
                if not last_piece and not pushed_before(frame0, f, end):
                    raise CaseError("%s lane %d: event of frame %d around a reset" % (case.name, k, f))
                posted = event_word(frame0, event)
                if landing and landing[0] - WINDOW_MARGIN_WORDS < posted < landing[1] + WINDOW_MARGIN_WORDS:
                    raise CaseError("%s lane %d: event of frame %d near the end of a hold" % (case.name, k, f))

                # Events written before the copy lands are refused, and not counted as dropped.
                if landing is None or posted > landing[1]:
                    combined.count(event)
            if last_piece:
                combined.corrected = received.corrected
                combined.uncorrectable = received.uncorrectable
        lanes.append(combined)
    return lanes


def overlap_presentation(case, whole, frame0s):
    frames = len(whole)
    presented = set()
    first = 0
    for overlap_case in case.overlaps:
        for f in range(first, frames):
            if all(pushed_before(frame0s[k], f, overlap_case.assert_word) for k in range(LANES)):
                presented.add(f)
        first = overlap_case.resume_frame
    presented |= set(range(first, frames))
    state = [("certain" if f in presented and whole[f] == 0xF else None) for f in range(frames)]
    alignments = [f for f in range(frames) if state[f] == "certain" and (f == 0 or state[f - 1] != "certain")]
    return state, alignments
