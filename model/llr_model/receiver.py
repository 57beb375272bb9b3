from dataclasses import dataclass, field

from .crc import residue_good
from .flit import SEQ_MODULUS, WORD_COUNT, header_of, words_flit

VC_COUNT = 8
PRIVATE_CREDITS = 16
EXPORT_MAX = 15
REPLAY_TIMEOUT = 512
LOAN_THRESHOLD = 4
TIMER_MASK = 0xFFFF

SIDE_START = 1
SIDE_UNCORRECTABLE = 2

COUNTERS = ("CRC_ERRORS", "SEQ_ERRORS", "DUPLICATES", "FRAMING_ERRORS",
            "PORT_ERRORS", "REPLAY_REQUESTS", "CONTROL_FLITS")


@dataclass
class FlitEvent:
    flit: bytes
    uncorrectable: bool = False
    ended_early: bool = False

    @property
    def header(self):
        return header_of(self.flit)

    @property
    def good(self):
        return not self.uncorrectable and not self.ended_early and residue_good(self.flit)


class Framer:
    def __init__(self):
        self.words = []
        self.uncorrectable = False
        self.framing_errors = 0

    def word(self, data, side):
        events = []
        start = bool(side & SIDE_START)
        if start and self.words:
            self.framing_errors += 1
            padded = self.words + [0] * (WORD_COUNT - len(self.words))
            events.append(FlitEvent(words_flit(padded), self.uncorrectable, ended_early=True))
            self.words = []
        if not start and not self.words:
            self.framing_errors += 1
            return events
        if start:
            self.uncorrectable = False
        self.words.append(data)
        self.uncorrectable |= bool(side & SIDE_UNCORRECTABLE)
        if len(self.words) == WORD_COUNT:
            events.append(FlitEvent(words_flit(self.words), self.uncorrectable))
            self.words = []
        return events


@dataclass
class Outputs:
    verdict: str = None
    ack: int = None
    replay: int = None
    credit: tuple = None
    pool_request: int = None
    peer: object = None
    xbar_vc: int = 0


@dataclass
class Receiver:
    vc_count: int = VC_COUNT
    replay_timeout: int = REPLAY_TIMEOUT
    private_credits: int = PRIVATE_CREDITS
    loans: bool = True
    loan_threshold: int = LOAN_THRESHOLD
    expected: int = 0
    replay_wait: bool = False
    timer: int = 0
    ack_seq: int = SEQ_MODULUS - 1
    pointer: int = 0
    held: list = field(default=None)
    pending: list = field(default=None)
    outstanding: list = field(default=None)
    counters: dict = field(default=None)
    committed: list = field(default=None)
    dropped: list = field(default=None)

    def __post_init__(self):
        self.held = [0] * self.vc_count
        self.pending = [self.private_credits] * self.vc_count
        self.outstanding = [False] * self.vc_count
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.committed = [0] * self.vc_count
        self.dropped = [0] * self.vc_count

    def classify(self, event, out):
        header = event.header
        vc_valid = header.vc < self.vc_count
        if not event.good:
            if event.ended_early:
                out.verdict = "framing_error"
                self.counters["FRAMING_ERRORS"] += 1
            else:
                out.verdict = "crc_error"
                self.counters["CRC_ERRORS"] += 1
            return not self.replay_wait
        out.peer = header
        if header.control:
            out.verdict = "control"
            self.counters["CONTROL_FLITS"] += 1
            return False
        out.xbar_vc = header.vc if vc_valid else 0
        behind = (self.expected - header.seq) % SEQ_MODULUS
        if header.seq == self.expected:
            self.expected = (self.expected + 1) % SEQ_MODULUS
            self.ack_seq = header.seq
            self.replay_wait = False
            out.ack = header.seq
            if vc_valid and self.held[header.vc] > 0:
                out.verdict = "commit"
                self.held[header.vc] -= 1
                self.committed[header.vc] += 1
            else:
                out.verdict = "port_error"
                self.counters["PORT_ERRORS"] += 1
            return False
        if vc_valid:
            self.dropped[header.vc] += 1
        if 1 <= behind <= SEQ_MODULUS // 2:
            out.verdict = "duplicate"
            self.counters["DUPLICATES"] += 1
            return False
        out.verdict = "seq_error"
        self.counters["SEQ_ERRORS"] += 1
        return not self.replay_wait

    def step(self, event=None, pool_ret=(), pool_grant=()):
        out = Outputs()
        pending_start = list(self.pending)
        held_start = list(self.held)
        outstanding_start = list(self.outstanding)
        was_waiting = self.replay_wait

        # sequence decision
        request = False
        if event is not None:
            request = self.classify(event, out)
            if request:
                self.replay_wait = True
                self.timer = 0

        # replay timer
        if was_waiting and self.replay_wait:
            self.timer = (self.timer + 1) & TIMER_MASK
            if self.timer == self.replay_timeout & TIMER_MASK:
                self.timer = 0
                request = True
        if request:
            out.replay = self.expected
            self.counters["REPLAY_REQUESTS"] += 1

        # credit export
        for offset in range(self.vc_count):
            vc = (self.pointer + offset) % self.vc_count
            if pending_start[vc]:
                count = min(pending_start[vc], EXPORT_MAX)
                self.pending[vc] -= count
                self.held[vc] += count
                self.pointer = (vc + 1) % self.vc_count
                out.credit = (vc, count)
                break

        # returns and loans
        for vc in pool_ret:
            self.pending[vc] += 1
        for vc in pool_grant:
            self.pending[vc] += 1
            self.outstanding[vc] = False
        if self.loans:
            for vc in range(self.vc_count):
                if not outstanding_start[vc] and held_start[vc] + pending_start[vc] < self.loan_threshold:
                    self.outstanding[vc] = True
                    out.pool_request = vc
                    break
        return out
