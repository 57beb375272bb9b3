import random
import unittest

from model.llr_model.flit import Header, build_flit, flip_bit, flit_words
from model.llr_model.receiver import FlitEvent, Framer, Receiver


def event(seq, vc=0, control=0, corrupt=False):
    flit = build_flit(Header(seq=seq, vc=vc, control=control))
    if corrupt:
        flit = flip_bit(flit, 300)
    return FlitEvent(flit)


def ready_receiver(**settings):
    receiver = Receiver(loans=False, **settings)
    for _ in range(32):
        receiver.step()
    return receiver


class SequenceTest(unittest.TestCase):
    def test_accept_and_wrap(self):
        receiver = ready_receiver()
        receiver.expected = 4095
        out = receiver.step(event(4095))
        self.assertEqual((out.verdict, out.ack, receiver.expected), ("commit", 4095, 0))

    def test_duplicate_and_ahead_edges(self):
        receiver = ready_receiver()
        receiver.expected = 100
        self.assertEqual(receiver.step(event((100 - 2048) % 4096)).verdict, "duplicate")
        self.assertFalse(receiver.replay_wait)
        out = receiver.step(event(100 + 2047))
        self.assertEqual((out.verdict, out.replay), ("seq_error", 100))
        self.assertTrue(receiver.replay_wait)

    def test_replay_wait_discards_until_expected(self):
        receiver = ready_receiver()
        out = receiver.step(event(0, corrupt=True))
        self.assertEqual((out.verdict, out.replay), ("crc_error", 0))
        for flit in (event(1), event(0, corrupt=True), event(0, control=1), event(4095)):
            out = receiver.step(flit)
            self.assertIsNone(out.replay)
            self.assertIsNone(out.ack)
        out = receiver.step(event(0))
        self.assertEqual((out.verdict, out.ack), ("commit", 0))
        self.assertFalse(receiver.replay_wait)

    def test_timer_repeats_request(self):
        receiver = ready_receiver(replay_timeout=5)
        receiver.step(event(0, corrupt=True))
        requests = [cycle for cycle in range(1, 21) if receiver.step().replay is not None]
        self.assertEqual(requests, [5, 10, 15, 20])

    def test_timer_meeting_accept_raises_nothing(self):
        receiver = ready_receiver(replay_timeout=5)
        receiver.step(event(0, corrupt=True))
        for _ in range(4):
            receiver.step()
        out = receiver.step(event(0))
        self.assertEqual((out.verdict, out.replay), ("commit", None))

    def test_port_errors_are_accepted(self):
        receiver = ready_receiver(vc_count=8)
        out = receiver.step(event(0, vc=8))
        self.assertEqual((out.verdict, out.ack, receiver.expected), ("port_error", 0, 1))
        receiver.held[1] = 0
        out = receiver.step(event(1, vc=1))
        self.assertEqual((out.verdict, out.ack), ("port_error", 1))
        self.assertEqual(receiver.counters["PORT_ERRORS"], 2)


class CreditTest(unittest.TestCase):
    def test_export_order_after_reset(self):
        receiver = Receiver(vc_count=4, loans=False)
        exports = [receiver.step().credit for _ in range(9)]
        self.assertEqual(exports, [(0, 15), (1, 15), (2, 15), (3, 15), (0, 1), (1, 1), (2, 1), (3, 1), None])
        self.assertEqual(receiver.held, [16] * 4)

    def test_return_grant_and_commit_in_one_cycle(self):
        receiver = ready_receiver(vc_count=2)
        receiver.outstanding[1] = True
        out = receiver.step(event(0, vc=1), pool_ret=[1], pool_grant=[1])
        self.assertEqual(out.verdict, "commit")
        self.assertEqual((receiver.held[1], receiver.pending[1]), (15, 2))
        self.assertFalse(receiver.outstanding[1])

    def test_loan_request_lowest_vc_once(self):
        receiver = Receiver(vc_count=4, loans=True, private_credits=2)
        first = receiver.step()
        second = receiver.step()
        self.assertEqual((first.pool_request, second.pool_request), (0, 1))
        receiver.step()
        receiver.step()
        self.assertIsNone(receiver.step().pool_request)


class FramerTest(unittest.TestCase):
    def test_early_start_ends_open_flit(self):
        framer = Framer()
        words = flit_words(build_flit(Header(seq=3)))
        self.assertEqual(framer.word(words[0], 1), [])
        self.assertEqual(framer.word(words[1], 0), [])
        events = framer.word(words[0], 1)
        self.assertEqual(len(events), 1)
        self.assertTrue(events[0].ended_early)
        self.assertFalse(events[0].good)
        framer.word(words[1], 0)
        framer.word(words[2], 0)
        events = framer.word(words[3], 0)
        self.assertTrue(events[0].good)
        self.assertEqual(framer.framing_errors, 1)

    def test_stray_word_and_uncorrectable(self):
        framer = Framer()
        words = flit_words(build_flit(Header(seq=3), random.Random(2).randbytes(244)))
        self.assertEqual(framer.word(words[1], 0), [])
        self.assertEqual(framer.framing_errors, 1)
        events = [item for index, word in enumerate(words)
                  for item in framer.word(word, (index == 0) | (index == 2) << 1)]
        self.assertEqual(len(events), 1)
        self.assertFalse(events[0].good)


if __name__ == "__main__":
    unittest.main()
