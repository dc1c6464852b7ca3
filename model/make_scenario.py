#!/usr/bin/env python3
# =============================================================================
# make_scenario.py - writes the model scenario for the testbench
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frltx_model as model  # noqa: E402
from frltx_model import RuleConfig, Segment  # noqa: E402

# -----------------------------------------------------------------------------
# Scenario sizes
# -----------------------------------------------------------------------------

LANE_WORDS       = 2000
SUPERBLOCKS      = 3
DEFAULT_OUTPUT   = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "tests", "cases", "model_scenario")
DEFAULT_OUTPUT_LP = DEFAULT_OUTPUT + "_lp"

SEQUENCE = [
    Segment(kind=model.SEGMENT_PATTERN, pairs=300, base=0x00, words=16),
    Segment(kind=model.SEGMENT_GAP, pairs=20, value=0x5555),
    Segment(kind=model.SEGMENT_PACKET, pairs=150, base=0x10, words=12),
    Segment(kind=model.SEGMENT_TRAINING, pairs=40, value=3),
    Segment(kind=model.SEGMENT_PATTERN, pairs=77, base=0xFC, words=8),
    Segment(kind=model.SEGMENT_TRAINING, pairs=3, value=0),
    Segment(kind=model.SEGMENT_TRAINING, pairs=0, value=2),
    Segment(kind=model.SEGMENT_PACKET, pairs=10, base=0x40, words=0),
    Segment(kind=model.SEGMENT_TRAINING, pairs=2, value=1),
    Segment(kind=model.SEGMENT_GAP, pairs=0, value=0xBEEF, last=True),
]

# -----------------------------------------------------------------------------
# Table contents
# -----------------------------------------------------------------------------


def table_words(seed, count, width):
    """Deterministic xorshift words, so the scenario never depends on a library."""
    state = (seed * 0x9E3779B97F4A7C15 + 1) & ((1 << 64) - 1)
    words = []
    for _ in range(count):
        state ^= (state << 13) & ((1 << 64) - 1)
        state ^= state >> 7
        state ^= (state << 17) & ((1 << 64) - 1)
        words.append(state & ((1 << width) - 1))
    return words


def pattern_words(seed, count, long_patterns):
    """Pattern table words; an LP word joins two base words, low half first."""
    if not long_patterns:
        return table_words(seed, count, 64)
    halves = table_words(seed, 2 * count, 64)
    return [halves[2 * n] | (halves[2 * n + 1] << 64) for n in range(count)]


def header(table, lane=0, all_lanes=False, address=0):
    return table | (lane << 2) | (int(all_lanes) << 4) | (address << 8)


def frame(head, words, per_beat, width):
    beats = []
    for start in range(0, len(words), per_beat):
        data = 0
        for n, word in enumerate(words[start:start + per_beat]):
            data |= word << (width * n)
        beats.append(data)
    if not beats:
        return [(1, head)]
    frame_beats = [(0, head)] + [(0, data) for data in beats]
    frame_beats[-1] = (1, frame_beats[-1][1])
    return frame_beats


def build_beats(long_patterns=False):
    beats = []

    # pattern tables
    width = 128 if long_patterns else 64
    per_beat = model.BEAT_BITS // width
    beats += frame(header(model.TABLE_PATTERN, all_lanes=True, address=0xFC),
                   pattern_words(1, 8, long_patterns), per_beat, width)
    for lane in range(model.LANE_COUNT):
        beats += frame(header(model.TABLE_PATTERN, lane=lane, address=0x00),
                       pattern_words(10 + lane, 16, long_patterns), per_beat, width)
    beats += frame(header(model.TABLE_PATTERN, lane=1, address=0xFE),
                   pattern_words(20, 2, long_patterns), per_beat, width)

    # packet tables
    beats += frame(header(model.TABLE_PACKET, all_lanes=True, address=0x10),
                   table_words(2, 12, 32), 4, 32)
    beats += frame(header(model.TABLE_PACKET, lane=2, address=0x14),
                   table_words(21, 4, 32), 4, 32)
    for lane in range(model.LANE_COUNT):
        beats += frame(header(model.TABLE_PACKET, lane=lane, address=0x40),
                       table_words(30 + lane, 12, 32), 4, 32)

    # reserved table and empty frame, both without effect
    beats += frame(header(3, lane=0, address=0x00), table_words(40, 6, 64), 2, 64)
    beats += [(1, header(model.TABLE_PATTERN, lane=0, address=0x00))]

    # sequence table, loaded into the inactive table 1
    entries = [segment.entry() for segment in SEQUENCE]
    beats += frame(header(model.TABLE_SEQUENCE, address=0x00), entries, 2, 64)
    return beats


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------


def clean_run(beats, long_patterns=False):
    dry = model.FrltxModel(long_patterns=long_patterns)
    dry.load_beats(beats)
    dry.csr_write(model.ADDR_COMMAND, 1)
    dry.csr_write(model.ADDR_CONTROL, 3)
    dry.run_superblocks(2)
    return dry.blocks[0]


def find_training(blocks, superblock, length):
    for sent_block in blocks:
        if sent_block.superblock != superblock or sent_block.block == 0:
            continue
        flags = [control for _, control in sent_block.clean]
        for position in range(model.MESSAGE_CHARS - length):
            if all(flags[position:position + length]):
                return sent_block.block, position
    raise RuntimeError("no training run in super-block %d" % superblock)


def find_data(blocks, superblock, block, length):
    for sent_block in blocks:
        if (sent_block.superblock, sent_block.block) != (superblock, block):
            continue
        flags = [control for _, control in sent_block.clean]
        for position in range(300, model.MESSAGE_CHARS - length):
            if not any(flags[position:position + length]):
                return position
    raise RuntimeError("no data run in block %d.%d" % (superblock, block))


def build_rules(beats, long_patterns=False):
    blocks = clean_run(beats, long_patterns)
    training_block, training_first = find_training(blocks, 0, 6)
    data_first = find_data(blocks, 1, 2, 8)
    rules = {
        0: RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x3, block=1, first_char=10,
                      burst=4, repeat=2, first_sb=0, period=1, mask=0x00FF),
        1: RuleConfig(enable=True, kind=model.KIND_MARKER, lane_mask=0xF, block=0, first_char=0,
                      burst=1, first_sb=1, mask=0x0F0F),
        2: RuleConfig(enable=True, kind=model.KIND_TRAINING, lane_mask=0xA, block=training_block,
                      first_char=training_first, burst=6, first_sb=0, mask=0x0300),
        3: RuleConfig(enable=True, kind=model.KIND_FEC_CORR, lane_mask=0x5, block=2, first_char=100,
                      burst=6, first_sb=0, mask=0x0101),
        4: RuleConfig(enable=True, kind=model.KIND_FEC_UNCORR, lane_mask=0x8, block=3,
                      first_sb=0, period=1, mask=0x0635),
        5: RuleConfig(enable=True, kind=model.KIND_TRAINING, lane_mask=0xF, block=2,
                      first_char=data_first + 2, burst=4, first_sb=1, mask=0x0001),
        6: RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0xF, block=2,
                      first_char=data_first, burst=8, first_sb=1, mask=0x8001),
        7: RuleConfig(enable=True, kind=model.KIND_FEC_CORR, lane_mask=0x2, block=0, first_char=506,
                      burst=2, first_sb=1, mask=0xFF00),
        8: RuleConfig(enable=False, kind=model.KIND_DATA, lane_mask=0xF, block=0, first_char=50,
                      burst=8, first_sb=0, mask=0xFFFF),
        9: RuleConfig(enable=True, kind=6, lane_mask=0xF, block=1, first_char=199,
                      burst=5, first_sb=0, mask=0xFFFF),
        10: RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x4, block=1, first_char=200,
                       burst=3, first_sb=0, mask=0x1234),
        11: RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x8, block=0, first_char=200,
                       burst=1, first_sb=2, mask=0xFFFF),
    }
    return rules


# -----------------------------------------------------------------------------
# Scenario
# -----------------------------------------------------------------------------


def build_scenario(long_patterns=False):
    beats = build_beats(long_patterns)
    rules = build_rules(beats, long_patterns)

    scenario = model.FrltxModel(long_patterns=long_patterns)
    scenario.load_beats(beats)
    writes = []
    for index, config in rules.items():
        writes += scenario.write_rule(index, config)
    for address, data in ((model.ADDR_CONTROL, 0x2), (model.ADDR_COMMAND, 0x1), (model.ADDR_CONTROL, 0x3)):
        scenario.csr_write(address, data)
        writes.append((address, data))
    scenario.run_superblocks(SUPERBLOCKS)
    lanes = [scenario.words[lane][:LANE_WORDS] for lane in range(model.LANE_COUNT)]
    return beats, writes, lanes, scenario


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_scenario(output, long_patterns=False):
    beats, writes, lanes, _ = build_scenario(long_patterns)
    os.makedirs(output, exist_ok=True)
    write_lines(os.path.join(output, "axis.hex"),
                ["%01x%032x" % (tlast, tdata) for tlast, tdata in beats])
    write_lines(os.path.join(output, "csr.hex"),
                ["%012x" % ((address << 32) | data) for address, data in writes])
    for lane, words in enumerate(lanes):
        write_lines(os.path.join(output, "lane%d.hex" % lane),
                    ["%010x" % word for word in words])
    return len(beats), len(writes)


def main():
    parser = argparse.ArgumentParser(description="Write the model scenario files.")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--long-patterns", action="store_true",
                        help="derivative LP, with pattern words of eight characters")
    arguments = parser.parse_args()
    output = arguments.output or (DEFAULT_OUTPUT_LP if arguments.long_patterns else DEFAULT_OUTPUT)
    beats, writes = write_scenario(output, arguments.long_patterns)
    print("%d beats, %d register writes, %d words a lane" % (beats, writes, LANE_WORDS))


if __name__ == "__main__":
    main()
