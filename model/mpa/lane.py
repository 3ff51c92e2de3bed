from . import frame
from . import rs

LOCK_VALID_HEADERS = 16
UNLOCK_INVALID_HEADERS = 4
HISTOGRAM_WORDS = 128


class LaneModelError(Exception):
    pass


# BLOCK SYNC

# Neither the block that completes the lock count nor the one that loses lock is passed on, so a
# frame is whole only when all 30 of its blocks arrive inside one lock.
def block_sync(bits, start):
    position = start
    locked = False
    count = 0
    while position + frame.BLOCK_BITS <= len(bits):
        header = frame.header_value(bits, position)
        valid = frame.header_valid(header)

        if not locked:
            if valid:
                count += 1
                position += frame.BLOCK_BITS
                if count == LOCK_VALID_HEADERS:
                    locked = True
                    count = 0
                    yield ("lock", position - frame.BLOCK_BITS)
            else:
                count = 0
                position += frame.BLOCK_BITS + 1
            continue

        if valid:
            count = 0
        else:
            count += 1
            if count == UNLOCK_INVALID_HEADERS:
                locked = False
                count = 0
                yield ("loss", position)
                position += frame.BLOCK_BITS + 1
                continue
        yield ("block", position, header)
        position += frame.BLOCK_BITS


def first_lock(bits, start, memo):
    position = start
    count = 0
    visited = []
    result = None
    while position + frame.BLOCK_BITS <= len(bits):
        if count == 0 and position in memo:
            result = memo[position]
            break
        if count == 0:
            visited.append(position)
        if frame.header_valid(frame.header_value(bits, position)):
            count += 1
            if count == LOCK_VALID_HEADERS:
                result = position
                break
            position += frame.BLOCK_BITS
        else:
            count = 0
            position += frame.BLOCK_BITS + 1
    for p in visited:
        memo[p] = result
    return result


# FRAME LOCK AND DECODE

class LaneResult:
    def __init__(self):
        self.frames = {}
        self.corrected = 0
        self.uncorrectable = 0
        self.lock_losses = 0
        self.overflows = 0
        self.event_drops = 0
        self.events = []
        self.histogram = [[0, 0] for _ in range(HISTOGRAM_WORDS)]
        self.block_locks = []
        self.block_losses = []
        self.lane_lock_falls = []

    def drops(self):
        return min(self.lock_losses, 0xFFFF) | min(self.overflows, 0xFF) << 16 | min(self.event_drops, 0xFF) << 24

    def count(self, event):
        self.events.append(event)
        position = event[2]
        self.histogram[position // 2][position % 2] += 1


def receive(bits, start, frame0, seed, correct_enable=True):
    result = LaneResult()
    frame_locked = False
    block_index = 0
    frame_start = None

    def fall(position):
        result.lock_losses += 1
        result.lane_lock_falls.append(position)

    for item in block_sync(bits, start):
        kind, position = item[0], item[1]
        if kind == "lock":
            result.block_locks.append(position)
            continue
        if kind == "loss":
            result.block_losses.append(position)
            if frame_locked:
                frame_locked = False
                fall(position)
            continue

        header = item[2]
        if not frame_locked:
            if header == frame.HEADER_CONTROL:
                frame_locked = True
                block_index = 0
                frame_start = position
            continue

        block_index = (block_index + 1) % frame.BLOCKS
        if header == frame.HEADER_CONTROL and block_index != 0:
            frame_locked = False
            fall(position)
            continue
        if header == frame.HEADER_DATA and block_index == 0:
            frame_locked = False
            fall(position)
            continue
        if block_index == 0:
            frame_start = position
        if block_index == frame.BLOCKS - 1:
            _frame(result, bits, frame_start, frame0, seed, correct_enable)
    return result


def _frame(result, bits, start, frame0, seed, correct_enable):
    number, remainder = divmod(start - frame0, frame.FRAME_BITS)
    if remainder or number < 0:
        raise LaneModelError("frame lock at bit %d is off the frame grid" % start)
    corrected, decisions = frame.decode(bits[start:start + frame.FRAME_BITS], correct_enable)
    statuses = [status for status, _, _ in decisions]
    result.corrected += statuses.count(rs.CORRECTED)
    result.uncorrectable += statuses.count(rs.UNCORRECTABLE)

    # events in read-out order, A ahead of B
    fixed = [{p for p, _ in corrections} if status == rs.CORRECTED else set()
             for status, corrections, _ in decisions]
    for position in range(frame.FRAME_WORDS):
        for which in (0, 1):
            if position in fixed[which]:
                result.count((number, which, position))

    result.frames[number] = {
        "words": frame.payload_words(corrected, seed),
        "status": statuses,
    }


# HELD LANES

def first_frame(bits, start, frame0):
    """The first frame that the lane outputs when its search starts at bit start."""
    locked = False
    for item in block_sync(bits, start):
        if item[0] == "lock":
            locked = True
            continue
        if item[0] == "loss":
            locked = False
            continue
        if locked and item[2] == frame.HEADER_CONTROL:
            number, remainder = divmod(item[1] - frame0, frame.FRAME_BITS)
            if remainder:
                raise LaneModelError("frame lock at bit %d is off the frame grid" % item[1])
            return number
    return None
