import pathlib
import random
import subprocess
import sys
import tempfile
import unittest

from model.mpa import cases
from model.mpa import frame
from model.mpa import gf
from model.mpa import lane
from model.mpa import rs
from model.mpa import scrambler
from model.mpa import top

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


def random_codeword(rng):
    return rs.encode([rng.randrange(gf.SIZE) for _ in range(rs.MESSAGE)])


def add_errors(word, errors):
    received = list(word)
    for position, value in errors:
        received[position] ^= value
    return received


def exhaustive_decode(syndrome):
    # Bounded-distance decoding by trying every single and double error location, kept apart from
    # the closed-form rule on purpose.
    if not any(syndrome):
        return []
    locations = [rs.position_to_location(p) for p in range(rs.SYMBOLS)]
    s0, s1, s2, s3 = syndrome
    for p, x in enumerate(locations):
        if s0 and gf.mul(s0, x) == s1 and gf.mul(s1, x) == s2 and gf.mul(s2, x) == s3:
            return [(p, s0)]
    for p1 in range(rs.SYMBOLS):
        x1 = locations[p1]
        for p2 in range(p1 + 1, rs.SYMBOLS):
            x2 = locations[p2]
            y1 = gf.div(s1 ^ gf.mul(s0, x2), x1 ^ x2)
            y2 = s0 ^ y1
            if not y1 or not y2:
                continue
            if all(gf.mul(y1, gf.power(x1, j)) ^ gf.mul(y2, gf.power(x2, j)) == syndrome[j] for j in (2, 3)):
                return [(p1, y1), (p2, y2)]
    return None


class FieldTest(unittest.TestCase):
    def test_alpha_is_primitive(self):
        seen = {gf.alpha(i) for i in range(gf.ORDER)}
        self.assertEqual(len(seen), gf.ORDER)
        self.assertEqual(gf.alpha(gf.ORDER), 1)

    def test_polynomial(self):
        self.assertEqual(gf.alpha(10), 0b1001)

    def test_inverse(self):
        for a in range(1, gf.SIZE):
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)


class CodeTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(7)

    def test_generator_roots(self):
        for j in range(rs.PARITY):
            value = 0
            for coefficient in rs.GENERATOR:
                value = gf.mul(value, gf.alpha(j)) ^ coefficient
            self.assertEqual(value, 0)

    def test_codewords_have_zero_syndromes(self):
        for _ in range(50):
            word = random_codeword(self.rng)
            self.assertEqual(rs.syndromes(word), (0, 0, 0, 0))
            self.assertEqual(rs.decode(word)[0], rs.CLEAN)

    def test_systematic(self):
        message = [self.rng.randrange(gf.SIZE) for _ in range(rs.MESSAGE)]
        self.assertEqual(rs.encode(message)[:rs.MESSAGE], message)

    def test_every_single_error(self):
        word = random_codeword(self.rng)
        for position in range(rs.SYMBOLS):
            for value in (1, 0x3FF, self.rng.randrange(1, gf.SIZE)):
                status, corrected, corrections, _ = rs.decode(add_errors(word, [(position, value)]))
                self.assertEqual(status, rs.CORRECTED)
                self.assertEqual(corrected, word)
                self.assertEqual(corrections, [(position, value)])

    def test_double_errors(self):
        word = random_codeword(self.rng)
        pairs = [(0, 197), (0, 1), (196, 197), (97, 98)]
        pairs += [tuple(sorted(self.rng.sample(range(rs.SYMBOLS), 2))) for _ in range(2000)]
        for first, second in pairs:
            errors = [(first, self.rng.randrange(1, gf.SIZE)), (second, self.rng.randrange(1, gf.SIZE))]
            status, corrected, corrections, _ = rs.decode(add_errors(word, errors))
            self.assertEqual(status, rs.CORRECTED)
            self.assertEqual(corrected, word)
            self.assertEqual(corrections, errors)

    def test_special_syndromes(self):
        self.assertEqual(rs.decide((1, 1, 1, 0)), (rs.UNCORRECTABLE, []))
        self.assertEqual(rs.decide((0, 0, 0, 1)), (rs.UNCORRECTABLE, []))
        for syndrome in ((1, 1, 1, 0), (0, 0, 0, 1)):
            pattern = cases.syndrome_pattern(self.rng, 0, syndrome)
            word = random_codeword(self.rng)
            received = add_errors(word, pattern)
            status, corrected, corrections, found = rs.decode(received)
            self.assertEqual(found, syndrome)
            self.assertEqual(status, rs.UNCORRECTABLE)
            self.assertEqual(corrected, received)
            self.assertIsNone(exhaustive_decode(syndrome))

    def test_three_errors_follow_the_rule(self):
        outcomes = set()
        word = random_codeword(self.rng)
        for _ in range(12):
            errors = [(p, self.rng.randrange(1, gf.SIZE)) for p in self.rng.sample(range(rs.SYMBOLS), 3)]
            received = add_errors(word, errors)
            status, corrected, corrections, syndrome = rs.decode(received)
            expected = exhaustive_decode(syndrome)
            if expected is None:
                self.assertEqual(status, rs.UNCORRECTABLE)
                self.assertEqual(corrected, received)
            else:
                self.assertEqual(status, rs.CORRECTED)
                self.assertEqual(corrections, expected)
                self.assertEqual(rs.syndromes(corrected), (0, 0, 0, 0))
            outcomes.add(status)
        self.assertIn(rs.UNCORRECTABLE, outcomes)

    def test_miscorrection(self):
        word = random_codeword(self.rng)
        pattern = cases.miscorrection(self.rng, 0)
        status, corrected, corrections, syndrome = rs.decode(add_errors(word, pattern))
        self.assertEqual(status, rs.CORRECTED)
        self.assertNotEqual(corrected, word)
        self.assertEqual(corrections, exhaustive_decode(syndrome))
        self.assertEqual(sum(a != b for a, b in zip(corrected, word)), 5)

    def test_exhaustive_decoder_agrees_on_double_errors(self):
        syndrome = rs.syndromes(add_errors([0] * rs.SYMBOLS, [(5, 17), (190, 999)]))
        self.assertEqual(exhaustive_decode(syndrome), [(5, 17), (190, 999)])


class ScramblerTest(unittest.TestCase):
    def test_first_bits_are_the_seed(self):
        seed = scrambler.default_seed(0)
        bits = scrambler.keystream(seed, 23)
        self.assertEqual(bits, [(seed >> (22 - i)) & 1 for i in range(23)])

    def test_recurrence(self):
        bits = scrambler.keystream(scrambler.default_seed(3), 400)
        for n in range(len(bits) - 23):
            expected = bits[n] ^ bits[n + 2] ^ bits[n + 7] ^ bits[n + 15] ^ bits[n + 18] ^ bits[n + 21]
            self.assertEqual(bits[n + 23], expected)

    def test_lane_seeds(self):
        self.assertEqual([scrambler.default_seed(k) for k in range(4)],
                         [0x1DBFBC, 0x15BFBC, 0x0DBFBC, 0x05BFBC])


class FrameTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(11)
        self.words = [self.rng.getrandbits(32) for _ in range(frame.PAYLOAD_WORDS)]
        self.bits = frame.build(self.words, scrambler.default_seed(1))

    def test_headers(self):
        values = [frame.header_value(self.bits, b * frame.BLOCK_BITS) for b in range(frame.BLOCKS)]
        self.assertEqual(values, [frame.HEADER_CONTROL] + [frame.HEADER_DATA] * 29)
        self.assertEqual(self.bits[0:4], [0, 0, 1, 1])
        self.assertEqual(self.bits[132:136], [1, 1, 0, 0])

    def test_codewords(self):
        for which in (0, 1):
            self.assertEqual(rs.syndromes(frame.codeword(self.bits, which)), (0, 0, 0, 0))

    def test_parity_is_the_end_of_block_29(self):
        self.assertEqual(frame.payload_bit_position(frame.PARITY_START), 3880)
        self.assertEqual(frame.FRAME_BITS - 3880, 80)

    def test_payload_round_trip(self):
        self.assertEqual(frame.payload_words(self.bits, scrambler.default_seed(1)), self.words)
        self.assertNotEqual(frame.payload_words(self.bits, scrambler.default_seed(2)), self.words)

    def test_scrambled_on_the_line(self):
        first = sum(self.bits[4 + t] << t for t in range(32))
        self.assertNotEqual(first, self.words[0])

    def test_tags(self):
        self.assertEqual([frame.word_tag(w) for w in (0, 1, 3, 4, 116)], [2, 1, 1, 0, 0])


def headers_stream(headers, offset):
    # An alternating fill keeps every window off the block grid from reading as a valid header.
    bits = [0] * offset
    for value in headers:
        block = [(i + 1) % 2 for i in range(frame.BLOCK_BITS)]
        block[0:4] = frame.header_bits(value)
        bits += block
    return bits


class BlockSyncTest(unittest.TestCase):
    def test_lock_after_sixteen_valid_headers(self):
        bits = headers_stream([frame.HEADER_DATA] * 40, 0)
        events = list(lane.block_sync(bits, 0))
        self.assertEqual(events[0], ("lock", 15 * frame.BLOCK_BITS))
        self.assertEqual(events[1][:2], ("block", 16 * frame.BLOCK_BITS))

    def test_slip_one_bit(self):
        bits = headers_stream([frame.HEADER_DATA] * 40, 1)
        events = list(lane.block_sync(bits, 0))
        self.assertEqual(events[0], ("lock", 1 + 15 * frame.BLOCK_BITS + frame.BLOCK_BITS))

    def test_three_invalid_keep_lock_four_lose_it(self):
        headers = [frame.HEADER_DATA] * 20 + [0, 0, 0] + [frame.HEADER_DATA] + [0, 0, 0, 0] + [frame.HEADER_DATA] * 4
        events = list(lane.block_sync(headers_stream(headers, 0), 0))
        losses = [e for e in events if e[0] == "loss"]
        self.assertEqual(losses, [("loss", 27 * frame.BLOCK_BITS)])
        blocks = [e for e in events if e[0] == "block"]
        self.assertIn(("block", 20 * frame.BLOCK_BITS, 0), blocks)

    def test_invalid_header_restarts_the_count(self):
        headers = [frame.HEADER_DATA] * 15 + [0x5] + [frame.HEADER_DATA] * 160
        events = list(lane.block_sync(headers_stream(headers, 0), 0))
        slips = frame.BLOCK_BITS
        first_on_grid = 15 * frame.BLOCK_BITS + slips * (frame.BLOCK_BITS + 1)
        self.assertEqual(events[0], ("lock", first_on_grid + 15 * frame.BLOCK_BITS))


class LaneTest(unittest.TestCase):
    def test_events_and_counters(self):
        case = cases.Case("unit", 6, 5, (0, 0, 0, 0), (3, 3, 3, 3))
        case.symbol_errors(0, 2, 0, [(40, 5)])
        case.symbol_errors(0, 2, 1, [(40, 9), (100, 1)])
        case.symbol_errors(0, 3, 1, [(10, 1), (11, 2), (12, 3)])
        words = cases.OVERHEAD_WORDS + case.frames * frame.FRAME_WORDS
        bits, frame0 = cases.line_bits(case, 0, words)
        received = lane.receive(bits, 0, frame0, case.seeds[0])
        self.assertEqual(sorted(received.frames), list(range(case.frames)))
        self.assertEqual(received.events, [(2, 0, 40), (2, 1, 40), (2, 1, 100)])
        self.assertEqual(received.histogram[20], [2, 0])
        self.assertEqual(received.histogram[50], [1, 0])
        self.assertEqual((received.corrected, received.uncorrectable), (2, 1))
        self.assertEqual(received.frames[3]["status"], [rs.CLEAN, rs.UNCORRECTABLE])
        for f in range(case.frames):
            words = received.frames[f]["words"]
            if f == 3:
                self.assertNotEqual(words, case.link.lane_words(f, 0))
            else:
                self.assertEqual(words, case.link.lane_words(f, 0))


    def test_phases_case_pairs_every_event_fifo_entry(self):
        # A pair at write pointer phase p puts its second event into entry p + 1. A lost second
        # write shows in the histogram only where that entry held another position before.
        result = cases.run(cases.phases())
        for k, received in enumerate(result.lanes):
            events = received.events
            shown = set()
            index = 0
            while index < len(events):
                f, _, position = events[index]
                paired = index + 1 < len(events) and events[index + 1][0::2] == (f, position)
                if paired and index >= 7 and events[index - 7][2] != position:
                    shown.add(index % 8)
                index += 2 if paired else 1
            self.assertEqual(shown, set(range(8)), "lane %d" % k)
            self.assertEqual(received.drops(), 0)

class HeldLaneTest(unittest.TestCase):
    def test_first_frame_after_a_release(self):
        case = cases.Case("unit", 6, 5, (0, 0, 0, 0), (3, 3, 3, 3))
        words = cases.OVERHEAD_WORDS + case.frames * frame.FRAME_WORDS
        bits, frame0 = cases.line_bits(case, 0, words)
        self.assertEqual(lane.first_frame(bits, 0, frame0), 0)
        # Sixteen headers from the start of frame 2 lock within it, so frame 3 is the first whole one.
        self.assertEqual(lane.first_frame(bits, frame0 + 2 * frame.FRAME_BITS, frame0), 3)

    def test_landing_decides_the_first_am(self):
        hold = cases.Overlap(0, (0,), aim_frames=1)
        hold.first_frame = 5
        hold.aimed_frame = 6
        frame0s = [k * 22 * frame.WORD_BITS for k in range(cases.LANES)]
        am = cases.am_word(frame0s[0], 6, False)
        hold.landing = (am - 21, am - 12)
        self.assertTrue(cases.am_reaches_deskew(hold, frame0s, 0, 6))
        self.assertFalse(cases.am_reaches_deskew(hold, frame0s, 0, 5))
        hold.landing = (am - 6, am + 3)
        self.assertFalse(cases.am_reaches_deskew(hold, frame0s, 0, 6))
        hold.landing = (am - 10, am - 1)
        self.assertIsNone(cases.am_reaches_deskew(hold, frame0s, 0, 6))

        # A lane that kept running shows the AM only once the held lane is ready.
        hold.landing = (am - 21, am - 12)
        self.assertTrue(cases.am_reaches_deskew(hold, frame0s, 1, 6))
        self.assertFalse(cases.am_reaches_deskew(hold, frame0s, 1, 5))

    def test_running_lane_ahead_of_the_landing(self):
        hold = cases.Overlap(0, (1,), aim_frames=1)
        hold.first_frame = 5
        hold.aimed_frame = 6
        frame0s = [k * 22 * frame.WORD_BITS for k in range(cases.LANES)]
        am = cases.am_word(frame0s[0], 6, False)

        # Lane 0's AM goes before lane 1 is ready, and lane 1 still takes its own AM.
        hold.landing = (am + 6, am + 12)
        self.assertFalse(cases.am_reaches_deskew(hold, frame0s, 0, 6))
        self.assertTrue(cases.am_reaches_deskew(hold, frame0s, 1, 6))
        self.assertTrue(cases.am_reaches_deskew(hold, frame0s, 0, 7))
        hold.landing = (am + 1, am + 7)
        self.assertIsNone(cases.am_reaches_deskew(hold, frame0s, 0, 6))

    def test_overlap_releases_give_one_first_frame(self):
        case = cases.overlap()
        words = cases.OVERHEAD_WORDS + case.frames * frame.FRAME_WORDS
        for k in range(cases.LANES):
            bits, frame0 = cases.line_bits(case, k, words)
            for overlap in case.overlaps:
                if k in overlap.lanes:
                    self.assertGreater(overlap.release_words[k] - overlap.assert_word, cases.OVERLAP_RESET_WORDS - 1)
                    self.assertEqual(cases.first_frame_after(bits, frame0, overlap.release_words[k]),
                                     overlap.first_frame)

    def test_overlap_resumes_and_drops_nothing(self):
        result = cases.run(cases.overlap())
        short, long, taken, lost, alone = result.case.overlaps
        self.assertEqual(short.resume_frame, short.first_frame + 1)
        self.assertEqual(taken.resume_frame, taken.aimed_frame)
        self.assertEqual(lost.resume_frame, lost.aimed_frame + 1)
        self.assertEqual(alone.resume_frame, alone.aimed_frame + 1)
        self.assertEqual([received.drops() for received in result.lanes], [0] * cases.LANES)
        self.assertNotIn(short.first_frame, result.alignments)

    def test_lane2_hold_resumes_after_the_aimed_frame(self):
        result = cases.run(cases.lane2_hold())
        hold, = result.case.overlaps
        self.assertEqual(hold.lanes, (2,))
        self.assertEqual(hold.resume_frame, hold.aimed_frame + 1)
        self.assertEqual(result.alignments, [0, hold.resume_frame])
        self.assertEqual([received.drops() for received in result.lanes], [0] * cases.LANES)


class TopTest(unittest.TestCase):
    def test_capture_addresses(self):
        stored = list(range(5000))
        result = top.capture(stored, 3000, 100)
        self.assertEqual(result["trigger_addr"], 3000 % 2048)
        self.assertEqual(result["write_addr"], 3101 % 2048)
        self.assertEqual(result["status"], 0b1111)
        self.assertEqual(result["entries"][3000 % 2048], 3000)
        small = top.capture(stored, 10, 5)
        self.assertEqual((small["write_addr"], small["status"]), (16, 0b1011))
        late = top.capture(stored, 1000, 20, arm=990)
        self.assertEqual((late["trigger_addr"], late["write_addr"]), (10, 31))
        self.assertEqual(late["entries"][0], 990)

    def test_frames_ahead_of_a_lock_loss_are_presented(self):
        state, alignments = top.presentation([0xF, 0xF, 0xF, 0xD, 0xD, 0xF, 0xF])
        self.assertEqual(state, ["certain"] * 3 + [None] * 2 + ["certain"] * 2)
        self.assertEqual(alignments, [0, 5])

    def test_lockloss_breaks_at_the_damaged_frames(self):
        result = cases.run(cases.lockloss())
        damaged = [f for _, f, _ in cases.LOCKLOSS_LOSSES]
        for f in damaged:
            self.assertEqual(result.whole[f - 1], 0xF)
            self.assertEqual(result.presentation[f - 1], "certain")
            self.assertIsNone(result.presentation[f])
        self.assertEqual(len(result.alignments), len(damaged) + 1)

    def test_frame_lock_loss_keeps_block_lock(self):
        result = cases.run(cases.framelock())
        self.assertEqual(cases.skew_bits(result.case), cases.LOWRATE_SKEW_BITS)
        for k, f, block in cases.FRAMELOCK_LOSSES:
            self.assertNotEqual(k, 0)
            self.assertNotIn(f, result.lanes[k].frames)
            self.assertIn(f - 1, result.lanes[k].frames)
            self.assertIn(f + 1, result.lanes[k].frames)
            self.assertEqual(result.presentation[f - 1], "certain")
            self.assertIsNone(result.presentation[f])
            self.assertEqual(result.presentation[f + 1], "certain")
        self.assertEqual({block == 0 for _, _, block in cases.FRAMELOCK_LOSSES}, {True, False})
        damaged = [f for _, f, _ in cases.FRAMELOCK_LOSSES]
        self.assertTrue(all(later - earlier >= 3 for earlier, later in zip(damaged, damaged[1:])))
        for k, received in enumerate(result.lanes):
            self.assertEqual(received.block_losses, [])
            expected = sum(1 for lane_number, _, _ in cases.FRAMELOCK_LOSSES if lane_number == k)
            expected += sum((first == k) + (second == k) for first, second, _ in cases.FRAMELOCK_PAIRS)
            self.assertEqual(received.drops(), expected)
        self.assertEqual(len(result.alignments), len(cases.FRAMELOCK_LOSSES) + len(cases.FRAMELOCK_PAIRS) + 1)

    def test_frame_lock_pairs_break_the_link_once(self):
        result = cases.run(cases.framelock())
        last_alone = max(f for _, f, _ in cases.FRAMELOCK_LOSSES)
        firsts = [f for _, _, f in cases.FRAMELOCK_PAIRS]
        self.assertGreater(firsts[0], last_alone + 3)
        self.assertTrue(all(later - earlier >= 4 for earlier, later in zip(firsts, firsts[1:])))
        for first, second, f in cases.FRAMELOCK_PAIRS:
            self.assertNotEqual(first, second)
            self.assertNotIn(f, result.lanes[first].frames)
            self.assertIn(f + 1, result.lanes[first].frames)
            self.assertIn(f, result.lanes[second].frames)
            self.assertNotIn(f + 1, result.lanes[second].frames)
            self.assertEqual(result.presentation[f - 1], "certain")
            self.assertIsNone(result.presentation[f])
            self.assertIsNone(result.presentation[f + 1])
            self.assertEqual(result.presentation[f + 2], "certain")
            self.assertIn(f + 2, result.alignments)

        lines = [s * frame.WORD_BITS + o for s, o in zip(result.case.skew, result.case.offsets)]
        earliest = lines.index(min(lines))
        latest = lines.index(max(lines))
        pairs = {(first, second) for first, second, _ in cases.FRAMELOCK_PAIRS}
        self.assertEqual(len(pairs), len(cases.FRAMELOCK_PAIRS))
        self.assertTrue(any(latest not in pair for pair in pairs))
        self.assertIn(earliest, {first for first, _ in pairs})

    def test_twoloss_presents_the_frames_between(self):
        result = cases.run(cases.twoloss())
        self.assertLess(cases.skew_bits(result.case), cases.TWOLOSS_SKEW_BITS)
        for first, second, f, distance in cases.TWOLOSS_PAIRS:
            self.assertNotEqual(first, second)
            self.assertIsNone(result.presentation[f])
            self.assertIsNone(result.presentation[f + distance])
            for between in range(f + 1, f + distance):
                self.assertEqual(result.whole[between], 0xF)
                self.assertEqual(result.presentation[between], "certain")
            self.assertIn(f + 1, result.alignments)
        self.assertIn(3, {distance for _, _, _, distance in cases.TWOLOSS_PAIRS})
        self.assertEqual(len({(first, second) for first, second, _, _ in cases.TWOLOSS_PAIRS}),
                         len(cases.TWOLOSS_PAIRS))

    def test_lowrate_skew_is_four_blocks(self):
        case = cases.lowrate()
        starts = [s * frame.WORD_BITS + o for s, o in zip(case.skew, case.offsets)]
        self.assertEqual(max(starts) - min(starts), 4 * frame.BLOCK_BITS)

    def test_act_applies_from_the_next_mtp(self):
        allocation = [0] * top.MTP_SLOTS
        allocation[3] = 7
        view = top.LinkView(allocation, [])
        header = top.MTP_SYNC << 8
        infos = []
        for mtp in range(3):
            for slot in range(top.MTP_SLOTS):
                value = header | int(mtp == 0) if slot == 0 else 0
                infos.append(view.symbol(value, frame.TAG_DATA))
        self.assertTrue(infos[0]["act"])
        self.assertEqual(infos[3]["vc"], 0)
        self.assertEqual(infos[64 + 3]["vc"], 7)
        self.assertEqual(infos[128 + 3]["vc"], 7)

    def test_lost_sync_drops_mtp_lock(self):
        view = top.LinkView([0] * top.MTP_SLOTS, [])
        infos = [view.symbol(top.MTP_SYNC << 8 if i == 0 else 0, frame.TAG_DATA) for i in range(70)]
        self.assertTrue(infos[63]["slot_valid"])
        self.assertFalse(infos[64]["slot_valid"])
        self.assertFalse(infos[65]["slot_valid"])

    def test_comparator_kinds(self):
        sdp = top.SDP_START << 24 | 2 << 16
        info = top.blank(frame.TAG_DATA)
        info.update(slot=7, slot_valid=True, vc=2, sdp_header=True)
        any_sdp = top.Comparator(True, top.KIND_SDP_HEADER, 0, 0, 0)
        vc3_sdp = top.Comparator(True, top.KIND_SDP_HEADER, 3, 0, 0)
        masked = top.Comparator(True, top.KIND_DATA, 0, 0x5D << 24, 0xFF << 24)
        self.assertTrue(any_sdp.matches(sdp, info))
        self.assertFalse(vc3_sdp.matches(sdp, info))
        self.assertFalse(masked.matches(sdp, info))
        self.assertFalse(any_sdp.matches(sdp, top.blank(frame.TAG_CONTROL)))


class CommittedCasesTest(unittest.TestCase):
    def test_generator_reproduces_the_committed_cases(self):
        committed = REPOSITORY / "tests" / "cases"
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, str(REPOSITORY / "model" / "generate.py"), "--output", scratch],
                           check=True, capture_output=True, timeout=600)
            produced = sorted(p.relative_to(scratch) for p in pathlib.Path(scratch).rglob("*.hex"))
            expected = sorted(p.relative_to(committed) for p in committed.rglob("*.hex"))
            self.assertEqual(produced, expected)
            for name in produced:
                self.assertEqual((pathlib.Path(scratch) / name).read_bytes(), (committed / name).read_bytes(),
                                 str(name))


if __name__ == "__main__":
    unittest.main()
