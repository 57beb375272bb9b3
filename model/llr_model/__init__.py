from .crc import RESIDUE, crc32, crc_register, residue, residue_good
from .flit import Header, build_flit, flip_bit, flit_words, words_flit
from .pool import CreditPool
from .receiver import FlitEvent, Framer, Receiver
