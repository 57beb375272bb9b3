import unittest

from model.llr_model.flit import Header, build_flit, flit_words, words_flit


class FlitTest(unittest.TestCase):
    def test_field_positions(self):
        value = Header(control=1, vc=0xA, seq=0x123, ack=0x456, replay=1, replay_seq=0x789,
                       credit=1, credit_vc=0x5, credit_total=0xC3).encode()
        self.assertEqual(value & 1, 1)
        self.assertEqual(value >> 4 & 0xF, 0xA)
        self.assertEqual(value >> 8 & 0xFFF, 0x123)
        self.assertEqual(value >> 20 & 0xFFF, 0x456)
        self.assertEqual(value >> 32 & 1, 1)
        self.assertEqual(value >> 33 & 0xFFF, 0x789)
        self.assertEqual(value >> 45 & 1, 1)
        self.assertEqual(value >> 46 & 0xF, 0x5)
        self.assertEqual(value >> 50 & 0xFF, 0xC3)
        self.assertEqual(value >> 58, 0)

    def test_round_trip(self):
        header = Header(vc=3, seq=4095, ack=0, credit=1, credit_vc=7, credit_total=255)
        self.assertEqual(Header.decode(header.encode()), header)

    def test_oversized_field_is_refused(self):
        with self.assertRaises(ValueError):
            Header(seq=4096).encode()

    def test_word_layout(self):
        flit = build_flit(Header(seq=0x0AB))
        words = flit_words(flit)
        self.assertEqual(words[0] >> 8 & 0xFFF, 0x0AB)
        self.assertEqual(words[3] >> 480, int.from_bytes(flit[252:], "little"))
        self.assertEqual(words_flit(words), flit)


if __name__ == "__main__":
    unittest.main()
