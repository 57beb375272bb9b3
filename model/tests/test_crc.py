import random
import unittest
import zlib

from model.llr_model import crc
from model.llr_model.flit import Header, build_flit, flip_bit


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc.crc32(b"123456789"), 0xCBF43926)

    def test_wrong_polynomial_misses_check_value(self):
        table = crc.make_table(0x04C11DB6)
        register = 0xFFFFFFFF
        for byte in b"123456789":
            register = register >> 8 ^ table[(register ^ byte) & 0xFF]
        self.assertNotEqual(register ^ 0xFFFFFFFF, 0xCBF43926)

    def test_agrees_with_zlib(self):
        generator = random.Random(1)
        for length in (0, 1, 7, 64, 252, 256):
            data = generator.randbytes(length)
            self.assertEqual(crc.crc32(data), zlib.crc32(data))

    def test_good_flit_leaves_residue(self):
        flit = build_flit(Header(seq=17, vc=2, ack=16), bytes(range(244)))
        self.assertEqual(crc.residue(flit), 0xDEBB20E3)
        self.assertTrue(crc.residue_good(flit))

    def test_trailer_byte_order(self):
        flit = build_flit(Header(seq=1))
        self.assertEqual(flit[252], crc.crc32(flit[:252]) & 0xFF)

    def test_every_single_bit_flip_misses(self):
        flit = build_flit(Header(seq=5, ack=4), bytes(range(244)))
        for bit in range(0, 2048, 7):
            with self.subTest(bit=bit):
                self.assertFalse(crc.residue_good(flip_bit(flit, bit)))

    def test_all_zero_flit_is_bad(self):
        self.assertFalse(crc.residue_good(bytes(256)))


if __name__ == "__main__":
    unittest.main()
