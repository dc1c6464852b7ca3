# =============================================================================
# frltx_model.py - reference model of the FRL lane character stream
# =============================================================================

from dataclasses import dataclass, field

import rs_decoder

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

LANE_COUNT       = 4
BLOCK_CHARS      = 510
MESSAGE_CHARS    = 502
PARITY_CHARS     = 8
BLOCKS_PER_SB    = 4
CODES_PER_SB     = BLOCK_CHARS * BLOCKS_PER_SB
WORDS_PER_SB     = 918
CODE_BITS        = 18
WORD_BITS        = 40

MARKER_SM        = 0x3C5A
MARKER_SRM       = 0xC3A5
SRM_EVERY        = 8
SCRAMBLER_SEEDS  = (0xFFFF, 0xFFFE, 0xFFFD, 0xFFFC)

HEADER_DATA      = 0b01
HEADER_CONTROL   = 0b10

FIELD_POLYNOMIAL = 0x11D
GENERATOR        = (0x01, 0x0F, 0x36, 0x78, 0x40)
UNCORRECTABLE_E  = (0x01, 0x07, 0x0E, 0x08)

SEGMENT_PATTERN  = 0
SEGMENT_PACKET   = 1
SEGMENT_GAP      = 2
SEGMENT_TRAINING = 3
TRAINING_VALUES  = (0xFFFF, 0x0000, 0xAAAA)

KIND_DATA        = 1
KIND_MARKER      = 2
KIND_TRAINING    = 3
KIND_FEC_CORR    = 4
KIND_FEC_UNCORR  = 5
FIRING_KINDS     = (KIND_DATA, KIND_MARKER, KIND_TRAINING, KIND_FEC_CORR, KIND_FEC_UNCORR)

TABLE_PATTERN    = 0
TABLE_PACKET     = 1
TABLE_SEQUENCE   = 2
BEAT_BITS        = 128

PATTERN_CHARS    = 4
PATTERN_CHARS_LP = 8

ADDR_CONFIG      = 0x0001
ADDR_CONTROL     = 0x0002
ADDR_COMMAND     = 0x0003
ADDR_STATUS      = 0x0004
ADDR_RULE_BASE   = 0x0800
DEFAULT_RULES    = 48
LANES_BUILT      = 4
DESIGN_REVISION  = 2

# -----------------------------------------------------------------------------
# GF(2^8) and Reed-Solomon parity
# -----------------------------------------------------------------------------


def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLYNOMIAL
    return product


def gf_power(a, exponent):
    result = 1
    for _ in range(exponent % 255):
        result = gf_multiply(result, a)
    return result


def polynomial_multiply(left, right):
    # highest coefficient first
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            product[i + j] ^= gf_multiply(a, b)
    return product


def generator_polynomial():
    polynomial = [1]
    for i in range(4):
        polynomial = polynomial_multiply(polynomial, [1, gf_power(2, i)])
    return polynomial


def rs_parity(message):
    """Four parity bytes of 251 message bytes, coefficient of x^3 first."""
    remainder = [0, 0, 0, 0]
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        for k in range(4):
            remainder[k] ^= gf_multiply(feedback, GENERATOR[k + 1])
    return remainder


# -----------------------------------------------------------------------------
# Codeword interleave
# -----------------------------------------------------------------------------


def codeword_of_byte(position, high):
    """Codeword (0..3) that carries the high or low byte of a position."""
    return 2 * (position % 2) + (0 if high else 1)


def split_codewords(values):
    """510 sent values of one block into four 255-byte codewords."""
    codewords = [[], [], [], []]
    for position in range(MESSAGE_CHARS):
        value = values[position]
        codewords[codeword_of_byte(position, True)].append(value >> 8)
        codewords[codeword_of_byte(position, False)].append(value & 0xFF)
    for j in range(PARITY_CHARS):
        value = values[MESSAGE_CHARS + j]
        codewords[2 * (j % 2)].append(value >> 8)
        codewords[2 * (j % 2) + 1].append(value & 0xFF)
    return codewords


def join_codewords(codewords):
    values = []
    for position in range(MESSAGE_CHARS):
        high = codewords[codeword_of_byte(position, True)][position // 2]
        low = codewords[codeword_of_byte(position, False)][position // 2]
        values.append((high << 8) | low)
    for j in range(PARITY_CHARS):
        high = codewords[2 * (j % 2)][251 + j // 2]
        low = codewords[2 * (j % 2) + 1][251 + j // 2]
        values.append((high << 8) | low)
    return values


def block_parity(message_values):
    """Eight parity characters of 502 message values as sent."""
    parity = []
    for codeword in range(4):
        high = codeword % 2 == 0
        parity_class = codeword // 2
        message = [
            (message_values[p] >> 8) if high else (message_values[p] & 0xFF)
            for p in range(parity_class, MESSAGE_CHARS, 2)
        ]
        parity.append(rs_parity(message))
    characters = []
    for j in range(PARITY_CHARS):
        k = j // 2
        characters.append((parity[2 * (j % 2)][k] << 8) | parity[2 * (j % 2) + 1][k])
    return characters


# -----------------------------------------------------------------------------
# Scrambler
# -----------------------------------------------------------------------------


def scrambler_step(state):
    feedback = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
    return ((state << 1) & 0xFFFF) | feedback


class Scrambler:
    def __init__(self, lane):
        self.seed = SCRAMBLER_SEEDS[lane]
        self.state = self.seed

    def reload(self):
        self.state = self.seed

    def next_key(self):
        key = self.state
        for _ in range(16):
            self.state = scrambler_step(self.state)
        return key


# -----------------------------------------------------------------------------
# 16b/18b code and gearbox
# -----------------------------------------------------------------------------


def encode_18b(value, control):
    header = HEADER_CONTROL if control else HEADER_DATA
    return (header << 16) | (value & 0xFFFF)


def unpack_words(words):
    accumulator = 0
    bits = 0
    codes = []
    for word in words:
        accumulator |= word << bits
        bits += WORD_BITS
        while bits >= CODE_BITS:
            codes.append(accumulator & ((1 << CODE_BITS) - 1))
            accumulator >>= CODE_BITS
            bits -= CODE_BITS
    return codes


class Gearbox:
    def __init__(self):
        self.accumulator = 0
        self.bits = 0

    def push(self, codes):
        words = []
        for code in codes:
            self.accumulator |= code << self.bits
            self.bits += CODE_BITS
            while self.bits >= WORD_BITS:
                words.append(self.accumulator & ((1 << WORD_BITS) - 1))
                self.accumulator >>= WORD_BITS
                self.bits -= WORD_BITS
        return words


# -----------------------------------------------------------------------------
# Sequence entries and segment expansion
# -----------------------------------------------------------------------------


@dataclass
class Segment:
    kind: int = SEGMENT_GAP
    last: bool = False
    pairs: int = 1
    base: int = 0
    words: int = 1
    value: int = 0

    @classmethod
    def from_entry(cls, entry):
        return cls(
            kind=entry & 0x3,
            last=bool((entry >> 2) & 1),
            pairs=(entry >> 8) & 0xFFFF,
            base=(entry >> 24) & 0xFF,
            words=(entry >> 32) & 0xFF,
            value=(entry >> 40) & 0xFFFF,
        )

    def entry(self):
        return (
            (self.kind & 0x3)
            | (int(self.last) << 2)
            | ((self.pairs & 0xFFFF) << 8)
            | ((self.base & 0xFF) << 24)
            | ((self.words & 0xFF) << 32)
            | ((self.value & 0xFFFF) << 40)
        )

    def length(self):
        return 2 * (self.pairs or 1)

    def loop_words(self):
        return self.words or 256


class Tables:
    def __init__(self, long_patterns=False):
        self.pattern_characters = PATTERN_CHARS_LP if long_patterns else PATTERN_CHARS
        self.pattern_bits = 16 * self.pattern_characters
        self.pattern = [[0] * 256 for _ in range(LANE_COUNT)]
        self.packet = [[0] * 256 for _ in range(LANE_COUNT)]
        self.sequence = [[0] * 128, [0] * 128]
        self.active = 0


def segment_character(tables, lane, segment, index):
    """Character index (from 0) of a segment on one lane: (value, control)."""
    if segment.kind == SEGMENT_PATTERN:
        characters = tables.pattern_characters
        address = (segment.base + (index // characters) % segment.loop_words()) % 256
        return (tables.pattern[lane][address] >> (16 * (index % characters))) & 0xFFFF, False
    if segment.kind == SEGMENT_PACKET:
        address = (segment.base + (index // 2) % segment.loop_words()) % 256
        return (tables.packet[lane][address] >> (16 * (index % 2))) & 0xFFFF, False
    if segment.kind == SEGMENT_GAP:
        return segment.value, False
    training_id = segment.value & 0x3
    if training_id == 3:
        return ((lane & 0x3) << 14) | (index & 0x3FFF), True
    return TRAINING_VALUES[training_id], True


class Sequencer:
    """Walks the active sequence table for all lanes in lockstep."""

    def __init__(self, tables):
        self.tables = tables
        self.restart()

    def restart(self):
        self.entry_index = 0
        self.segment = None
        self.index = 0

    def _load(self):
        entry = self.tables.sequence[self.tables.active][self.entry_index]
        self.segment = Segment.from_entry(entry)
        self.index = 0

    def next_characters(self, count):
        """Next stream characters of every lane, one list per lane."""
        lanes = [[] for _ in range(LANE_COUNT)]
        for _ in range(count):
            if self.segment is None:
                self._load()
            for lane in range(LANE_COUNT):
                lanes[lane].append(segment_character(self.tables, lane, self.segment, self.index))
            self.index += 1
            if self.index >= self.segment.length():
                self.entry_index = 0 if self.segment.last else (self.entry_index + 1) % 128
                self.segment = None
        return lanes


# -----------------------------------------------------------------------------
# Fault rules
# -----------------------------------------------------------------------------


@dataclass
class RuleConfig:
    enable: bool = False
    kind: int = 0
    lane_mask: int = 0
    block: int = 0
    first_char: int = 0
    burst: int = 1
    repeat: int = 0
    first_sb: int = 0
    period: int = 0
    mask: int = 0

    def words(self):
        word0 = (
            int(self.enable)
            | ((self.kind & 0x7) << 1)
            | ((self.lane_mask & 0xF) << 4)
            | ((self.block & 0x3) << 8)
            | ((self.first_char & 0x1FF) << 16)
        )
        word1 = (self.burst & 0x1F) | ((self.repeat & 0xFFFF) << 16)
        word2 = (self.first_sb & 0xFFFF) | ((self.period & 0xFFFF) << 16)
        word3 = self.mask & 0xFFFF
        return [word0, word1, word2, word3]

    @classmethod
    def from_words(cls, words):
        word0, word1, word2, word3 = words
        return cls(
            enable=bool(word0 & 1),
            kind=(word0 >> 1) & 0x7,
            lane_mask=(word0 >> 4) & 0xF,
            block=(word0 >> 8) & 0x3,
            first_char=(word0 >> 16) & 0x1FF,
            burst=word1 & 0x1F,
            repeat=(word1 >> 16) & 0xFFFF,
            first_sb=word2 & 0xFFFF,
            period=(word2 >> 16) & 0xFFFF,
            mask=word3 & 0xFFFF,
        )


def in_window(config, position):
    if config.kind == KIND_FEC_UNCORR:
        return MESSAGE_CHARS <= position < BLOCK_CHARS
    last = config.first_char + (config.burst or 1) - 1
    return config.first_char <= position <= last and position < BLOCK_CHARS


class Rule:
    def __init__(self):
        self.words = [0, 0, 0, 0]
        self.armed = False
        self.next_sb = 0
        self.remaining = 0

    @property
    def config(self):
        return RuleConfig.from_words(self.words)

    def write(self, word, data):
        self.words[word] = data & 0xFFFFFFFF
        if word == 0:
            self.arm()

    def arm(self):
        config = self.config
        self.armed = config.enable
        self.next_sb = config.first_sb
        self.remaining = config.repeat

    def read(self, word):
        if word < 4:
            return self.words[word]
        if word == 4:
            return int(self.armed) | (self.next_sb << 16)
        if word == 5:
            return self.remaining
        return 0

    def occurs(self, superblock):
        return self.armed and self.next_sb == superblock

    def end_superblock(self, superblock):
        if not self.occurs(superblock):
            return
        config = self.config
        final = config.period == 0
        if config.repeat != 0:
            final = final or self.remaining == 1
            self.remaining = (self.remaining - 1) & 0xFFFF
        self.next_sb = (self.next_sb + config.period) & 0xFFFF
        if final:
            self.armed = False


def uncorrectable_delta(value, codeword_mask, parity_index):
    """Change of parity character 502 + parity_index under FEC_UNCORR."""
    value = value or 1
    codeword_mask = codeword_mask or 0x1
    k = parity_index // 2
    high_codeword = 2 * (parity_index % 2)
    high = gf_multiply(value, UNCORRECTABLE_E[k]) if (codeword_mask >> high_codeword) & 1 else 0
    low = gf_multiply(value, UNCORRECTABLE_E[k]) if (codeword_mask >> (high_codeword + 1)) & 1 else 0
    return (high << 8) | low


# -----------------------------------------------------------------------------
# Lane block
# -----------------------------------------------------------------------------


@dataclass
class SentBlock:
    lane: int
    superblock: int
    block: int
    clean: list            # (value, control) of positions 0..501 before faults
    merged: list           # (value, control) of positions 0..501 after pre-scrambler faults
    sent: list             # values of positions 0..509 on the wire
    control: list          # control flag of positions 0..509
    applied: dict = field(default_factory=dict)   # position -> rule index

    @property
    def rule_mask(self):
        mask = 0
        for rule in self.applied.values():
            mask |= 1 << rule
        return mask


def is_marker(block, position):
    return block == 0 and position == 0


def send_block(lane, superblock, block, clean, rules, scrambler):
    candidates = []
    for index, rule in enumerate(rules):
        config = rule.config
        if not (config.lane_mask >> lane) & 1 or config.kind not in FIRING_KINDS:
            continue
        if not rule.occurs(superblock) or config.block != block:
            continue
        candidates.append((index, config))
    winners = [None] * BLOCK_CHARS
    configs = [None] * BLOCK_CHARS
    for position in range(BLOCK_CHARS):
        for index, config in candidates:
            if in_window(config, position):
                winners[position] = index
                configs[position] = config
                break
    applied = {}

    # pre-scrambler faults
    merged = list(clean)
    for position in range(MESSAGE_CHARS):
        index = winners[position]
        if index is None:
            continue
        config = configs[position]
        value, control = merged[position]
        marker = is_marker(block, position)
        fits = (
            (config.kind == KIND_DATA and not control)
            or (config.kind == KIND_MARKER and marker)
            or (config.kind == KIND_TRAINING and control and not marker)
        )
        if fits:
            merged[position] = (value ^ config.mask, control)
            applied[position] = index

    # The scrambler reloads by position, so that a corrupted SRM still resets it.
    sent = []
    for position in range(MESSAGE_CHARS):
        if is_marker(block, position) and superblock % SRM_EVERY == 0:
            scrambler.reload()
        key = scrambler.next_key()
        value, control = merged[position]
        sent.append(value if control else value ^ key)

    # parity tap
    sent += block_parity(sent)
    control_flags = [control for _, control in merged] + [False] * PARITY_CHARS

    # post-parity faults
    corrupted = [0, 0, 0, 0]
    for position in range(BLOCK_CHARS):
        index = winners[position]
        if index is None:
            continue
        config = configs[position]
        if config.kind == KIND_FEC_CORR:
            count = list(corrupted)
            if config.mask >> 8:
                count[codeword_of_byte(position, True)] += 1
            if config.mask & 0xFF:
                count[codeword_of_byte(position, False)] += 1
            if max(count) > 2:
                continue
            corrupted = count
            sent[position] ^= config.mask
            applied[position] = index
        elif config.kind == KIND_FEC_UNCORR and position >= MESSAGE_CHARS:
            sent[position] ^= uncorrectable_delta(
                config.mask & 0xFF, (config.mask >> 8) & 0xF, position - MESSAGE_CHARS
            )
            applied[position] = index

    return SentBlock(lane, superblock, block, list(clean), merged, sent, control_flags, applied)


# -----------------------------------------------------------------------------
# Top-level model
# -----------------------------------------------------------------------------


class FrltxModel:
    def __init__(self, rule_count=DEFAULT_RULES, long_patterns=False):
        self.rule_count = rule_count
        self.long_patterns = long_patterns
        self.tables = Tables(long_patterns)
        self.rules = [Rule() for _ in range(rule_count)]
        self.run = False
        self.four_lanes = True
        self.rearm = False
        self.rearmed = False
        self.swap_pending = False
        self.sequencer = Sequencer(self.tables)
        self.loader_state = "header"
        self.loader_target = None
        self.loader_address = 0
        self.log = []
        self._restart()

    def _restart(self):
        self.superblock = 0
        self.sequencer.restart()
        self.scramblers = [Scrambler(lane) for lane in range(LANE_COUNT)]
        self.gearboxes = [Gearbox() for _ in range(LANE_COUNT)]
        self.words = [[] for _ in range(LANE_COUNT)]
        self.blocks = [[] for _ in range(LANE_COUNT)]

    @property
    def active_lanes(self):
        return LANE_COUNT if self.four_lanes else LANE_COUNT - 1

    @property
    def pattern_word(self):
        return 1 if self.long_patterns else 0

    # -- table loader ---------------------------------------------------------

    def load_beat(self, tlast, tdata):
        if self.loader_state == "header":
            table = tdata & 0x3
            lane = (tdata >> 2) & 0x3
            all_lanes = bool((tdata >> 4) & 1)
            if table == TABLE_SEQUENCE:
                self.loader_address = (tdata >> 8) & 0x7F
            else:
                self.loader_address = (tdata >> 8) & 0xFF
            lanes = list(range(LANE_COUNT)) if all_lanes else [lane]
            self.loader_target = (table, lanes)
            if not tlast:
                self.loader_state = "discard" if table == 3 else "data"
            return
        if self.loader_state == "data":
            table, lanes = self.loader_target
            if table == TABLE_PATTERN:
                width = self.tables.pattern_bits
                for n in range(BEAT_BITS // width):
                    for lane in lanes:
                        self.tables.pattern[lane][self.loader_address] = (tdata >> (width * n)) & ((1 << width) - 1)
                    self.loader_address = (self.loader_address + 1) % 256
            elif table == TABLE_PACKET:
                for n in range(4):
                    for lane in lanes:
                        self.tables.packet[lane][self.loader_address] = (tdata >> (32 * n)) & 0xFFFFFFFF
                    self.loader_address = (self.loader_address + 1) % 256
            else:
                inactive = 1 - self.tables.active
                for n in range(2):
                    self.tables.sequence[inactive][self.loader_address] = (tdata >> (64 * n)) & ((1 << 64) - 1)
                    self.loader_address = (self.loader_address + 1) % 128
        if tlast:
            self.loader_state = "header"

    def load_beats(self, beats):
        for tlast, tdata in beats:
            self.load_beat(tlast, tdata)

    # -- register port --------------------------------------------------------

    def csr_write(self, address, data):
        if address == ADDR_CONTROL:
            run = bool(data & 1)
            if not self.run:
                self.four_lanes = bool(data & 2)
            self.rearm = bool(data & 4)
            if run and not self.run:
                self._restart()
                self.rearmed = self.rearm
                if self.rearm:
                    for rule in self.rules:
                        rule.arm()
            self.run = run
        elif address == ADDR_COMMAND:
            if data & 1:
                self.swap_pending = True
                if not self.run:
                    self._swap()
        elif ADDR_RULE_BASE <= address < ADDR_RULE_BASE + 8 * self.rule_count:
            offset = address - ADDR_RULE_BASE
            if offset % 8 < 4:
                self.rules[offset // 8].write(offset % 8, data)

    def csr_read(self, address):
        if address == ADDR_CONFIG:
            return ((self.pattern_word << 16) | (DESIGN_REVISION << 12) | (LANES_BUILT << 8)
                    | (self.rule_count & 0xFF))
        if address == ADDR_CONTROL:
            return int(self.run) | (int(self.four_lanes) << 1) | (int(self.rearm) << 2)
        if address == ADDR_STATUS:
            return (int(self.run) | (int(self.swap_pending) << 1) | (self.tables.active << 2)
                    | (int(self.rearmed) << 6))
        if ADDR_RULE_BASE <= address < ADDR_RULE_BASE + 8 * self.rule_count:
            offset = address - ADDR_RULE_BASE
            return self.rules[offset // 8].read(offset % 8)
        return 0

    def _swap(self):
        self.tables.active ^= 1
        self.swap_pending = False
        self.sequencer.restart()

    def write_rule(self, index, config):
        """Register writes of one rule, word 0 last because it arms the rule."""
        words = config.words()
        writes = [(ADDR_RULE_BASE + 8 * index + w, words[w]) for w in (1, 2, 3, 0)]
        for address, data in writes:
            self.csr_write(address, data)
        return writes

    # -- sequence run ---------------------------------------------------------

    def log_record(self, lane, block_number, rule_mask):
        tag_bits = 62 - self.rule_count
        tag = block_number & ((1 << tag_bits) - 1)
        return (lane & 0x3) | (rule_mask << 2) | (tag << (self.rule_count + 2))

    def run_superblocks(self, count):
        """Send count more super-blocks; returns the new PHY words of each lane."""
        new_words = [[] for _ in range(LANE_COUNT)]
        for _ in range(count):
            if self.swap_pending:
                self._swap()
            superblock = self.superblock
            for block in range(BLOCKS_PER_SB):
                stream_count = MESSAGE_CHARS - (1 if block == 0 else 0)
                streams = self.sequencer.next_characters(stream_count)
                for lane in range(self.active_lanes):
                    clean = list(streams[lane])
                    if block == 0:
                        marker = MARKER_SRM if superblock % SRM_EVERY == 0 else MARKER_SM
                        clean.insert(0, (marker, True))
                    sent_block = send_block(lane, superblock, block, clean, self.rules, self.scramblers[lane])
                    self.blocks[lane].append(sent_block)
                    codes = [encode_18b(v, c) for v, c in zip(sent_block.sent, sent_block.control)]
                    words = self.gearboxes[lane].push(codes)
                    self.words[lane] += words
                    new_words[lane] += words
                    if sent_block.applied:
                        block_number = superblock * BLOCKS_PER_SB + block
                        self.log.append(self.log_record(lane, block_number, sent_block.rule_mask))
            for rule in self.rules:
                rule.end_superblock(superblock)
            self.superblock = (self.superblock + 1) & 0xFFFF
        return new_words


# -----------------------------------------------------------------------------
# Sink
# -----------------------------------------------------------------------------


@dataclass
class ReceivedBlock:
    superblock: int
    block: int
    outcome: str
    positions: list          # corrected byte indexes per codeword
    content: list            # (value, control) of positions 0..501 after descrambling
    code_errors: int


def receive(words, lane, superblock_count=None):
    """Decode a lane's PHY words block by block, as a sink would."""
    codes = unpack_words(words)
    block_total = len(codes) // BLOCK_CHARS
    if superblock_count is not None:
        block_total = min(block_total, superblock_count * BLOCKS_PER_SB)
    scrambler = Scrambler(lane)
    received = []
    for block_number in range(block_total):
        superblock, block = divmod(block_number, BLOCKS_PER_SB)
        block_codes = codes[block_number * BLOCK_CHARS:(block_number + 1) * BLOCK_CHARS]
        headers = [code >> 16 for code in block_codes]
        values = [code & 0xFFFF for code in block_codes]
        code_errors = sum(1 for h in headers if h not in (HEADER_DATA, HEADER_CONTROL))

        outcomes = []
        positions = []
        corrected_codewords = []
        for codeword in split_codewords(values):
            result = rs_decoder.decode(codeword)
            outcomes.append(result.status)
            positions.append(result.positions)
            corrected_codewords.append(result.codeword)
        if rs_decoder.UNCORRECTABLE in outcomes:
            outcome = rs_decoder.UNCORRECTABLE
        elif rs_decoder.CORRECTED in outcomes:
            outcome = rs_decoder.CORRECTED
            values = join_codewords(corrected_codewords)
        else:
            outcome = rs_decoder.CLEAN

        content = []
        for position in range(MESSAGE_CHARS):
            if is_marker(block, position) and superblock % SRM_EVERY == 0:
                scrambler.reload()
            key = scrambler.next_key()
            control = headers[position] == HEADER_CONTROL
            value = values[position] if control else values[position] ^ key
            content.append((value, control))
        received.append(ReceivedBlock(superblock, block, outcome, positions, content, code_errors))
    return received
