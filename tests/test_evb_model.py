"""Unit tests of the reference model against the specification's rules."""

import pathlib
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import evb_model as m  # noqa: E402

CONTEXTS = 8


def build(events, lengths=None, contexts=CONTEXTS):
    builder = m.EventBuilder(contexts)
    for e in events:
        builder.accept(e, *m.trigger_fields(e))
    for e in events:
        for s in range(m.PORTS):
            length = 3 if lengths is None else lengths[s]
            builder.send(m.Fragment(s, e, length))
    return builder


def split_events(words):
    events = []
    for flags, data in words:
        if flags & 7 == m.KIND_EVENT_HEADER:
            events.append([])
        events[-1].append((flags, data))
    return events


def test_crc_is_zlib_over_little_endian_words():
    assert m.crc32_words([0x3837363534333231]) == zlib.crc32(b"12345678")
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_complete_event_layout():
    builder = build([0x000102])
    (event,) = split_events(builder.tx[2])
    flags, header = event[0]
    bcid, trigger_type = m.trigger_fields(0x000102)
    assert header & m.MASK24 == 0x000102
    assert (header >> 24) & 0xFFF == bcid
    assert (header >> 36) & 0xFF == trigger_type
    assert header >> 44 == 0
    assert len(event) == 1 + 4 * 4 + 1
    assert [w[0] & 7 for w in event[1:5]] == [2, 3, 3, 3]
    assert event[4][0] & m.FLAG_LAST
    trailer = event[-1][1]
    assert (trailer >> 32) & 0xFFFF == len(event) - 1
    assert trailer & 0xFFFFFFFF == m.crc32_words([w[1] for w in event[:-1]])
    assert builder.counters[2]["EVENTS"] == 1


def test_events_leave_in_accept_order_through_the_wrap():
    events = [0xFFFFFC, 0x000000, 0xFFFFF8, 0x000004]
    builder = build(events)
    order = [data & m.MASK24 for flags, data in builder.tx[0] if flags & 7 == m.KIND_EVENT_HEADER]
    assert order == events


def test_cut_after_96_payload_words_keeps_crc_out_of_the_flags():
    builder = m.EventBuilder(CONTEXTS)
    builder.accept(0x10, 0, 0)
    builder.send(m.Fragment(0, 0x10, 97, bad_crc=True))
    for s in range(1, 4):
        builder.send(m.Fragment(s, 0x10, 0))
    (event,) = split_events(builder.tx[0])
    fragment = event[1:98]
    assert len(fragment) == 97
    assert fragment[-1][0] & m.FLAG_CUT and fragment[-1][0] & m.FLAG_LAST
    assert not fragment[-1][0] & m.FLAG_CRC_ERROR
    assert (event[0][1] >> 52) & 0xF == 0b0001
    assert builder.counters[0]["CUT"] == 1
    assert builder.counters[0]["CRC_ERRORS"] == 1
    assert builder.counters[0]["WORDS"] == 96


def test_empty_fragment_carries_its_crc_error_on_the_header():
    builder = m.EventBuilder(CONTEXTS)
    builder.accept(0x21, 0, 0)
    builder.send(m.Fragment(0, 0x21, 0, bad_crc=True))
    for s in range(1, 4):
        builder.send(m.Fragment(s, 0x21, 2))
    (event,) = split_events(builder.tx[1])
    assert event[1][0] == m.KIND_FRAGMENT_HEADER | m.FLAG_LAST | m.FLAG_CRC_ERROR
    assert (event[0][1] >> 48) & 0xF == 0b0001


def test_wrong_header_matching_a_later_event_costs_the_events_between():
    base = 0x340000
    builder = m.EventBuilder(CONTEXTS)
    for e in (base + 5, base + 9, base + 13):
        builder.accept(e, 0, 0)
    for e in (base + 5, base + 9, base + 13):
        for s in range(4):
            builder.send(m.Fragment(s, e, 2, header_xor=8 if (e == base + 5 and s == 2) else 0))
    counters = builder.counters[1]
    assert counters["DROP_ORDER"] == 1
    assert counters["DROP_REPEAT"] == 1
    assert builder.tx[1] == []
    builder.timeout(1)
    builder.timeout(1)
    events = split_events(builder.tx[1])
    assert [e[0][1] & m.MASK24 for e in events] == [base + 5, base + 9, base + 13]
    assert [(e[0][1] >> 44) & 0xF for e in events] == [0b0100, 0b0100, 0]
    assert [(e[0][1] >> 56) & 1 for e in events] == [1, 1, 0]
    assert (events[2][0][1] >> 48) & 0xF == 0b0100


def test_timeout_in_a_fragment_cuts_it_and_drops_the_rest_once():
    builder = m.EventBuilder(CONTEXTS)
    builder.accept(0x2, 0, 0)
    for s in range(3):
        builder.send(m.Fragment(s, 0x2, 10))
    words = m.Fragment(3, 0x2, 10).link_words()
    builder.link(3, words[:6])
    builder.timeout(2)
    builder.link(3, words[6:])
    (event,) = split_events(builder.tx[2])
    last = event[-2]
    assert last[0] & m.FLAG_CUT and last[0] & m.FLAG_LAST
    assert len(event) == 1 + 3 * 11 + 6 + 1
    assert (event[0][1] >> 52) & 0xF == 0b1000
    assert builder.counters[2]["DROP_CLOSED"] == 1
    assert builder.counters[2]["TIMEOUTS"] == 1


def test_a_word_waits_in_the_ingress_for_its_partner():
    builder = m.EventBuilder(CONTEXTS)
    builder.accept(0x2, 0, 0)
    for s in range(3):
        builder.send(m.Fragment(s, 0x2, 10))
    words = m.Fragment(3, 0x2, 10).link_words()
    builder.link(3, words[:5])
    builder.timeout(2)
    (event,) = split_events(builder.tx[2])
    assert len(event) == 1 + 3 * 11 + 4 + 1


def test_unmatched_repeat_and_lost_accept():
    builder = m.EventBuilder(2)
    builder.send(m.Fragment(0, 0x7, 1))
    assert builder.counters[3]["DROP_UNMATCHED"] == 1
    for e in (0x3, 0x7, 0xB):
        builder.accept(e, 0, 0)
    assert builder.counters[3]["CTX_LOST"] == 1
    builder.send(m.Fragment(1, 0x3, 1))
    builder.send(m.Fragment(1, 0x3, 1))
    assert builder.counters[3]["DROP_REPEAT"] == 1


def test_the_older_context_that_can_take_a_fragment_takes_it():
    builder = m.EventBuilder(CONTEXTS)
    builder.accept(0x9, 0, 0)
    builder.accept(0x9, 0, 0)
    builder.send(m.Fragment(0, 0x9, 1))
    builder.send(m.Fragment(0, 0x9, 1))
    builder.send(m.Fragment(0, 0x9, 1))
    assert builder.counters[1]["DROP_REPEAT"] == 1
    assert [c.words[0] is not None for c in builder.rings[1]] == [True, True]


def test_ring_places_count_taken_accepts_only():
    builder = m.EventBuilder(2)
    for e in (0x3, 0x7, 0xB):
        builder.accept(e, 0, 0)
    assert builder.next_place(3) == 0
    for s in range(4):
        builder.send(m.Fragment(s, 0x3, 0))
    builder.accept(0xF, 0, 0)
    assert builder.next_place(3) == 1
    assert builder.next_place(0) == 0


def test_repeat_into_a_wrapped_ring_is_dropped():
    builder = m.EventBuilder(CONTEXTS)
    for i in range(CONTEXTS - 1):
        builder.accept(4 * i + 2, 0, 0)
        for s in range(4):
            builder.send(m.Fragment(s, 4 * i + 2, 0))
    waiting, repeated = 0x102, 0x106
    builder.accept(waiting, 0, 0)
    builder.accept(repeated, 0, 0)
    assert [c.event for c in builder.rings[2]] == [waiting, repeated]
    assert builder.next_place(2) == 1
    for s in range(3):
        builder.send(m.Fragment(s, waiting, 1))
        builder.send(m.Fragment(s, repeated, 2))
    builder.send(m.Fragment(0, repeated, 2))
    assert builder.counters[2]["DROP_REPEAT"] == 1
    builder.send(m.Fragment(3, waiting, 1))
    builder.send(m.Fragment(3, repeated, 2))
    events = split_events(builder.tx[2])[-2:]
    assert [e[0][1] & m.MASK24 for e in events] == [waiting, repeated]
    assert len(events[1]) == 1 + 4 * 3 + 1


def test_overwritten_record_sets_bit_57():
    builder = m.EventBuilder(CONTEXTS)
    builder.accept(0x0105, 1, 2)
    builder.accept(0x0205, 3, 4)
    for s in range(4):
        builder.send(m.Fragment(s, 0x0105, 1))
    header = builder.tx[1][0][1]
    assert (header >> 57) & 1
    assert (header >> 24) & 0xFFF == 3


def test_framing_words_are_counted():
    builder = m.EventBuilder(CONTEXTS)
    builder.link(2, [(0x00, 1), (0xFE, 2)])
    assert builder.counters[2]["FRAMING"] == 2


def sweep_ops(case):
    """Operations of the accepts-at-a-close sweep: everything after the last core reset."""
    ops = [(word >> 120, (word >> 96) & m.MASK24, (word >> 64) & 0xFFFFFFFF) for word in case.ops]
    start = max(i for i, op in enumerate(ops) if op[0] == m.OP_CORE_RESET)
    return ops[start + 1:]


def test_accepts_step_across_the_close_at_every_destination():
    case = m.case_errors(CONTEXTS)
    ops = sweep_ops(case)

    # an accept 3 cycles or more after the last one takes one cycle, a
    # fragment none, and a trial opens with the heads' last fragments right
    # after a wait
    cycle = 0
    last_accept = -100
    trial_starts = []
    accepts = [[] for _ in range(m.PORTS)]
    previous = None
    for code, a, b in ops:
        if code == m.OP_FRAGMENT and previous == m.OP_WAIT and (b >> 30) == ((a & 3) + 2) % 4:
            trial_starts.append(cycle)
        previous = code
        if code == m.OP_WAIT:
            cycle += b
        elif code == m.OP_ACCEPT:
            assert cycle - last_accept >= 3
            accepts[a & 3].append(cycle)
            cycle += 1
            last_accept = cycle
        elif code in (m.OP_WAIT_TX, m.OP_REG_WRITE, m.OP_CHECK_COUNTERS):
            break

    # the last start only completes the final heads
    trials = trial_starts[:-1]
    assert len(trials) == len(m.MEETING_DELAYS)
    assert {later - earlier for earlier, later in zip(trial_starts, trial_starts[1:])} == {m.MEETING_TRIAL}
    assert m.MEETING_TRIAL % m.SLOT_PATTERN == 0
    for destination in range(m.PORTS):
        distances = set()
        for start in trials:
            distances |= {c - start for c in accepts[destination] if start <= c < start + m.MEETING_TRIAL}
        assert set(range(4 * destination, 4 * destination + 224)) <= distances


def test_accepts_at_a_close_are_all_taken():
    case = m.case_errors(CONTEXTS)
    for d in range(m.PORTS):
        assert case.model.counters[d]["CTX_LOST"] == 0
        assert case.model.counters[d]["EVENTS"] == 1 + len(m.MEETING_DELAYS) * m.MEETING_ACCEPTS
        assert case.model.rings[d] == []


def test_committed_cases_match_the_model(tmp_path):
    committed = pathlib.Path(__file__).resolve().parent / "cases"
    m.write_cases(tmp_path, m.package_contexts())
    for path in sorted(tmp_path.iterdir()):
        assert path.read_text() == (committed / path.name).read_text(), path.name
