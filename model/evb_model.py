#!/usr/bin/env python3
"""Transaction-level reference model of the Europa-EVB event builder."""

import argparse
import pathlib
import re
import sys
import zlib

PORTS = 4
CUT_WORDS = 96
MASK24 = (1 << 24) - 1
MASK64 = (1 << 64) - 1

KIND_FRAGMENT_HEADER = 2
KIND_PAYLOAD = 3
KIND_EVENT_HEADER = 4
KIND_EVENT_TRAILER = 5
FLAG_LAST = 1 << 3
FLAG_CRC_ERROR = 1 << 4
FLAG_CUT = 1 << 5
FLAG_ECC_ERROR = 1 << 6

COUNTERS = (
    "FRAGMENTS", "WORDS", "CRC_ERRORS", "CUT", "FRAMING", "CTX_LOST",
    "DROP_UNMATCHED", "DROP_REPEAT", "DROP_ORDER", "DROP_CLOSED",
    "TIMEOUTS", "EVENTS", "TX_STALL", "RX_STALL", "ECC_CORRECTED",
    "ECC_FAILED", "HEADER_MISMATCH",
)

# register addresses
REG_TIMEOUT = 0x003
REG_INJECT = 0x004
REG_TRG_ACCEPTS = 0x008


def package_contexts(path=None):
    """CONTEXTS as set in the RTL package, so that model and RTL agree."""
    if path is None:
        path = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "evb_pkg.sv"
    text = pathlib.Path(path).read_text()
    found = re.search(r"localparam\s+int\s+CONTEXTS\s*=\s*(\d+)", text)
    return int(found.group(1))


def minimum_timeout(contexts):
    return 2 * contexts * 192 // 64


def crc32_words(datas):
    return zlib.crc32(b"".join(d.to_bytes(8, "little") for d in datas))


# Stimulus generator. The testbench computes the same words, so keep
# both in step when changing anything here.

def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def trigger_fields(event):
    mixed = mix64(0x7000000000 | event)
    return mixed & 0xFFF, (mixed >> 12) & 0xFF


def header_data(event, source, length):
    extra = mix64(0x1000000000 | (event << 2) | source) >> 36
    return (extra << 36) | (length << 24) | event


def payload_data(event, source, index, virus=False):
    if virus:
        return 0xAAAAAAAAAAAAAAAA if (index // 2) % 2 == 0 else 0x5555555555555555
    return mix64((event << 16) | (source << 12) | index)


def payload_link_flags(event, source, index, start_noise=False):
    flags = (mix64(0x2000000000 | (event << 16) | (source << 12) | index) >> 56) & 0xFE
    if start_noise:
        flags |= index & 1
    return flags


def trailer_data(event, source, crc):
    return (mix64(0x3000000000 | (event << 2) | source) & 0xFFFFFFFF00000000) | crc


class Fragment:
    """One fragment as the link sends it."""

    def __init__(self, source, event, length, bad_crc=False, header_xor=0,
                 virus=False, start_noise=False):
        self.source = source
        self.event = event
        self.length = length
        self.bad_crc = bad_crc
        self.header_xor = header_xor
        self.virus = virus
        self.start_noise = start_noise

    def link_words(self):
        """(flags, data) of every link word, header to trailer."""
        header = header_data(self.event, self.source, self.length)
        payload = [payload_data(self.event, self.source, i, self.virus)
                   for i in range(self.length)]
        crc = crc32_words([header] + payload)
        if self.bad_crc:
            crc ^= 0x00000001
        words = [(0x01, header ^ self.header_xor)]
        for i, data in enumerate(payload):
            words.append((payload_link_flags(self.event, self.source, i, self.start_noise), data))
        words.append((0x00, trailer_data(self.event, self.source, crc)))
        return words


class Parser:
    """Framing and CRC check of one link; hands stored words to the builder."""

    def __init__(self, source, builder):
        self.source = source
        self.builder = builder
        self.in_fragment = False
        self.length = 0
        self.index = 0
        self.datas = []
        self.held = None
        self.destination = 0

    def feed(self, flags, data):
        counters = self.builder.counters[self.source]
        if not self.in_fragment:
            if not flags & 1:
                counters["FRAMING"] += 1
                return
            counters["FRAGMENTS"] += 1
            self.in_fragment = True
            self.length = (data >> 24) & 0xFFF
            self.index = 0
            self.datas = [data]
            self.destination = data & 3
            word = [KIND_FRAGMENT_HEADER, data]
            if self.length == 0:
                word[0] |= FLAG_LAST
                self.held = word
            else:
                self.builder.store(self.source, self.destination, word)
            return

        if self.index < self.length:
            self.datas.append(data)
            self.index += 1
            if self.index > CUT_WORDS:
                return
            counters["WORDS"] += 1
            word = [KIND_PAYLOAD, data]
            if self.index == self.length:
                word[0] |= FLAG_LAST
                self.held = word
            elif self.index == CUT_WORDS:
                word[0] |= FLAG_LAST | FLAG_CUT
                self.builder.store(self.source, self.destination, word)
            else:
                self.builder.store(self.source, self.destination, word)
            return

        # trailer
        self.in_fragment = False
        crc_bad = (data & 0xFFFFFFFF) != crc32_words(self.datas)
        if crc_bad:
            counters["CRC_ERRORS"] += 1
        if self.length > CUT_WORDS:
            counters["CUT"] += 1
            return
        if crc_bad:
            self.held[0] |= FLAG_CRC_ERROR
        self.builder.store(self.source, self.destination, self.held)
        self.held = None


class Context:
    def __init__(self, event, order):
        self.event = event
        self.order = order
        self.words = [None] * PORTS
        self.complete = [False] * PORTS

    def is_complete(self):
        return all(self.complete)


class EventBuilder:
    """The whole block at transaction level: four parsers, four context rings and emitters."""

    def __init__(self, contexts):
        self.contexts = contexts
        self.counters = [dict.fromkeys(COUNTERS, 0) for _ in range(PORTS)]
        self.trg_accepts = 0
        self.record = {}
        self.rings = [[] for _ in range(PORTS)]
        self.last_accepted = [[None] * PORTS for _ in range(PORTS)]
        self.receiving = [[None] * PORTS for _ in range(PORTS)]
        self.closed_counted = [[False] * PORTS for _ in range(PORTS)]
        self.parsers = [Parser(s, self) for s in range(PORTS)]
        self.tx = [[] for _ in range(PORTS)]
        self.opened = 0
        self.places_taken = [0] * PORTS
        self.pending_ecc = None
        self.ingress_words = [[0] * PORTS for _ in range(PORTS)]
        self.reassembly_words = [[0] * PORTS for _ in range(PORTS)]
        self.staged = [[None] * PORTS for _ in range(PORTS)]

    # trigger side
    def accept(self, event, bcid, trigger_type):
        self.trg_accepts += 1
        self.record[event & 0xFF] = (event, bcid, trigger_type)
        destination = event & 3
        ring = self.rings[destination]
        if len(ring) >= self.contexts:
            self.counters[destination]["CTX_LOST"] += 1
            return
        ring.append(Context(event, self.opened))
        self.opened += 1
        self.places_taken[destination] += 1

    def next_place(self, destination):
        """Place in the destination's ring of the context that the next accept opens."""
        return self.places_taken[destination] % self.contexts

    # link side
    def link(self, source, words):
        for flags, data in words:
            self.parsers[source].feed(flags, data)

    def send(self, fragment):
        self.link(fragment.source, fragment.link_words())

    def corrupt_next_word(self, stage, kind):
        """Mark the next stored word for an ECC error in the ingress or reassembly buffer."""
        self.pending_ecc = (stage, kind)

    def _ecc(self, source, destination, word, stage):
        if self.pending_ecc is None or self.pending_ecc[0] != stage:
            return
        kind = self.pending_ecc[1]
        self.pending_ecc = None
        slice_number = source if stage == "ingress" else destination
        if kind == "single":
            self.counters[slice_number]["ECC_CORRECTED"] += 2
        else:
            self.counters[slice_number]["ECC_FAILED"] += 1
            word[1] ^= 3
            word[0] |= FLAG_ECC_ERROR

    def store(self, source, destination, word):
        """The ingress buffer writes a queue in pairs of words. A word in the
        even place waits for the odd one unless it ends its fragment, so it
        cannot travel on before its partner arrives."""
        word = list(word)
        self._ecc(source, destination, word, "ingress")
        position = self.ingress_words[source][destination]
        self.ingress_words[source][destination] += 1
        waiting = self.staged[source][destination]
        if waiting is not None:
            self.staged[source][destination] = None
            self.arrive(source, destination, waiting)
        elif position % 2 == 0 and not word[0] & FLAG_LAST:
            self.staged[source][destination] = word
            return
        self.arrive(source, destination, word)

    # destination side
    def arrive(self, source, destination, word):
        counters = self.counters[destination]
        ring = self.rings[destination]
        if word[0] & 7 == KIND_FRAGMENT_HEADER:
            self.closed_counted[destination][source] = False
            self.receiving[destination][source] = None
            event = word[1] & MASK24
            matches = [c for c in ring if c.event == event]
            if not matches:
                counters["DROP_UNMATCHED"] += 1
                return
            last = self.last_accepted[destination][source]
            takers = [c for c in matches if c.words[source] is None
                      and (last is None or last not in ring or c.order > last.order)]
            if not takers:
                if any(c.words[source] is not None for c in matches):
                    counters["DROP_REPEAT"] += 1
                else:
                    counters["DROP_ORDER"] += 1
                return
            context = takers[0]
            self.last_accepted[destination][source] = context
            self.receiving[destination][source] = context
            context.words[source] = []
        context = self.receiving[destination][source]
        if context is None:
            return
        if context not in ring:
            if not self.closed_counted[destination][source]:
                counters["DROP_CLOSED"] += 1
                self.closed_counted[destination][source] = True
            return
        self._ecc(source, destination, word, "reassembly")
        context.words[source].append(word)
        self.reassembly_words[source][destination] += 1
        if word[0] & FLAG_LAST:
            context.complete[source] = True
            self.receiving[destination][source] = None
        self.drain(destination)

    def out_of_step(self, source, destination):
        """Whether the queue positions of a source's words differ in parity
        between the ingress and the reassembly buffer, as they do after a
        dropped fragment of an odd number of words. A fragment that stops
        then leaves its last word waiting in the reassembly buffer."""
        return (self.ingress_words[source][destination] - self.reassembly_words[source][destination]) % 2 == 1

    def drain(self, destination):
        ring = self.rings[destination]
        while ring and ring[0].is_complete():
            self.emit(destination, timed_out=False)

    def timeout(self, destination):
        """The head context of a destination reaches its timeout (a timing decision)."""
        self.drain(destination)
        if self.rings[destination]:
            self.emit(destination, timed_out=True)
        self.drain(destination)

    def timeout_all(self):
        for destination in range(PORTS):
            while self.rings[destination]:
                self.timeout(destination)

    def emit(self, destination, timed_out):
        context = self.rings[destination].pop(0)
        counters = self.counters[destination]
        record_event, bcid, trigger_type = self.record.get(context.event & 0xFF, (None, 0, 0))
        missing = crc_errors = cut = 0
        body = []
        for source in range(PORTS):
            words = context.words[source]
            if not words:
                missing |= 1 << source
                continue
            words = [list(w) for w in words]
            if not context.complete[source]:
                words[-1][0] |= FLAG_LAST | FLAG_CUT
            if words[-1][0] & FLAG_CRC_ERROR:
                crc_errors |= 1 << source
            if words[-1][0] & FLAG_CUT:
                cut |= 1 << source
            if words[0][1] & MASK24 != context.event:
                counters["HEADER_MISMATCH"] += 1
            body.extend(words)
        header = (context.event | (bcid << 24) | (trigger_type << 36) | (missing << 44)
                  | (crc_errors << 48) | (cut << 52) | (int(timed_out) << 56)
                  | (int(record_event != context.event) << 57))
        datas = [header] + [w[1] for w in body]
        trailer = (len(datas) << 32) | crc32_words(datas)
        self.tx[destination].append((KIND_EVENT_HEADER, header))
        self.tx[destination].extend((w[0], w[1]) for w in body)
        self.tx[destination].append((KIND_EVENT_TRAILER, trailer))
        counters["EVENTS"] += 1
        if timed_out:
            counters["TIMEOUTS"] += 1

    def reset(self):
        """Core reset: every state and counter cleared, the words already sent stay sent."""
        sent = self.tx
        self.__init__(self.contexts)
        self.tx = sent


# Case files. A case is a script of bench operations, one 128-bit word a
# line: op [127:120], a [119:96], b [95:64], c [63:0]. The model runs the
# same script and writes the words expected on each tx port and the
# counters expected at each check.

OP_END = 0x00
OP_ACCEPT = 0x01
OP_FRAGMENT = 0x02
OP_LINK_WORD = 0x03
OP_WAIT = 0x04
OP_WAIT_TX = 0x05
OP_REG_WRITE = 0x06
OP_RESUME = 0x07
OP_EXPECT_COUNTER = 0x08
OP_CHECK_COUNTERS = 0x09
OP_CONTEXTS = 0x0A
OP_GENERATOR = 0x0B
OP_EXPECT_ACCEPTS = 0x0C
OP_CORE_RESET = 0x0D
OP_EXPECT_LIVE = 0x0E

FRAGMENT_BAD_CRC = 1 << 0
FRAGMENT_VIRUS = 1 << 1
FRAGMENT_START_NOISE = 1 << 2


class Case:
    def __init__(self, name, contexts):
        self.name = name
        self.contexts = contexts
        self.model = EventBuilder(contexts)
        self.ops = []
        self.unwaited = [0] * PORTS
        self.op(OP_CONTEXTS, contexts, 0, 0)
        self._generator_samples()

    def op(self, code, a=0, b=0, c=0):
        self.ops.append((code << 120) | ((a & MASK24) << 96) | ((b & 0xFFFFFFFF) << 64) | (c & MASK64))

    def _generator_samples(self):
        # a few link words, so that the bench can prove its generator agrees
        samples = [Fragment(1, 0xABCDE1, 3).link_words(),
                   Fragment(2, 0x000002, 2, bad_crc=True, start_noise=True).link_words(),
                   Fragment(3, 0xFFFFFF, 5, virus=True).link_words()]
        arguments = [(1, 0xABCDE1, 3, 0), (2, 0x000002, 2, FRAGMENT_BAD_CRC | FRAGMENT_START_NOISE),
                     (3, 0xFFFFFF, 5, FRAGMENT_VIRUS)]
        for (source, event, length, options), words in zip(arguments, samples):
            for index, (flags, data) in enumerate(words):
                b = (source << 30) | (options << 24) | (index << 12) | length
                self.op(OP_GENERATOR, event, b, data)
                self.op(OP_GENERATOR, event, b | (1 << 29), flags)
            bcid, trigger_type = trigger_fields(event)
            self.op(OP_GENERATOR, event, (1 << 28), (trigger_type << 12) | bcid)

    def accept(self, event, bcid=None, trigger_type=None, may_be_lost=False):
        """An accept. The bench runs links in parallel with later steps, so an
        event that the model has already emitted may still hold its context
        until the next wait_tx; a script must not count on that context."""
        if bcid is None:
            bcid, trigger_type = trigger_fields(event)
        destination = event & 3
        emitted = sum(1 for flags, _ in self.model.tx[destination] if flags == KIND_EVENT_HEADER)
        busy = len(self.model.rings[destination]) + emitted - self.unwaited[destination]
        if busy >= self.contexts and not may_be_lost:
            raise ValueError(f"case {self.name}: accept {event:06x} may find no free context")
        self.model.accept(event, bcid, trigger_type)
        self.op(OP_ACCEPT, event, (trigger_type << 12) | bcid, 0)

    def fragment(self, source, event, length, bad_crc=False, header_xor=0, virus=False,
                 start_noise=False, pause_after=None, model=True):
        options = (FRAGMENT_BAD_CRC if bad_crc else 0) | (FRAGMENT_VIRUS if virus else 0) \
            | (FRAGMENT_START_NOISE if start_noise else 0)
        pause = 0 if pause_after is None else pause_after + 1
        self.op(OP_FRAGMENT, event, (source << 30) | (options << 12) | length,
                (pause << 32) | header_xor)
        fragment = Fragment(source, event, length, bad_crc, header_xor, virus, start_noise)
        words = fragment.link_words()
        if model:
            if pause_after is None:
                self.model.link(source, words)
            else:
                self.model.link(source, words[:pause_after + 1])
        return words

    def link_word(self, source, flags, data):
        self.model.link(source, [(flags, data)])
        self.op(OP_LINK_WORD, 0, (source << 30) | flags, data)

    def resume(self, source, rest):
        self.op(OP_RESUME, 0, source << 30, 0)
        self.model.link(source, rest)

    def wait(self, cycles):
        self.op(OP_WAIT, 0, cycles, 0)

    def wait_settled(self, cycles):
        """A fixed wait that the script makes long enough for every event the
        model has emitted so far to leave the design as well, so that their
        contexts count as free again without a wait_tx. A wait that is too
        short shows in the bench as a lost accept."""
        self.wait(cycles)
        self.unwaited = [sum(1 for flags, _ in self.model.tx[d] if flags == KIND_EVENT_HEADER)
                         for d in range(PORTS)]

    def core_reset(self):
        self.wait_tx()
        self.model.reset()
        self.op(OP_CORE_RESET)

    def wait_tx(self):
        counts = [len(self.model.tx[d]) for d in range(PORTS)]
        self.unwaited = [sum(1 for flags, _ in self.model.tx[d] if flags == KIND_EVENT_HEADER)
                         for d in range(PORTS)]
        self.op(OP_WAIT_TX, 0, 0, sum(n << (16 * d) for d, n in enumerate(counts)))

    def reg_write(self, address, value):
        self.op(OP_REG_WRITE, address, value, 0)

    def check_counters(self):
        self.wait_tx()
        for s in range(PORTS):
            for k, name in enumerate(COUNTERS):
                if name in ("TX_STALL", "RX_STALL"):
                    continue
                self.op(OP_EXPECT_COUNTER, (s << 8) | k, self.model.counters[s][name], 0)
        self.op(OP_EXPECT_ACCEPTS, 0, self.model.trg_accepts, 0)
        for d in range(PORTS):
            self.op(OP_EXPECT_LIVE, d, len(self.model.rings[d]), 0)
        self.op(OP_CHECK_COUNTERS)

    def files(self):
        self.op(OP_END)
        script = "".join(f"{word:032x}\n" for word in self.ops)
        streams = []
        for d in range(PORTS):
            lines = "".join(f"{flags:02x}{data:016x}\n" for flags, data in self.model.tx[d])
            streams.append(lines + "ff" + "f" * 16 + "\n")
        return script, streams


def case_lengths(contexts):
    """Long and cut fragments around the cut at 96 payload words, and the longest one."""
    case = Case("lengths", contexts)
    event = 0x012340
    plan = [(45, False), (96, False), (97, False), (97, True), (0, False), (0, True),
            (1, False), (2, True), (95, True), (96, True)]
    for length, bad in plan:
        events = [event + i for i in range(4)]
        event += 4
        for e in events:
            case.accept(e)
        case.wait(40)
        for e in events:
            for s in range(PORTS):
                case.fragment(s, e, length, bad_crc=bad and s == (e & 3), start_noise=True)
        case.wait_tx()

    # fragments of odd length back to back into one queue, so that a
    # fragment starts in the odd half of a row
    for d in range(PORTS):
        events = [event + 4 * i + d for i in range(4)]
        for e in events:
            case.accept(e)
        case.wait(40)
        for e in events:
            for s in range(PORTS):
                case.fragment(s, e, (e >> 2) % 2 * 2 + (s % 2) * 2)
        case.wait_tx()
    event += 16

    # two sources send 4,095 payload words, the others 45
    case.accept(event)
    case.wait(40)
    for s in range(PORTS):
        case.fragment(s, event, 4095 if s % 2 == 0 else 45, bad_crc=s == 2, start_noise=True)
    case.check_counters()
    return case


def even_weight(k):
    value = k << 1
    return value | (bin(value).count("1") & 1)


def case_header_bits(contexts):
    """Each event-number bit of one fragment header flipped in turn.

    The events carry even-weight numbers, so no single flip turns one of
    them into another and every flipped header is dropped as unmatched.
    """
    case = Case("header_bits", contexts)
    case.reg_write(REG_TIMEOUT, minimum_timeout(contexts))
    base = 0x5A0000
    events = [base | even_weight(k + 1) for k in range(24)]
    for e in events:
        case.accept(e)

    # two more events a destination lose one fragment on the way, so that
    # eight timeouts follow each other through a ring of eight
    missing = []
    k = 30
    while len(missing) < 2 * PORTS:
        e = base | even_weight(k)
        k += 1
        if sum(1 for m in missing if m & 3 == e & 3) < 2:
            missing.append(e)
    for e in missing:
        case.accept(e)
    case.wait(40)
    for bit, e in enumerate(events):
        flipped = bit % 4
        for s in range(PORTS):
            case.fragment(s, e, 5 + bit % 7, header_xor=(1 << bit) if s == flipped else 0)
    for number, e in enumerate(missing):
        for s in range(PORTS):
            if s != number % PORTS:
                case.fragment(s, e, 3)
    case.model.timeout_all()
    case.wait_tx()

    # no context times out early: in every entry of every ring, the
    # fragments come half a timeout after the accept
    half = minimum_timeout(contexts) * 64 // 2
    for round_number in range(contexts):
        events = [0x5B0000 + 4 * round_number + d for d in range(PORTS)]
        for e in events:
            case.accept(e)
        case.wait(half)
        for e in events:
            for s in range(PORTS):
                case.fragment(s, e, 2)
        case.wait_tx()

    # the sources that lost a fragment go on normally
    after = [base | even_weight(k + 60) for k in range(8)]
    for e in after:
        case.accept(e)
    case.wait(40)
    for e in after:
        for s in range(PORTS):
            case.fragment(s, e, 9)
    case.check_counters()
    return case


def case_wrap(contexts):
    """First events after a reset in both halves of the range, the 24-bit wrap, a late and an early fragment."""
    case = Case("wrap", contexts)
    for first in (0x900000, 0x100000):
        case.core_reset()
        group = [first + i for i in range(8)]
        for e in group:
            case.accept(e)
        case.wait(40)
        for e in group:
            for s in range(PORTS):
                case.fragment(s, e, 31)
        case.check_counters()

    case.core_reset()
    events = [(0xFFFFE8 + i) & MASK24 for i in range(48)]
    for start in range(0, len(events), 16):
        group = events[start:start + 16]
        for e in group:
            case.accept(e)
        case.wait(40)
        for e in group:
            for s in range(PORTS):
                case.fragment(s, e, 31)
        case.wait_tx()
    case.check_counters()

    # source 3 sends after its event has timed out, and source 0 sends
    # before the accept of its event
    case.reg_write(REG_TIMEOUT, minimum_timeout(contexts))
    late = 0x000021
    early = 0x000022
    case.fragment(0, early, 12)
    case.wait(600)
    case.accept(late)
    case.accept(early)
    case.wait(40)
    for s in range(3):
        case.fragment(s, late, 12)
    for s in range(1, PORTS):
        case.fragment(s, early, 12)
    case.model.timeout(late & 3)
    case.model.timeout(early & 3)
    case.wait_tx()
    case.fragment(3, late, 12)
    following = [0x000025, 0x000026]
    for e in following:
        case.accept(e)
    case.wait(40)
    for e in following:
        for s in range(PORTS):
            case.fragment(s, e, 12)
    case.check_counters()
    return case


def case_errors(contexts):
    """ECC through INJECT, CRC errors, framing, repeats, a lost accept and an overwritten trigger record."""
    case = Case("errors", contexts)

    # ECC first, while every queue starts on an even word: the paused
    # fragment has its header pair written, so the armed row is the next
    # pair of payload words. Every slice and both buffers.
    case.core_reset()
    number = 0
    for target in range(PORTS):
        for stage in ("ingress", "reassembly"):
            for kind in ("single", "double"):
                other = (target + 1 + number) % PORTS
                source, destination = (target, other) if stage == "ingress" else (other, target)
                e = 0x0D0000 + 4 * number + destination
                number += 1
                case.accept(e)
                case.wait(40)
                for s in range(PORTS):
                    if s != source:
                        case.fragment(s, e, 31)
                case.wait(600)
                words = case.fragment(source, e, 31, pause_after=1)
                case.wait(600)
                inject = (1 if kind == "single" else 2) | (4 if stage == "reassembly" else 0) | (target << 4)
                case.reg_write(REG_INJECT, inject)
                case.wait(40)
                case.model.corrupt_next_word(stage, kind)
                case.resume(source, words[2:])
                case.wait_tx()
    case.check_counters()

    # a double error on a fragment header in reassembly, at every destination
    for destination in range(PORTS):
        e = 0x0D0100 + 4 * destination + destination
        late = (destination + 2) % PORTS
        case.accept(e)
        case.wait(40)
        for s in range(PORTS):
            if s != late:
                case.fragment(s, e, 31)
        case.wait(600)
        case.reg_write(REG_INJECT, 2 | 4 | (destination << 4))
        case.wait(40)
        case.model.corrupt_next_word("reassembly", "double")
        case.fragment(late, e, 31)
        case.wait_tx()
    case.check_counters()

    # a fragment sent twice while its event waits for the others
    for destination in range(PORTS):
        e = 0x0D0200 + 4 * destination + destination
        twice = (destination + 1) % PORTS
        case.accept(e)
        case.wait(40)
        case.fragment(twice, e, 5)
        case.fragment(twice, e, 5)
        case.wait(600)
        for s in range(PORTS):
            if s != twice:
                case.fragment(s, e, 5)
        case.wait_tx()
    case.check_counters()

    # CRC errors, with framing words between fragments
    events = [0x0C0000 + i for i in range(8)]
    for e in events:
        case.accept(e)
    case.wait(40)
    for i, e in enumerate(events):
        for s in range(PORTS):
            length = [31, 0, 7, 97][(i + s) % 4]
            case.fragment(s, e, length, bad_crc=(i + s) % 3 == 0)
        case.link_word(i % 4, 0x02, 0x0123456789ABCDEF ^ i)
    case.check_counters()

    # a full ring at destination 0 loses the next accept
    ring = [0x0E0000 + 4 * i for i in range(contexts)]
    lost = 0x0E0000 + 4 * contexts
    for e in ring:
        case.accept(e)
    case.accept(lost, may_be_lost=True)
    case.wait(40)
    for e in ring + [lost]:
        for s in range(PORTS):
            case.fragment(s, e, 1)
    case.check_counters()

    # an accept that reuses the record index of a live event
    first = 0x0F0105
    second = 0x0F0205
    case.accept(first)
    case.accept(second)
    case.wait(40)
    for e in (first, second):
        for s in range(PORTS):
            case.fragment(s, e, 3)
    case.check_counters()

    # A fragment sent twice into a ring that has wrapped: the event that gets
    # it twice opens at place 0 while the event at the last place still waits
    # for one source, so the context that takes the first copy lies below the
    # head of the ring.
    fillers = []
    for destination in range(PORTS):
        for i in range((contexts - 1 - case.model.next_place(destination)) % contexts):
            fillers.append(0x0F1000 + 4 * i + destination)
    for e in fillers:
        case.accept(e)
    case.wait(40)
    for e in fillers:
        for s in range(PORTS):
            case.fragment(s, e, 0)
    case.wait_tx()
    waiting = [0x0F1140 + d for d in range(PORTS)]
    repeated = [0x0F1150 + d for d in range(PORTS)]
    following = [0x0F1160 + d for d in range(PORTS)]
    for d in range(PORTS):
        case.accept(waiting[d])
        case.accept(repeated[d])
        case.accept(following[d])
    case.wait(40)
    for d in range(PORTS):
        last = (d + 3) % PORTS
        twice = (d + 1) % PORTS
        for s in range(PORTS):
            if s != last:
                case.fragment(s, waiting[d], 2)
                case.fragment(s, repeated[d], 5)
                if s == twice:
                    case.fragment(s, repeated[d], 5)
                case.fragment(s, following[d], 3)
    case.wait(600)
    for d in range(PORTS):
        last = (d + 3) % PORTS
        case.fragment(last, waiting[d], 2)
        case.fragment(last, repeated[d], 5)
        case.fragment(last, following[d], 3)
    case.check_counters()

    accepts_meeting_closes(case)
    return case


# Timing of the sweep below, in core cycles. The slot pattern repeats every
# 4 x 32 cycles, and each trial lasts a whole number of patterns.
SLOT_PATTERN = 128
MEETING_TRIAL = 5 * SLOT_PATTERN
MEETING_ACCEPTS = 7
MEETING_DELAYS = [window + offset for window in (0, 112) for offset in range(16)]


def accepts_meeting_closes(case):
    """Accepts that meet the close of the head context, at every destination.

    An accept taken in the cycle in which its destination closes a context
    leaves the live count as it was. Each trial sends the head's last
    fragment at every destination and then seven accepts a destination, the
    four destinations in turn, one accept every 4 cycles, after a delay that
    steps from trial to trial. Only fixed waits follow the core reset, and
    each trial lasts a whole number of slot patterns, so the head closes at
    the same distance from its last fragment in every trial. The accepts of the 32 trials cover 224 cycles in a row after that
    fragment at each destination. The ring is never full, so every accept
    is taken, whatever cycle it meets.
    """
    case.core_reset()
    base = 0x0F4000
    count = [0] * PORTS
    last_source = [(d + 2) % PORTS for d in range(PORTS)]

    def next_event(destination):
        e = base + 4 * count[destination] + destination
        count[destination] += 1
        return e

    heads = [next_event(d) for d in range(PORTS)]
    for d, e in enumerate(heads):
        if d:
            case.wait(3)
        case.accept(e)
    case.wait(40)
    for d, e in enumerate(heads):
        for s in range(PORTS):
            if s != last_source[d]:
                case.fragment(s, e, 0)
    case.wait_settled(MEETING_TRIAL)

    for delay in MEETING_DELAYS:
        for d, e in enumerate(heads):
            case.fragment(last_source[d], e, 0)
        elapsed = 0
        if delay:
            case.wait(delay)
            elapsed += delay
        # The bench keeps 4 cycles between accepts, so an accept after a
        # wait of 3 takes one cycle, and the trial's length stays known.
        burst = [[] for _ in range(PORTS)]
        for _ in range(MEETING_ACCEPTS):
            for d in range(PORTS):
                if burst[0]:
                    case.wait(3)
                    elapsed += 3
                e = next_event(d)
                case.accept(e)
                elapsed += 1
                burst[d].append(e)
        for d in range(PORTS):
            for e in burst[d]:
                for s in range(PORTS):
                    if e != burst[d][-1] or s != last_source[d]:
                        case.fragment(s, e, 0)
        heads = [burst[d][-1] for d in range(PORTS)]
        case.wait_settled(MEETING_TRIAL - elapsed)

    for d, e in enumerate(heads):
        case.fragment(last_source[d], e, 0)
    case.check_counters()


def case_review(contexts):
    """Second-review cases S1 and S3 at every destination, with a plain order drop beside them.

    S1: event e's header from one source reads e + 8 while e, e + 4 and
    e + 8 are live at its destination. S3: one source stops after 22 words
    of a 60-word fragment until its event has timed out. Contexts that may
    time out together are opened 300 cycles apart from those that must not,
    so that no complete event reaches its timeout while it waits.
    """
    case = Case("review_cases", contexts)
    case.reg_write(REG_TIMEOUT, minimum_timeout(contexts))
    base = 0x340000
    first = [base + 0x10 * d + d for d in range(PORTS)]
    s1_flipped = [(d + 2) % PORTS for d in range(PORTS)]
    order_source = [(d + 1) % PORTS for d in range(PORTS)]
    # the cut source is the one whose fragment was dropped for order, so its
    # reassembly queue is one word out of step with its ingress queue and the
    # last word written waits there for its partner at the close
    cut_source = order_source
    order_first = [base + 0x200 + d for d in range(PORTS)]
    order_second = [base + 0x300 + d for d in range(PORTS)]
    cut_events = [base + 0x100 + d for d in range(PORTS)]

    for d in range(PORTS):
        case.accept(first[d])
        case.accept(first[d] + 4)
    case.wait(300)
    for d in range(PORTS):
        case.accept(first[d] + 8)
        case.accept(order_first[d])
    case.wait(300)
    for d in range(PORTS):
        case.accept(order_second[d])
        case.accept(cut_events[d])
    case.wait(40)

    for d in range(PORTS):
        for e in (first[d], first[d] + 4, first[d] + 8):
            for s in range(PORTS):
                flip = 0x8 if (e == first[d] and s == s1_flipped[d]) else 0
                case.fragment(s, e, 10, header_xor=flip)
    for d in range(PORTS):
        late = order_source[d]
        case.fragment(late, order_second[d], 6)
        case.fragment(late, order_first[d], 6)
        for s in range(PORTS):
            if s != late:
                case.fragment(s, order_first[d], 6)
                case.fragment(s, order_second[d], 6)
    cut_words = []
    for d in range(PORTS):
        for s in range(PORTS):
            if s != cut_source[d]:
                case.fragment(s, cut_events[d], 60)
    for d in range(PORTS):
        cut_words.append(case.fragment(cut_source[d], cut_events[d], 60, pause_after=21))
    case.model.timeout_all()
    case.wait_tx()

    # the rest of each cut fragment is dropped, the next events are intact
    for d in range(PORTS):
        case.resume(cut_source[d], cut_words[d][22:])
    following = [base + 0x400 + d for d in range(PORTS)]
    for e in following:
        case.accept(e)
    case.wait(40)
    for e in following:
        for s in range(PORTS):
            case.fragment(s, e, 20)
    case.wait_tx()

    # The lone-word flush for every source at every destination, in rounds.
    # The fragment that stops is the first header that its destination takes
    # after an event that held every source has left, so nothing but that
    # header marks the source as receiving when its context closes.
    for round_number in range(PORTS):
        whole = [base + 0x500 + 0x10 * round_number + d for d in range(PORTS)]
        for e in whole:
            case.accept(e)
        case.wait(40)
        for e in whole:
            for s in range(PORTS):
                case.fragment(s, e, 4)
        case.wait_tx()

        stopping = [base + 0x580 + 0x10 * round_number + d for d in range(PORTS)]
        for e in stopping:
            case.accept(e)
        case.wait(40)
        rests = []
        for d, e in enumerate(stopping):
            source = (d + round_number) % PORTS
            if not case.model.out_of_step(source, d):
                case.fragment(source, base + 0x5F0 + d, 0)
            rests.append(case.fragment(source, e, 20, pause_after=9)[10:])
        case.model.timeout_all()
        case.wait_tx()
        for d, rest in enumerate(rests):
            case.resume((d + round_number) % PORTS, rest)
    case.check_counters()
    return case


CASES = {
    "lengths": case_lengths,
    "header_bits": case_header_bits,
    "wrap": case_wrap,
    "errors": case_errors,
    "review_cases": case_review,
}

HEADER = "// generated by model/evb_model.py ({}), do not edit\n"


def write_cases(folder, contexts):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        case = build(contexts)
        script, streams = case.files()
        (folder / f"{name}.ops").write_text(HEADER.format(f"case {name}, CONTEXTS {contexts}") + script)
        for d, lines in enumerate(streams):
            (folder / f"{name}.tx{d}").write_text(HEADER.format(f"case {name}, tx{d}") + lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the bench's case files")
    cases.add_argument("folder", nargs="?", default="tests/cases")
    cases.add_argument("--contexts", type=int, default=None)
    show = commands.add_parser("show", help="print the expected tx words of one case")
    show.add_argument("name", choices=sorted(CASES))
    show.add_argument("--contexts", type=int, default=None)
    arguments = parser.parse_args(argv)
    contexts = arguments.contexts or package_contexts()
    if arguments.command == "cases":
        write_cases(arguments.folder, contexts)
    else:
        case = CASES[arguments.name](contexts)
        for d in range(PORTS):
            print(f"tx{d}: {len(case.model.tx[d])} words")
            for flags, data in case.model.tx[d]:
                print(f"  {flags:02x} {data:016x}")
        for s in range(PORTS):
            print(f"slice {s}: " + " ".join(f"{k}={v}" for k, v in case.model.counters[s].items() if v))
    return 0


if __name__ == "__main__":
    sys.exit(main())
