from . import frame

MTP_SLOTS = 64
MTP_SYNC = 0xC35A96
SDP_START = 0x5C
TRACE_ENTRIES = 2048
NUM_TRIGGERS = 2

KIND_DATA = 0
KIND_MTP_HEADER = 1
KIND_SDP_HEADER = 2
KIND_VC_DATA = 3

STATE_STOPPED = 3


def lane_word(symbol, lane):
    return (symbol >> (32 * lane)) & 0xFFFFFFFF


def link_symbol(words):
    value = 0
    for lane, word in enumerate(words):
        value |= word << (32 * lane)
    return value


class Comparator:
    def __init__(self, enable=False, kind=KIND_DATA, vc=0, pattern=0, mask=0):
        self.enable = enable
        self.kind = kind
        self.vc = vc
        self.pattern = pattern
        self.mask = mask

    def control(self):
        return int(self.enable) | (self.kind << 1) | (self.vc << 8)

    def matches(self, symbol, info):
        if not self.enable or info["tag"] != frame.TAG_DATA:
            return False
        if (symbol ^ self.pattern) & self.mask:
            return False
        if self.kind == KIND_DATA:
            return True
        if self.kind == KIND_MTP_HEADER:
            return info["mtp_header"]
        if self.kind == KIND_SDP_HEADER:
            return info["sdp_header"] and (self.vc == 0 or info["vc"] == self.vc)
        return info["slot_valid"] and info["slot"] != 0 and info["vc"] == self.vc


# DESKEW

# A lane that loses lock still delivers every frame that it received whole, and the link breaks
# where its first damaged frame begins. Deskew then aligns on the first frame that every lane
# outputs whole again, so a frame is presented exactly when every lane outputs it whole.
def presentation(whole_masks):
    state = ["certain" if mask == 0xF else None for mask in whole_masks]
    alignments = [f for f in range(len(state)) if state[f] and (f == 0 or not state[f - 1])]
    return state, alignments


# MTP TRACKING AND MATCHING

def blank(tag):
    return {"tag": tag, "slot": 0, "slot_valid": False, "mtp_header": False, "sdp_header": False,
            "act": False, "vc": 0, "matches": 0}


class LinkView:
    def __init__(self, allocation, comparators):
        self.pending = list(allocation)
        self.active = [0] * MTP_SLOTS
        self.comparators = comparators
        self.mtp_locked = False
        self.slot = 0
        self.apply_pending = False
        self.lock_headers = []

    def realign(self):
        self.mtp_locked = False

    def symbol(self, value, tag):
        info = blank(tag)
        if tag == frame.TAG_DATA:
            self._track(value, info)
        for k, comparator in enumerate(self.comparators):
            if comparator.matches(value, info):
                info["matches"] |= 1 << k
        return info

    def _track(self, value, info):
        lane0 = lane_word(value, 0)
        sync = (lane0 >> 8) == MTP_SYNC
        if not self.mtp_locked:
            if not sync:
                return
            self.mtp_locked = True
            self.slot = 0
            self.lock_headers.append(info)
        else:
            self.slot = (self.slot + 1) % MTP_SLOTS
            if self.slot == 0 and not sync:
                self.mtp_locked = False
                return

        info["slot"] = self.slot
        info["slot_valid"] = True
        if self.slot == 0:
            info["mtp_header"] = True
            if self.apply_pending:
                self.active = list(self.pending)
                self.apply_pending = False
            if lane0 & 1:
                info["act"] = True
                self.apply_pending = True
            return
        info["vc"] = self.active[self.slot]
        info["sdp_header"] = info["vc"] != 0 and (lane0 >> 24) == SDP_START

    def packed(self, info, presented):
        return (info["slot"]
                | int(info["slot_valid"]) << 6
                | int(info["mtp_header"]) << 7
                | int(info["sdp_header"]) << 8
                | int(info["act"]) << 9
                | info["vc"] << 10
                | info["matches"] << 16
                | int(presented) << 24
                | int(info["tag"] in (frame.TAG_DATA, frame.TAG_CONTROL)) << 25)


# TRACE

def capture(stored, trigger, post_trigger_count, arm=0, depth=TRACE_ENTRIES):
    if not arm <= trigger:
        raise ValueError("trigger ahead of the arm point")
    last = trigger + post_trigger_count
    if last >= len(stored):
        raise ValueError("capture does not stop within the stream")
    entries = {}
    for index in range(arm, last + 1):
        entries[(index - arm) % depth] = stored[index]
    written = last + 1 - arm
    wrapped = written >= depth
    status = STATE_STOPPED | int(wrapped) << 2 | 1 << 3
    return {
        "entries": entries,
        "trigger_addr": (trigger - arm) % depth,
        "write_addr": written % depth,
        "wrapped": wrapped,
        "status": status,
        "last": last,
    }
