from dataclasses import dataclass

from .crc import crc32

FLIT_BYTES = 256
WORD_BYTES = 64
WORD_COUNT = 4
HEADER_BYTES = 8
TRAILER_OFFSET = 252
PAYLOAD_BYTES = TRAILER_OFFSET - HEADER_BYTES
SEQ_MODULUS = 4096

# field: (lsb, width)
FIELDS = {
    "control": (0, 1),
    "vc": (4, 4),
    "seq": (8, 12),
    "ack": (20, 12),
    "replay": (32, 1),
    "replay_seq": (33, 12),
    "credit": (45, 1),
    "credit_vc": (46, 4),
    "credit_total": (50, 8),
}


@dataclass
class Header:
    control: int = 0
    vc: int = 0
    seq: int = 0
    ack: int = SEQ_MODULUS - 1
    replay: int = 0
    replay_seq: int = 0
    credit: int = 0
    credit_vc: int = 0
    credit_total: int = 0

    def encode(self):
        value = 0
        for name, (lsb, width) in FIELDS.items():
            field = getattr(self, name)
            if field >> width:
                raise ValueError(f"{name} {field} does not fit in {width} bits")
            value |= field << lsb
        return value

    @classmethod
    def decode(cls, value):
        fields = {}
        for name, (lsb, width) in FIELDS.items():
            fields[name] = value >> lsb & (1 << width) - 1
        return cls(**fields)


def build_flit(header, payload=bytes(PAYLOAD_BYTES)):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError(f"payload is {len(payload)} bytes, not {PAYLOAD_BYTES}")
    body = header.encode().to_bytes(HEADER_BYTES, "little") + bytes(payload)
    return body + crc32(body).to_bytes(4, "little")


def flit_words(flit):
    return [int.from_bytes(flit[index * WORD_BYTES:(index + 1) * WORD_BYTES], "little")
            for index in range(WORD_COUNT)]


def words_flit(words):
    return b"".join(word.to_bytes(WORD_BYTES, "little") for word in words)


def flip_bit(flit, bit):
    data = bytearray(flit)
    data[bit // 8] ^= 1 << bit % 8
    return bytes(data)


def header_of(flit):
    return Header.decode(int.from_bytes(flit[:HEADER_BYTES], "little"))
