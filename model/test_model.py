# =============================================================================
# test_model.py - tests of the reference model and RS decoder
# =============================================================================

import hashlib
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frltx_model as model  # noqa: E402
import make_scenario  # noqa: E402
import rs_decoder  # noqa: E402
from frltx_model import RuleConfig, Segment  # noqa: E402

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

FINE_SEQUENCE = [
    Segment(kind=model.SEGMENT_PATTERN, pairs=10, base=0, words=16),
    Segment(kind=model.SEGMENT_TRAINING, pairs=3, value=3),
    Segment(kind=model.SEGMENT_GAP, pairs=2, value=0x1234),
    Segment(kind=model.SEGMENT_PACKET, pairs=5, base=8, words=6),
    Segment(kind=model.SEGMENT_TRAINING, pairs=1, value=0, last=True),
]
PATTERN_ONLY = [Segment(kind=model.SEGMENT_PATTERN, pairs=4, base=0, words=16, last=True)]


def filled_model(sequence=FINE_SEQUENCE, rule_count=model.DEFAULT_RULES, seed=7, long_patterns=False):
    generator = random.Random(seed)
    instance = model.FrltxModel(rule_count, long_patterns)
    width = instance.tables.pattern_bits
    for lane in range(model.LANE_COUNT):
        instance.tables.pattern[lane] = [generator.getrandbits(width) for _ in range(256)]
        instance.tables.packet[lane] = [generator.getrandbits(32) for _ in range(256)]
    for index, segment in enumerate(sequence):
        instance.tables.sequence[0][index] = segment.entry()
    return instance


def start(instance, rules=(), four_lanes=True):
    for index, config in rules:
        instance.write_rule(index, config)
    instance.csr_write(model.ADDR_CONTROL, 0x3 if four_lanes else 0x1)


def codeword_from_message(message):
    return list(message) + model.rs_parity(message)


def bit_serial_keys(seed, count):
    """Scrambler keys from a bit list, x^16 + x^5 + x^4 + x^3 + 1."""
    bits = [(seed >> (15 - i)) & 1 for i in range(16)]
    keys = []
    for _ in range(count):
        keys.append(int("".join(str(b) for b in bits), 2))
        for _ in range(16):
            feedback = bits[0] ^ bits[11] ^ bits[12] ^ bits[13]
            bits = bits[1:] + [feedback]
    return keys


# -----------------------------------------------------------------------------
# Scrambler
# -----------------------------------------------------------------------------

FIRST_KEYS = {
    0: (0xFFFF, 0x1483, 0x513E, 0x9FC4, 0x7580),
    1: (0xFFFE, 0x2906, 0xA27D, 0x3F88, 0xEB00),
    2: (0xFFFD, 0x6F88, 0xB7B9, 0xDF5D, 0x4881),
    3: (0xFFFC, 0x520D, 0x44FA, 0x7F11, 0xD601),
}


@pytest.mark.parametrize("lane", range(model.LANE_COUNT))
def test_scrambler_first_keys(lane):
    scrambler = model.Scrambler(lane)
    keys = [scrambler.next_key() for _ in range(40)]
    assert tuple(keys[:5]) == FIRST_KEYS[lane]
    assert keys == bit_serial_keys(model.SCRAMBLER_SEEDS[lane], 40)


def test_scrambler_reload_at_every_eighth_superblock():
    instance = filled_model()
    start(instance)
    instance.run_superblocks(9)
    for lane in range(model.LANE_COUNT):
        blocks = [b for b in instance.blocks[lane] if b.block == 0]
        markers = [b.clean[0] for b in blocks]
        assert markers[0] == (model.MARKER_SRM, True)
        assert markers[8] == (model.MARKER_SRM, True)
        assert all(marker == (model.MARKER_SM, True) for marker in markers[1:8])
        keys = [b.sent[1] ^ b.clean[1][0] for b in blocks]
        assert keys[8] == keys[0] == bit_serial_keys(model.SCRAMBLER_SEEDS[lane], 2)[1]
        assert keys[1] != keys[0]


# -----------------------------------------------------------------------------
# Reed-Solomon code
# -----------------------------------------------------------------------------

def test_generator_polynomial():
    assert model.generator_polynomial() == [0x01, 0x0F, 0x36, 0x78, 0x40]
    assert list(model.GENERATOR) == model.generator_polynomial()
    for i in range(4):
        root = rs_decoder.alpha_power(i)
        assert rs_decoder.evaluate(list(reversed(model.GENERATOR)), root) == 0


def test_uncorrectable_pattern_syndromes():
    e = [1]
    for i in range(3):
        e = model.polynomial_multiply(e, [1, model.gf_power(2, i)])
    assert tuple(e) == model.UNCORRECTABLE_E == (0x01, 0x07, 0x0E, 0x08)

    generator = random.Random(3)
    for value in range(1, 256):
        message = [generator.randrange(256) for _ in range(251)]
        codeword = codeword_from_message(message)
        for k in range(4):
            codeword[251 + k] ^= model.gf_multiply(value, model.UNCORRECTABLE_E[k])
        syndrome = rs_decoder.syndromes(codeword)
        assert syndrome[0] == syndrome[1] == syndrome[2] == 0
        assert syndrome[3] != 0
        assert rs_decoder.decode(codeword).status == rs_decoder.UNCORRECTABLE


def test_encoder_decoder_round_trip():
    generator = random.Random(11)
    for _ in range(200):
        message = [generator.randrange(256) for _ in range(251)]
        codeword = codeword_from_message(message)
        assert rs_decoder.decode(codeword).status == rs_decoder.CLEAN
        for errors in (1, 2):
            positions = sorted(generator.sample(range(255), errors))
            received = list(codeword)
            for position in positions:
                received[position] ^= generator.randrange(1, 256)
            result = rs_decoder.decode(received)
            assert result.status == rs_decoder.CORRECTED
            assert sorted(result.positions) == positions
            assert result.codeword == codeword


def test_block_interleave_gives_valid_codewords():
    generator = random.Random(5)
    message = [generator.randrange(65536) for _ in range(model.MESSAGE_CHARS)]
    values = message + model.block_parity(message)
    codewords = model.split_codewords(values)
    assert codewords[0][:3] == [message[0] >> 8, message[2] >> 8, message[4] >> 8]
    assert codewords[3][:3] == [message[1] & 0xFF, message[3] & 0xFF, message[5] & 0xFF]
    assert codewords[1][251] == values[502] & 0xFF
    assert codewords[2][252] == values[505] >> 8
    for codeword in codewords:
        assert rs_decoder.decode(codeword).status == rs_decoder.CLEAN
    assert model.join_codewords(codewords) == values


def test_three_byte_error_is_miscorrected():
    generator = random.Random(13)
    message = [generator.randrange(256) for _ in range(251)]
    codeword = codeword_from_message(message)
    received = list(codeword)
    first = 40
    for offset in range(3):
        received[first + offset] ^= model.GENERATOR[offset]
    result = rs_decoder.decode(received)

    # the decoder takes the last two terms of x^k g(x) for a two-byte error
    assert result.status == rs_decoder.CORRECTED
    assert sorted(result.positions) == [first + 3, first + 4]
    assert result.codeword != codeword


def test_three_byte_fault_is_refused_by_the_limit():
    masks = [0x0100, 0x0F00, 0x3600]
    rules = [
        (index, RuleConfig(enable=True, kind=model.KIND_FEC_CORR, lane_mask=0x1, block=1,
                           first_char=80 + 2 * index, burst=1, mask=mask))
        for index, mask in enumerate(masks)
    ]
    limited = filled_model()
    start(limited, rules)
    limited.run_superblocks(1)
    reference = filled_model()
    start(reference)
    reference.run_superblocks(1)
    sent = limited.blocks[0][1].sent
    clean = reference.blocks[0][1].sent
    changed = [p for p in range(model.BLOCK_CHARS) if sent[p] != clean[p]]
    assert changed == [80, 82]
    assert limited.blocks[0][1].rule_mask == 0b011

    # the refused third byte would turn the block into a wrong correction
    forced = list(sent)
    forced[84] ^= 0x3600
    codes = [model.encode_18b(v, c) for v, c in zip(forced, limited.blocks[0][1].control)]
    lane_codes = [model.encode_18b(v, c) for v, c in zip(limited.blocks[0][0].sent,
                                                         limited.blocks[0][0].control)]
    words = model.Gearbox().push(lane_codes + codes)
    received = model.receive(words, 0)[1]
    assert received.outcome == rs_decoder.CORRECTED
    assert received.content != limited.blocks[0][1].clean


# -----------------------------------------------------------------------------
# Rule outcomes
# -----------------------------------------------------------------------------

KIND_ORDER = (model.KIND_DATA, model.KIND_MARKER, model.KIND_TRAINING,
              model.KIND_FEC_CORR, model.KIND_FEC_UNCORR)
KIND_WINDOW = {
    model.KIND_DATA: (40, 20, 0x5A5A),
    model.KIND_MARKER: (0, 3, 0x0F0F),
    model.KIND_TRAINING: (300, 31, 0x0300),
    model.KIND_FEC_CORR: (200, 4, 0x1111),
    model.KIND_FEC_UNCORR: (0, 1, 0x0F35),
}


def kind_of(lane, block):
    return KIND_ORDER[(lane + block) % len(KIND_ORDER)]


def every_kind_rules():
    rules = []
    for block in range(model.BLOCKS_PER_SB):
        for kind in KIND_ORDER:
            lanes = sum(1 << lane for lane in range(model.LANE_COUNT) if kind_of(lane, block) == kind)
            if not lanes:
                continue
            first, burst, mask = KIND_WINDOW[kind]
            rules.append(RuleConfig(enable=True, kind=kind, lane_mask=lanes, block=block,
                                    first_char=first, burst=burst, first_sb=0, period=1, mask=mask))
    return list(enumerate(rules))


def expected_changes(kind, block, clean):
    first, burst, mask = KIND_WINDOW[kind]
    changes = {}
    for position in range(first, first + burst):
        value, control = clean[position]
        marker = block == 0 and position == 0
        if ((kind == model.KIND_DATA and not control)
                or (kind == model.KIND_MARKER and marker)
                or (kind == model.KIND_TRAINING and control and not marker)):
            changes[position] = (value ^ mask, control)
    return changes


@pytest.mark.parametrize("long_patterns", [False, True], ids=["base", "lp"])
def test_every_rule_kind_gives_its_outcome(long_patterns):
    superblocks = 3
    instance = filled_model(long_patterns=long_patterns)
    rules = every_kind_rules()
    start(instance, rules)
    instance.run_superblocks(superblocks)

    checked = {kind: 0 for kind in KIND_ORDER}
    for lane in range(model.LANE_COUNT):
        received = model.receive(instance.words[lane], lane)
        assert len(received) == superblocks * model.BLOCKS_PER_SB
        for sent_block, block in zip(instance.blocks[lane], received):
            kind = kind_of(lane, block.block)
            assert block.code_errors == 0
            if kind == model.KIND_FEC_UNCORR:
                assert block.outcome == rs_decoder.UNCORRECTABLE
                assert sent_block.rule_mask
                for codeword in model.split_codewords(sent_block.sent):
                    syndrome = rs_decoder.syndromes(codeword)
                    assert syndrome[:3] == [0, 0, 0] and syndrome[3] != 0
            elif kind == model.KIND_FEC_CORR:
                assert block.outcome == rs_decoder.CORRECTED
                assert block.content == sent_block.clean
                assert sum(len(p) for p in block.positions) == 8
            else:
                assert block.outcome == rs_decoder.CLEAN
                expected = list(sent_block.clean)
                for position, character in expected_changes(kind, block.block, sent_block.clean).items():
                    expected[position] = character
                assert block.content == expected
                assert bool(sent_block.rule_mask) == (expected != sent_block.clean)
            checked[kind] += 1

    # every kind was seen applied, the marker on block 0 included
    assert all(count >= 6 for count in checked.values())
    marker_hits = [b for lane in range(model.LANE_COUNT) for b in instance.blocks[lane]
                   if b.block == 0 and b.applied.get(0) is not None]
    assert marker_hits
    training_hits = [b for lane in range(model.LANE_COUNT) for b in instance.blocks[lane]
                     if kind_of(lane, b.block) == model.KIND_TRAINING and b.applied]
    assert len(training_hits) == 3 * superblocks


@pytest.mark.parametrize("long_patterns", [False, True], ids=["base", "lp"])
def test_lowest_rule_wins_even_when_it_does_not_fit(long_patterns):
    rules = [
        (0, RuleConfig(enable=True, kind=model.KIND_TRAINING, lane_mask=0xF, block=2,
                       first_char=2, burst=4, mask=0x0001)),
        (1, RuleConfig(enable=True, kind=6, lane_mask=0xF, block=2, first_char=10, burst=4,
                       mask=0xFFFF)),
        (2, RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0xF, block=2,
                       first_char=0, burst=16, mask=0x8000)),
        (3, RuleConfig(enable=False, kind=model.KIND_DATA, lane_mask=0xF, block=2,
                       first_char=20, burst=4, mask=0x8000)),
        (4, RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x2, block=2,
                       first_char=30, burst=2, mask=0x0040)),
    ]
    instance = filled_model(sequence=PATTERN_ONLY, long_patterns=long_patterns)
    start(instance, rules)
    instance.run_superblocks(1)
    for lane in range(model.LANE_COUNT):
        applied = instance.blocks[lane][2].applied
        expected = {p: 2 for p in (0, 1, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15)}
        if lane == 1:
            expected.update({30: 4, 31: 4})
        assert applied == expected


def test_fec_corr_two_byte_limit():
    cases = {
        0x0101: [100, 101, 102, 103],
        0x0100: [100, 101, 102, 103],
        0x0001: [100, 101, 102, 103],
        0x0000: [100, 101, 102, 103, 104, 105],
    }
    reference = filled_model()
    start(reference)
    reference.run_superblocks(1)
    for mask, applied in cases.items():
        instance = filled_model()
        rule = RuleConfig(enable=True, kind=model.KIND_FEC_CORR, lane_mask=0x1, block=3,
                          first_char=100, burst=6, mask=mask)
        start(instance, [(0, rule)])
        instance.run_superblocks(1)
        sent_block = instance.blocks[0][3]
        assert sorted(sent_block.applied) == applied
        corrupted = [0, 0, 0, 0]
        for position in range(model.BLOCK_CHARS):
            difference = sent_block.sent[position] ^ reference.blocks[0][3].sent[position]
            if difference >> 8:
                corrupted[model.codeword_of_byte(position, True)] += 1
            if difference & 0xFF:
                corrupted[model.codeword_of_byte(position, False)] += 1
        assert max(corrupted) <= 2
        received = model.receive(instance.words[0], 0)[3]
        assert received.content == sent_block.clean
        assert received.outcome == (rs_decoder.CORRECTED if mask else rs_decoder.CLEAN)


def test_zero_fields_act_as_one():
    rules = [
        (0, RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=1, first_char=7,
                       burst=0, mask=0x0010)),
        (1, RuleConfig(enable=True, kind=model.KIND_FEC_UNCORR, lane_mask=0x1, block=2,
                       first_char=3, burst=2, mask=0x0000)),
    ]
    instance = filled_model(sequence=PATTERN_ONLY)
    reference = filled_model(sequence=PATTERN_ONLY)
    start(instance, rules)
    start(reference)
    instance.run_superblocks(1)
    reference.run_superblocks(1)
    assert instance.blocks[0][1].applied == {7: 0}
    differences = [instance.blocks[0][2].sent[p] ^ reference.blocks[0][2].sent[p]
                   for p in range(model.BLOCK_CHARS)]
    assert differences[:model.MESSAGE_CHARS] == [0] * model.MESSAGE_CHARS
    assert differences[model.MESSAGE_CHARS:] == [0x0100, 0, 0x0700, 0, 0x0E00, 0, 0x0800, 0]


# -----------------------------------------------------------------------------
# Rule schedule
# -----------------------------------------------------------------------------

def test_rule_schedule_and_state_words():
    instance = filled_model(sequence=PATTERN_ONLY)
    rule = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=1, first_char=5,
                      burst=1, repeat=3, first_sb=1, period=2, mask=0x0004)
    start(instance, [(0, rule)])
    base = model.ADDR_RULE_BASE
    hits = []
    states = []
    for superblock in range(8):
        instance.run_superblocks(1)
        hits.append(bool(instance.blocks[0][4 * superblock + 1].applied))
        states.append((instance.csr_read(base + 4), instance.csr_read(base + 5)))
    assert hits == [False, True, False, True, False, True, False, False]
    assert states[0] == (1 | (1 << 16), 3)
    assert states[1] == (1 | (3 << 16), 2)
    assert states[5] == (0 | (7 << 16), 0)
    assert instance.csr_read(base + 6) == 0

    # word 0 re-arms, word 2 alone does not
    instance.csr_write(base + 2, (1 << 16) | 9)
    assert instance.csr_read(base + 4) == 7 << 16
    instance.csr_write(base + 0, rule.words()[0])
    assert instance.csr_read(base + 4) == 1 | (9 << 16)
    assert instance.csr_read(base + 5) == 3


def test_single_occurrence_and_unlimited_repeat():
    instance = filled_model(sequence=PATTERN_ONLY)
    once = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=0, first_char=9,
                      burst=1, repeat=5, first_sb=2, period=0, mask=0x0100)
    always = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x4, block=3, first_char=9,
                        burst=1, repeat=0, first_sb=0, period=1, mask=0x0100)
    start(instance, [(0, once), (1, always)])
    instance.run_superblocks(5)
    assert [bool(b.applied) for b in instance.blocks[0] if b.block == 0] == [False, False, True, False, False]
    assert all(b.applied for b in instance.blocks[2] if b.block == 3)
    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 2 << 16
    assert instance.csr_read(model.ADDR_RULE_BASE + 13) == 0


def test_period_zero_with_repeat_lowers_the_count():
    instance = filled_model(sequence=PATTERN_ONLY)
    three = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x5, block=1, first_char=40,
                       burst=2, repeat=3, first_sb=2, period=0, mask=0xA5C3)
    one = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x2, block=2, first_char=7,
                     burst=1, repeat=1, first_sb=1, period=0, mask=0x0010)
    unset = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x8, block=3, first_char=9,
                       burst=1, repeat=0, first_sb=0, period=0, mask=0x0200)
    start(instance, [(0, three), (1, one), (2, unset)])

    # rule 2 takes its repeat count without being armed again, so its count wraps from 0
    instance.csr_write(model.ADDR_RULE_BASE + 17, 4 << 16 | 1)
    base = model.ADDR_RULE_BASE
    states = []
    for _ in range(5):
        instance.run_superblocks(1)
        states.append([(instance.csr_read(base + 8 * r + 4), instance.csr_read(base + 8 * r + 5))
                       for r in range(3)])
    assert [state[0] for state in states] == [(1 | 2 << 16, 3), (1 | 2 << 16, 3), (2 << 16, 2),
                                              (2 << 16, 2), (2 << 16, 2)]
    assert [state[1] for state in states] == [(1 | 1 << 16, 1), (1 << 16, 0), (1 << 16, 0),
                                              (1 << 16, 0), (1 << 16, 0)]
    assert [state[2] for state in states] == [(0, 0xFFFF)] * 5

    # the sink sees rule 0 in super-block 2 only, on lanes 0 and 2
    for lane in range(model.LANE_COUNT):
        received = model.receive(instance.words[lane], lane)
        for superblock in range(5):
            sent = instance.blocks[lane][4 * superblock + 1]
            content = received[4 * superblock + 1].content
            changes = {p: content[p][0] ^ sent.clean[p][0] for p in range(model.MESSAGE_CHARS)
                       if content[p] != sent.clean[p]}
            hit = superblock == 2 and lane in (0, 2)
            assert changes == ({40: 0xA5C3, 41: 0xA5C3} if hit else {})


@pytest.mark.parametrize("rearm", [False, True])
def test_rearm_at_start(rearm):
    instance = filled_model(sequence=PATTERN_ONLY, rule_count=33)
    counted = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=1, first_char=5,
                         burst=1, repeat=2, first_sb=0, period=1, mask=0x0004)
    single = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x2, block=2, first_char=6,
                        burst=1, repeat=0, first_sb=1, period=0, mask=0x0008)
    disabled = RuleConfig(enable=False, kind=model.KIND_DATA, lane_mask=0x4, block=0, first_char=7,
                          burst=1, repeat=0, first_sb=0, period=1, mask=0x0010)
    running = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x8, block=3, first_char=8,
                         burst=1, repeat=0, first_sb=1, period=2, mask=0x0020)
    for index, config in [(0, counted), (1, single), (2, disabled), (32, running)]:
        instance.write_rule(index, config)
    control = 0x3 | (0x4 if rearm else 0)
    base = model.ADDR_RULE_BASE

    def states():
        return [(instance.csr_read(base + 8 * r + 4), instance.csr_read(base + 8 * r + 5))
                for r in (0, 1, 2, 32)]

    instance.csr_write(model.ADDR_CONTROL, control)
    instance.run_superblocks(4)
    after_first = states()
    assert after_first == [(2 << 16, 0), (1 << 16, 0), (0, 0), (1 | 5 << 16, 0)]

    # a stop, then a second start: only rearm brings the first state back
    instance.csr_write(model.ADDR_CONTROL, control & ~1)
    instance.csr_write(model.ADDR_CONTROL, control)
    if rearm:
        assert states() == [(1, 2), (1 | 1 << 16, 0), (0, 0), (1 | 1 << 16, 0)]
    else:
        assert states() == after_first
    instance.run_superblocks(2)
    hits = [bool(b.applied) for b in instance.blocks[0] if b.block == 1]
    assert hits == ([True, True] if rearm else [False, False])
    assert instance.csr_read(model.ADDR_CONTROL) == control
    assert instance.csr_read(model.ADDR_CONFIG) == 2 << 12 | 4 << 8 | 33


def test_rearmed_follows_each_start():
    instance = filled_model(sequence=PATTERN_ONLY)
    assert instance.csr_read(model.ADDR_STATUS) == 0

    # set by a re-arming start, kept over its stop and a rearm write; the
    # model completes a stop at once
    instance.csr_write(model.ADDR_CONTROL, 0x7)
    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6 | 1
    instance.run_superblocks(1)
    instance.csr_write(model.ADDR_CONTROL, 0x6)
    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6
    instance.csr_write(model.ADDR_CONTROL, 0x2)
    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6

    # cleared by a start without re-arm, kept by a rearm write while running
    instance.csr_write(model.ADDR_CONTROL, 0x3)
    assert instance.csr_read(model.ADDR_STATUS) == 1
    instance.csr_write(model.ADDR_CONTROL, 0x7)
    assert instance.csr_read(model.ADDR_STATUS) == 1
    instance.csr_write(model.ADDR_CONTROL, 0x6)
    instance.csr_write(model.ADDR_CONTROL, 0x7)
    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6 | 1

    # a swap while stopped leaves it
    instance.csr_write(model.ADDR_CONTROL, 0x6)
    instance.csr_write(model.ADDR_COMMAND, 0x1)
    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6 | 1 << 2

    # a new model is the core reset
    assert model.FrltxModel().csr_read(model.ADDR_STATUS) == 0


def test_rearm_takes_words_written_between_runs():
    instance = filled_model(sequence=PATTERN_ONLY)
    rule = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=2, first_char=11,
                      burst=1, repeat=1, first_sb=0, period=0, mask=0x0080)
    start(instance, [(0, rule)])
    instance.csr_write(model.ADDR_CONTROL, 0x7)
    instance.run_superblocks(2)
    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 0

    # a completed stop, new repeat, first_sb and period, and no word 0 write
    instance.csr_write(model.ADDR_CONTROL, 0x6)
    instance.csr_write(model.ADDR_RULE_BASE + 1, 2 << 16 | 1)
    instance.csr_write(model.ADDR_RULE_BASE + 2, 1 << 16 | 1)
    instance.csr_write(model.ADDR_CONTROL, 0x7)
    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 1 | 1 << 16
    assert instance.csr_read(model.ADDR_RULE_BASE + 5) == 2
    instance.run_superblocks(4)
    hits = [bool(b.applied) for b in instance.blocks[0] if b.block == 2]
    assert hits == [False, True, True, False]


def test_rearm_written_while_running_applies_at_next_start():
    instance = filled_model(sequence=PATTERN_ONLY)
    rule = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=0, first_char=3,
                      burst=1, repeat=1, first_sb=0, period=1, mask=0x0040)
    start(instance, [(0, rule)])
    instance.run_superblocks(2)
    instance.csr_write(model.ADDR_CONTROL, 0x7)
    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 1 << 16
    instance.csr_write(model.ADDR_CONTROL, 0x6)
    instance.csr_write(model.ADDR_CONTROL, 0x7)
    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 1
    assert instance.csr_read(model.ADDR_RULE_BASE + 5) == 1


# -----------------------------------------------------------------------------
# Gearbox and fault log
# -----------------------------------------------------------------------------

def test_gearbox_packing():
    codes = [(index * 0x2F3D + 7) & 0x3FFFF for index in range(model.CODES_PER_SB)]
    gearbox = model.Gearbox()
    words = gearbox.push(codes)
    assert len(words) == model.WORDS_PER_SB == 918
    assert gearbox.bits == 0
    assert words[0] & 0x3FFFF == codes[0]
    assert (words[0] >> 18) & 0x3FFFF == codes[1]
    assert (words[0] >> 36) | ((words[1] & 0x3FFF) << 4) == codes[2]
    assert model.unpack_words(words) == codes

    instance = filled_model()
    start(instance)
    instance.run_superblocks(2)
    for lane in range(model.LANE_COUNT):
        assert len(instance.words[lane]) == 2 * model.WORDS_PER_SB
        headers = {code >> 16 for code in model.unpack_words(instance.words[lane])}
        assert headers == {model.HEADER_DATA, model.HEADER_CONTROL}
        first = instance.words[lane][0] & 0x3FFFF
        assert first == (model.HEADER_CONTROL << 16) | model.MARKER_SRM


@pytest.mark.parametrize("rule_count", [12, 48])
def test_fault_log_records(rule_count):
    instance = filled_model(rule_count=rule_count)
    rules = [
        (0, RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0xF, block=2, first_char=3,
                       burst=1, first_sb=1, mask=0x0001)),
        (5, RuleConfig(enable=True, kind=model.KIND_FEC_CORR, lane_mask=0x6, block=2,
                       first_char=300, burst=1, first_sb=1, mask=0x0100)),
        (rule_count - 1, RuleConfig(enable=True, kind=model.KIND_FEC_UNCORR, lane_mask=0x8,
                                    block=0, first_sb=0, mask=0x0001)),
        (7, RuleConfig(enable=True, kind=model.KIND_MARKER, lane_mask=0xF, block=1, first_char=0,
                       burst=4, first_sb=0, mask=0x0001)),
    ]
    start(instance, rules)
    instance.run_superblocks(2)
    last = rule_count - 1
    expected = [(3, 0, 1 << last), (0, 6, 0b1), (1, 6, 0b100001), (2, 6, 0b100001), (3, 6, 0b1)]
    records = []
    for record in instance.log:
        lane = record & 0x3
        mask = (record >> 2) & ((1 << rule_count) - 1)
        block_number = record >> (rule_count + 2)
        records.append((lane, block_number, mask))
    assert records == [(lane, number, mask) for lane, number, mask in expected]
    assert all(record < (1 << 64) for record in instance.log)

    tag_bits = 62 - rule_count
    wrapped = instance.log_record(2, (1 << tag_bits) + 5, 0b10)
    assert wrapped == 2 | (0b10 << 2) | (5 << (rule_count + 2))


def test_three_lane_operation():
    instance = filled_model()
    rule = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0xF, block=0, first_char=3,
                      burst=1, mask=0x0001)
    start(instance, [(0, rule)], four_lanes=False)
    instance.run_superblocks(1)
    assert instance.words[3] == []
    assert [record & 0x3 for record in instance.log] == [0, 1, 2]


# -----------------------------------------------------------------------------
# Tables and loader
# -----------------------------------------------------------------------------

def test_segment_expansion():
    tables = model.Tables()
    tables.pattern[1][0xFF] = 0x4444333322221111
    tables.pattern[1][0x00] = 0x8888777766665555
    tables.packet[1][0x20] = 0xBBBBAAAA
    tables.packet[1][0x21] = 0xDDDDCCCC
    sequence = [
        Segment(kind=model.SEGMENT_PATTERN, pairs=5, base=0xFF, words=2),
        Segment(kind=model.SEGMENT_PACKET, pairs=3, base=0x20, words=2),
        Segment(kind=model.SEGMENT_GAP, pairs=0, value=0x0BAD),
        Segment(kind=model.SEGMENT_TRAINING, pairs=1, value=2),
        Segment(kind=model.SEGMENT_TRAINING, pairs=2, value=3, last=True),
        Segment(kind=model.SEGMENT_GAP, pairs=1, value=0xDEAD),
    ]
    for index, segment in enumerate(sequence):
        assert Segment.from_entry(segment.entry()) == segment
        tables.sequence[0][index] = segment.entry()
    sequencer = model.Sequencer(tables)
    lane = sequencer.next_characters(26)[1]
    data = [value for value, control in lane if not control]
    assert data[:10] == [0x1111, 0x2222, 0x3333, 0x4444, 0x5555, 0x6666, 0x7777, 0x8888,
                         0x1111, 0x2222]
    assert data[10:16] == [0xAAAA, 0xBBBB, 0xCCCC, 0xDDDD, 0xAAAA, 0xBBBB]
    assert data[16:18] == [0x0BAD, 0x0BAD]
    training = [(value, control) for value, control in lane[18:24]]
    assert training == [(0xAAAA, True), (0xAAAA, True),
                        (0x4000, True), (0x4001, True), (0x4002, True), (0x4003, True)]
    assert lane[24] == (0x1111, False)


def test_entry_index_wraps_after_127():
    tables = model.Tables()
    for index in range(128):
        tables.sequence[0][index] = Segment(kind=model.SEGMENT_GAP, pairs=1, value=index).entry()
    sequencer = model.Sequencer(tables)
    values = [value for value, _ in sequencer.next_characters(2 * 130)[0]]
    assert values[::2] == list(range(128)) + [0, 1]


def test_loader_frames():
    instance = model.FrltxModel()
    beats = []
    beats += make_scenario.frame(make_scenario.header(model.TABLE_PATTERN, all_lanes=True, address=0xFF),
                                 [0x11, 0x22, 0x33], 2, 64)
    beats += make_scenario.frame(make_scenario.header(model.TABLE_PATTERN, lane=2, address=0x00),
                                 [0x99], 2, 64)
    beats += make_scenario.frame(make_scenario.header(model.TABLE_PACKET, lane=3, address=0x10),
                                 [1, 2, 3, 4, 5], 4, 32)
    beats += make_scenario.frame(make_scenario.header(3, lane=0, address=0x00), [0xEE, 0xEE], 2, 64)
    beats += [(1, make_scenario.header(model.TABLE_PATTERN, lane=1, address=0x05))]
    beats += make_scenario.frame(make_scenario.header(model.TABLE_SEQUENCE, address=0x7F),
                                 [0xA, 0xB, 0xC], 2, 64)
    instance.load_beats(beats)
    tables = instance.tables
    assert [tables.pattern[lane][0xFF] for lane in range(4)] == [0x11] * 4
    assert [tables.pattern[lane][0x00] for lane in range(4)] == [0x22, 0x22, 0x99, 0x22]
    assert tables.pattern[0][0x01] == 0x33
    assert tables.packet[3][0x10:0x15] == [1, 2, 3, 4, 5]
    assert tables.packet[2][0x10] == 0
    assert tables.sequence[1][0x7F] == 0xA
    assert tables.sequence[1][0:2] == [0xB, 0xC]
    assert tables.sequence[0][0x7F] == 0

    # stopped swap takes effect at once, so the next load goes to table 0
    instance.csr_write(model.ADDR_COMMAND, 1)
    assert tables.active == 1 and not instance.swap_pending
    instance.load_beats(make_scenario.frame(make_scenario.header(model.TABLE_SEQUENCE, address=0),
                                            [0xD], 2, 64))
    assert tables.sequence[0][0] == 0xD


def test_swap_while_running_waits_for_the_superblock():
    instance = filled_model()
    instance.tables.sequence[1][0] = Segment(kind=model.SEGMENT_GAP, pairs=1, value=0x7777,
                                             last=True).entry()
    start(instance)
    instance.run_superblocks(1)
    instance.csr_write(model.ADDR_COMMAND, 1)
    assert instance.swap_pending and instance.tables.active == 0
    instance.run_superblocks(1)
    block = instance.blocks[0][4]
    assert instance.tables.active == 1
    assert all(character == (0x7777, False) for character in block.clean[1:])


# -----------------------------------------------------------------------------
# Scenario files
# -----------------------------------------------------------------------------

def test_scenario_files_are_current(tmp_path):
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                             "..", "tests", "cases", "model_scenario")
    make_scenario.write_scenario(str(tmp_path))
    for name in ["axis.hex", "csr.hex"] + ["lane%d.hex" % lane for lane in range(4)]:
        with open(os.path.join(committed, name)) as old, open(tmp_path / name) as new:
            assert old.read() == new.read(), name


def test_scenario_covers_every_kind():
    beats, writes, lanes, scenario = make_scenario.build_scenario()
    assert writes[-1] == (model.ADDR_CONTROL, 0x3)
    assert all(len(words) == make_scenario.LANE_WORDS for words in lanes)
    applied = {}
    for lane in range(model.LANE_COUNT):
        for sent_block in scenario.blocks[lane]:
            for rule in sent_block.applied.values():
                applied.setdefault(rule, set()).add(lane)
    kinds = {scenario.rules[rule].config.kind for rule in applied}
    assert kinds == set(KIND_ORDER)
    assert 8 not in applied and 9 not in applied and 5 not in applied
    outcomes = {block.outcome for lane in range(4) for block in model.receive(lanes[lane], lane)}
    assert outcomes == {rs_decoder.CLEAN, rs_decoder.CORRECTED, rs_decoder.UNCORRECTABLE}


# -----------------------------------------------------------------------------
# Derivative LP
# -----------------------------------------------------------------------------

def lp_character(lane, word, character):
    return (lane << 12) | (word << 4) | character


def lp_word(lane, word):
    return sum(lp_character(lane, word, c) << (16 * c) for c in range(model.PATTERN_CHARS_LP))


def lp_tables(sequence, tables=None):
    tables = tables or model.Tables(long_patterns=True)
    for lane in range(model.LANE_COUNT):
        tables.pattern[lane] = [lp_word(lane, word) for word in range(256)]
    for index, segment in enumerate(sequence):
        tables.sequence[0][index] = segment.entry()
    return tables


def lane_values(characters):
    assert not any(control for _, control in characters)
    return [value for value, _ in characters]


def test_lp_characters_in_word_order():
    word = 0x8888777766665555_4444333322221111
    instance = model.FrltxModel(long_patterns=True)
    instance.load_beats(make_scenario.frame(make_scenario.header(model.TABLE_PATTERN, lane=2, address=0x40),
                                            [word], 1, 128))
    assert instance.tables.pattern[2][0x40] == word
    instance.tables.sequence[0][0] = Segment(kind=model.SEGMENT_PATTERN, pairs=7, base=0x40, words=1,
                                             last=True).entry()
    characters = model.Sequencer(instance.tables).next_characters(16)[2]
    expected = [0x1111, 0x2222, 0x3333, 0x4444, 0x5555, 0x6666, 0x7777, 0x8888]
    assert lane_values(characters) == expected + expected[:6] + expected[:2]


def test_lp_segment_wraps_from_word_255_to_word_0():
    segment = Segment(kind=model.SEGMENT_PATTERN, pairs=24, base=0xFD, words=5, last=True)
    lanes = model.Sequencer(lp_tables([segment])).next_characters(48 + 8)
    order = [0xFD, 0xFE, 0xFF, 0x00, 0x01, 0xFD, 0xFD]
    for lane in range(model.LANE_COUNT):
        expected = [lp_character(lane, word, c) for word in order for c in range(8)]
        assert lane_values(lanes[lane]) == expected


def test_lp_loop_of_2048_characters():
    segment = Segment(kind=model.SEGMENT_PATTERN, pairs=1100, base=0x80, words=0, last=True)
    values = lane_values(model.Sequencer(lp_tables([segment])).next_characters(2200)[3])
    expected = [lp_character(3, (0x80 + n // 8) % 256, n % 8) for n in range(2200)]
    assert values == expected
    assert len(set(values[:2048])) == 2048
    assert values[2048:2056] == values[:8]

    # the base product loops the same entry after 1024 characters
    tables = model.Tables()
    tables.pattern[3] = [sum(((word << 2 | c) << (16 * c)) for c in range(4)) for word in range(256)]
    tables.sequence[0][0] = segment.entry()
    base_values = lane_values(model.Sequencer(tables).next_characters(1032)[3])
    assert len(set(base_values[:1024])) == 1024
    assert base_values[1024:] == base_values[:8]


def test_lp_pattern_frame_wraps_the_loader_address():
    generator = random.Random(17)
    shared = [generator.getrandbits(128) | 1 << 127 for _ in range(2)]
    own = [generator.getrandbits(128) | 1 << 127 for _ in range(5)]
    packets = [generator.getrandbits(32) for _ in range(6)]
    entries = [generator.getrandbits(56) for _ in range(3)]
    beats = []
    beats += make_scenario.frame(make_scenario.header(model.TABLE_PATTERN, all_lanes=True, address=0xFF),
                                 shared, 1, 128)
    beats += make_scenario.frame(make_scenario.header(model.TABLE_PATTERN, lane=1, address=0xFD),
                                 own, 1, 128)
    beats += make_scenario.frame(make_scenario.header(model.TABLE_PACKET, lane=0, address=0xFE),
                                 packets, 4, 32)
    beats += make_scenario.frame(make_scenario.header(model.TABLE_SEQUENCE, address=0x7F),
                                 entries, 2, 64)
    assert len(beats) == 3 + 6 + 3 + 3
    instance = model.FrltxModel(long_patterns=True)
    instance.load_beats(beats)
    pattern = instance.tables.pattern
    assert pattern[1][0xFD:] + pattern[1][:3] == own + [0]
    for lane in (0, 2, 3):
        assert pattern[lane][0xFF] == shared[0] and pattern[lane][0x00] == shared[1]
        assert pattern[lane][0x01] == 0 and pattern[lane][0xFE] == 0

    # the base product takes two 64-bit words from each pattern beat
    base = model.FrltxModel()
    base.load_beats(beats)
    halves = [(word >> shift) & ((1 << 64) - 1) for word in own for shift in (0, 64)]
    assert base.tables.pattern[1][0xFD:] + base.tables.pattern[1][:8] == halves + [0]
    assert base.tables.packet == instance.tables.packet
    assert base.tables.packet[0][0xFE:] + base.tables.packet[0][:4] == packets
    assert base.tables.sequence == instance.tables.sequence
    assert instance.tables.sequence[1][0x7F] == entries[0]
    assert instance.tables.sequence[1][0:2] == entries[1:]


@pytest.mark.parametrize("long_patterns", [False, True], ids=["base", "lp"])
def test_config_pattern_word(long_patterns):
    instance = model.FrltxModel(33, long_patterns)
    config = instance.csr_read(model.ADDR_CONFIG)
    field = (config >> 16) & 0x3
    assert field == (1 if long_patterns else 0)
    assert config & 0xFFFF == 2 << 12 | 4 << 8 | 33
    assert config >> 18 == 0
    assert 1024 << field == 256 * instance.tables.pattern_characters


def test_lp_data_fault_on_pattern_characters():
    segment = Segment(kind=model.SEGMENT_PATTERN, pairs=20, base=0xFE, words=3, last=True)
    instance = model.FrltxModel(long_patterns=True)
    lp_tables([segment], instance.tables)
    data = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0xF, block=1, first_char=20,
                      burst=6, first_sb=0, period=1, mask=0x5A5A)
    uncorrectable = RuleConfig(enable=True, kind=model.KIND_FEC_UNCORR, lane_mask=0x4, block=3,
                               first_sb=1, mask=0x0201)
    start(instance, [(0, data), (1, uncorrectable)])
    instance.run_superblocks(2)

    # A super-block carries 2007 stream characters, and the segment of 40 characters
    # restarts at word 0xFE, so its offset in block 1 moves from one super-block to the next.
    def clean(lane, superblock, position):
        offset = (2007 * superblock + 501 + position) % 40
        return lp_character(lane, (0xFE + (offset // 8) % 3) % 256, offset % 8)

    for lane in range(model.LANE_COUNT):
        received = model.receive(instance.words[lane], lane)
        for superblock in range(2):
            sent_block = instance.blocks[lane][4 * superblock + 1]
            assert sent_block.clean == [(clean(lane, superblock, p), False)
                                        for p in range(model.MESSAGE_CHARS)]
            assert sent_block.applied == {p: 0 for p in range(20, 26)}
            expected = [(clean(lane, superblock, p) ^ (0x5A5A if 20 <= p < 26 else 0), False)
                        for p in range(model.MESSAGE_CHARS)]
            assert received[4 * superblock + 1].outcome == rs_decoder.CLEAN
            assert received[4 * superblock + 1].content == expected
        hit = lane == 2
        assert received[7].outcome == (rs_decoder.UNCORRECTABLE if hit else rs_decoder.CLEAN)
        assert received[3].outcome == rs_decoder.CLEAN
    assert [(record & 0x3, record >> 50) for record in instance.log] == \
        [(lane, 1) for lane in range(4)] + [(lane, 5) for lane in range(4)] + [(2, 7)]


def test_base_product_is_unchanged(tmp_path):
    assert not model.FrltxModel().long_patterns
    instance = filled_model(long_patterns=False)
    start(instance, every_kind_rules())
    instance.run_superblocks(3)
    digest = hashlib.sha256()
    for lane in range(model.LANE_COUNT):
        for word in instance.words[lane]:
            digest.update(b"%010x\n" % word)

    # lane words of this run as release 2.0's model gave them
    assert digest.hexdigest() == "8dd40f45d46fab194a7284669c8243773fd5fa7ae0dd6e7d4e5f2bb7380ab0f9"
    assert len(instance.log) == 42

    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                             "..", "tests", "cases", "model_scenario")
    make_scenario.write_scenario(str(tmp_path), long_patterns=False)
    for name in ["axis.hex", "csr.hex"] + ["lane%d.hex" % lane for lane in range(4)]:
        with open(os.path.join(committed, name)) as old, open(tmp_path / name) as new:
            assert old.read() == new.read(), name


def test_lp_scenario_covers_every_kind():
    beats, writes, lanes, scenario = make_scenario.build_scenario(long_patterns=True)
    base_beats, base_writes, base_lanes, _ = make_scenario.build_scenario()
    assert len(beats) == len(base_beats) + 4 + 4 * 8 + 1
    assert writes == base_writes
    assert scenario.tables.pattern[1][0xFE:] == make_scenario.pattern_words(20, 2, True)
    assert scenario.tables.pattern[0][0x00:0x10] == make_scenario.pattern_words(10, 16, True)
    assert all(len(words) == make_scenario.LANE_WORDS for words in lanes)
    assert all(lanes[lane] != base_lanes[lane] for lane in range(model.LANE_COUNT))
    kinds = {scenario.rules[rule].config.kind for lane in range(model.LANE_COUNT)
             for sent_block in scenario.blocks[lane] for rule in sent_block.applied.values()}
    assert kinds == set(KIND_ORDER)
    outcomes = {block.outcome for lane in range(4) for block in model.receive(lanes[lane], lane)}
    assert outcomes == {rs_decoder.CLEAN, rs_decoder.CORRECTED, rs_decoder.UNCORRECTABLE}
