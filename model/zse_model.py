from dataclasses import dataclass, field

# SIZES AND CODES
BANKS = 4
BANK_COLUMNS = 256
MATRIX_COLUMNS = BANKS * BANK_COLUMNS
ROWS = 512
BEATS = 4
BEAT_COLUMNS = 64
BANK_CAPACITY = 508
SCAN_COLS = 32  # the RTL's default
MAX_STATES_PER_SCANNER = 6
MAX_STATES_PER_ROW = 9
IDLE_WORD = 0xFFFF_FFFE
HEADER_TAG = 0xA
SLOT_CYCLES = 24
LANES = 4
RO_PERIOD_NS = 10.0
GROUP_NS = 32 * RO_PERIOD_NS

# Register map
REG_ID = 0x000
REG_CONTROL = 0x004
REG_LATENCY = 0x008
REG_STATUS = 0x00C
REG_FRAMES_STARTED = 0x010
REG_FRAMES_HANDED = 0x014
REG_FRAMES_DISCARDED = 0x018
REG_FRAMES_RELEASED = 0x01C
REG_BANK_BASE = 0x040
REG_BANK_STRIDE = 0x20
BANK_BEAT_DROPS = 0x00
BANK_SPACE_DROPS = 0x04
BANK_STRAY_BEATS = 0x08
BANK_SCANNER_OVERFLOWS = 0x0C
BANK_ROW_OVERFLOWS = 0x10
REG_MASK_BASE = 0x400
# Release 2.2: all-layer revision 3, metal revision 0
ALL_LAYER_REVISION = 3
METAL_REVISION = 0
ID_VALUE = (0x5A5E << 16) | (ALL_LAYER_REVISION << 8) | (METAL_REVISION + 1)
CONTROL_RESET = 0x0000_00F2
LATENCY_RESET = 24
LATENCY_MIN = 2
LATENCY_MAX = 48
COUNTER_MAX = 0xFFFF
HEADER_COUNT_MAX = 255

BANK_COUNTER_OFFSETS = (BANK_BEAT_DROPS, BANK_SPACE_DROPS, BANK_STRAY_BEATS,
                        BANK_SCANNER_OVERFLOWS, BANK_ROW_OVERFLOWS)

# Beat faults, one code per bank and row
FAULT_NONE = 0
FAULT_MISSING_0 = 1          # beat b missing for code 1 + b
FAULT_REPEAT_0 = 5           # beat b sent twice in a row for code 5 + b
FAULT_SWAP_1_2 = 9           # beats 1 and 2 exchanged
FAULT_EARLY = 10             # all beats one cycle early
FAULT_LATE = 11              # all beats one cycle late
FAULT_WRONG_INDEX = 12       # beat 2 carries index 1
FAULT_STRAY = 13             # row good, one extra valid beat ten cycles after beat 0
FAULT_ALL_MISSING = 14       # no valid beat at all
FAULT_FLOOD = 15             # row good, a valid beat in each of the slot's other 20 cycles
FLOOD_BEATS = 20


def bank_register(bank, offset):
    return REG_BANK_BASE + REG_BANK_STRIDE * bank + offset


def fault_effect(code):
    """Return (row good, stray beats) for a fault code."""
    if code == FAULT_NONE:
        return True, 0
    if FAULT_MISSING_0 <= code <= FAULT_MISSING_0 + 3:
        return False, 0
    if FAULT_REPEAT_0 <= code <= FAULT_REPEAT_0 + 3:
        repeated = code - FAULT_REPEAT_0
        return repeated == 3, 1
    if code == FAULT_SWAP_1_2:
        return False, 0
    if code in (FAULT_EARLY, FAULT_LATE):
        return False, 1
    if code == FAULT_WRONG_INDEX:
        return False, 0
    if code == FAULT_STRAY:
        return True, 1
    if code == FAULT_ALL_MISSING:
        return False, 0
    if code == FAULT_FLOOD:
        return True, FLOOD_BEATS
    raise ValueError(f"unknown fault code {code}")


# ROW DATA GENERATOR
# The testbench regenerates random rows with the same xorshift sequence.
MASK32 = 0xFFFF_FFFF


def xorshift32(value):
    value ^= (value << 13) & MASK32
    value ^= value >> 17
    value ^= (value << 5) & MASK32
    return value & MASK32


def row_seed(case_seed, frame, row):
    value = (case_seed ^ ((frame * 0x9E37_79B1) & MASK32) ^ ((row * 0x85EB_CA77) & MASK32)) & MASK32
    if value == 0:
        value = 1
    for _ in range(4):
        value = xorshift32(value)
    return value


def random_row(case_seed, frame, row, densities, first_columns=(0, 0, 0, 0)):
    """Four 256-bit bank rows; a column is hit when its random byte is below the bank's density
    and the column is at or above the bank's first column."""
    value = row_seed(case_seed, frame, row)
    banks = []
    for bank in range(BANKS):
        bits = 0
        for word in range(BANK_COLUMNS // 4):
            value = xorshift32(value)
            for byte in range(4):
                column = 4 * word + byte
                if ((value >> (8 * byte)) & 0xFF) < densities[bank] and column >= first_columns[bank]:
                    bits |= 1 << column
        banks.append(bits)
    return banks


# SCANNER AND MERGER
@dataclass
class State:
    column: int
    length: int
    window: int

    def halfword(self):
        return (self.column << 6) | ((self.length - 1) << 4) | self.window


@dataclass
class RowScan:
    states: list
    scanner_overflow: bool
    row_overflow: bool


def segments(scan_cols=None):
    """Bank column ranges [low, high) of the segment scanners."""
    scan_cols = scan_cols or SCAN_COLS
    return [(low, min(BANK_COLUMNS, low + scan_cols)) for low in range(0, BANK_COLUMNS, scan_cols)]


def scan_segment(bits, low, high):
    """States of one segment scanner over bank columns [low, high)."""
    work = (bits >> low) & ((1 << (high - low)) - 1)
    width = high - low
    states = []
    while work and len(states) < MAX_STATES_PER_SCANNER:
        position = (work & -work).bit_length() - 1
        window = 0
        for i in range(4):
            if position + i < width and (work >> (position + i)) & 1:
                window |= 1 << i
        length = 0
        while length < 4 and (window >> length) & 1:
            length += 1
        states.append(State(low + position, length, window))
        for i in range(4):
            if position + i < width:
                work &= ~(1 << (position + i))
    return states, work != 0


def scan_row(bits, scan_cols=None):
    """Scan one masked 256-column bank row into at most nine states."""
    states = []
    scanner_overflow = False
    for low, high in segments(scan_cols):
        segment_states, overflow = scan_segment(bits, low, high)
        states.extend(segment_states)
        scanner_overflow |= overflow
    row_overflow = len(states) > MAX_STATES_PER_ROW
    return RowScan(states[:MAX_STATES_PER_ROW], scanner_overflow, row_overflow)


def row_header(row, scan):
    return (0x8000 | (int(scan.row_overflow) << 14) | (int(scan.scanner_overflow) << 13)
            | (len(scan.states) << 9) | row)


def row_halfwords(row, scan):
    if not scan.states:
        return []
    return [row_header(row, scan)] + [state.halfword() for state in scan.states]


# MASK
def bank_mask(mask_words, bank):
    """256-bit mask of one bank from the 32 MASK registers."""
    bits = 0
    for k in range(8):
        bits |= (mask_words[8 * bank + k] & MASK32) << (32 * k)
    return bits


# FRAME WRITER
@dataclass
class BankCounts:
    beat_drops: int = 0
    space_drops: int = 0
    stray_beats: int = 0
    scanner_overflows: int = 0
    row_overflows: int = 0


@dataclass
class BankFrame:
    bank: int
    enabled: bool = True
    scan_cols: int = SCAN_COLS
    halfwords: list = field(default_factory=list)
    counts: BankCounts = field(default_factory=BankCounts)
    rows_written: list = field(default_factory=list)

    def add_row(self, row, bits, fault=FAULT_NONE, mask=0):
        """One latched row of this bank; returns the halfwords written (empty when none)."""
        if not self.enabled:
            return []
        good, strays = fault_effect(fault)
        self.counts.stray_beats += strays
        if not good:
            self.counts.beat_drops += 1
            return []
        scan = scan_row(bits & ~mask, self.scan_cols)
        # Overflow counts cover every good row that was scanned, written or not.
        self.counts.scanner_overflows += int(scan.scanner_overflow)
        self.counts.row_overflows += int(scan.row_overflow)
        words = row_halfwords(row, scan)
        if not words:
            return []
        if len(self.halfwords) + len(words) > BANK_CAPACITY:
            self.counts.space_drops += 1
            return []
        self.halfwords.extend(words)
        self.rows_written.append(row)
        return words

    def header(self, frame_number, truncated):
        word0 = ((HEADER_TAG << 28) | (self.bank << 26) | (int(truncated) << 25)
                 | (len(self.halfwords) << 16) | (frame_number & 0xFFFF))
        counts = self.counts
        word1 = ((min(counts.beat_drops, HEADER_COUNT_MAX) << 24)
                 | (min(counts.space_drops, HEADER_COUNT_MAX) << 16)
                 | (min(counts.scanner_overflows, HEADER_COUNT_MAX) << 8)
                 | min(counts.row_overflows, HEADER_COUNT_MAX))
        return word0, word1

    def words(self, frame_number, truncated):
        """Used words of the bank memory: two header words, then the packed halfwords."""
        word0, word1 = self.header(frame_number, truncated)
        data = list(self.halfwords)
        if len(data) % 2:
            data.append(0x0000)
        packed = [data[i] | (data[i + 1] << 16) for i in range(0, len(data), 2)]
        return [word0, word1] + packed


def used_words(halfword_count):
    return 2 + (halfword_count + 1) // 2


# FRAME
@dataclass
class FrameSettings:
    bank_enables: tuple = (True, True, True, True)
    readout_enable: bool = True
    mask_words: tuple = (0,) * 32
    latency: int = LATENCY_RESET
    scan_cols: int = SCAN_COLS


@dataclass
class FrameResult:
    number: int
    rows: int
    truncated: bool
    banks: list
    bank_words: list

    def stream(self):
        words = []
        for bank_words in self.bank_words:
            words.extend(bank_words)
        return words

    def padded_stream(self):
        words = self.stream()
        while len(words) % LANES:
            words.append(IDLE_WORD)
        return words

    def groups(self):
        return len(self.padded_stream()) // LANES

    def drain_ns(self):
        return self.groups() * GROUP_NS


def model_frame(row_bits, row_faults, rows, settings, number, mask_for_row=None):
    """Model a frame of `rows` rows.

    row_bits(r) gives four 256-bit bank rows, row_faults(r) four fault codes.
    mask_for_row(r), when given, returns the 32 mask words applied to row r.
    """
    banks = [BankFrame(b, settings.bank_enables[b], settings.scan_cols) for b in range(BANKS)]
    for row in range(rows):
        bits = row_bits(row)
        faults = row_faults(row)
        mask_words = mask_for_row(row) if mask_for_row else settings.mask_words
        for b in range(BANKS):
            banks[b].add_row(row, bits[b], faults[b], bank_mask(mask_words, b))
    truncated = rows < ROWS
    bank_words = [bank.words(number, truncated) for bank in banks]
    return FrameResult(number, rows, truncated, banks, bank_words)


def lane_words(stream):
    """Split a padded frame stream into per-lane word lists."""
    return [stream[lane::LANES] for lane in range(LANES)]


# REGISTERS
class Registers:
    """Line-domain register file as seen over APB."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.latency = LATENCY_RESET
        self.mask = [0] * 32
        self.frames_started = 0
        self.frames_handed = 0
        self.frames_discarded = 0
        self.frames_released = 0
        self.bank = [BankCounts() for _ in range(BANKS)]
        self.frame_number = 0
        self.frame_number_valid = False
        self.ping = 0

    # fields
    @property
    def run(self):
        return bool(self.control & 1)

    @property
    def readout_enable(self):
        return bool(self.control & 2)

    @property
    def bank_enables(self):
        return tuple(bool((self.control >> (4 + b)) & 1) for b in range(BANKS))

    def write(self, address, data):
        """Apply a write; returns False when the write completes with pslverr."""
        address &= ~3
        data &= MASK32
        if address == REG_CONTROL:
            self.control = data & 0xF3
        elif address == REG_LATENCY:
            value = data & 0x3F
            if not LATENCY_MIN <= data <= LATENCY_MAX:
                return False
            self.latency = value
        elif REG_FRAMES_STARTED <= address <= REG_FRAMES_RELEASED and address % 4 == 0:
            name = {REG_FRAMES_STARTED: "frames_started", REG_FRAMES_HANDED: "frames_handed",
                    REG_FRAMES_DISCARDED: "frames_discarded",
                    REG_FRAMES_RELEASED: "frames_released"}[address]
            setattr(self, name, 0)
        elif REG_BANK_BASE <= address < REG_BANK_BASE + BANKS * REG_BANK_STRIDE:
            bank, offset = divmod(address - REG_BANK_BASE, REG_BANK_STRIDE)
            if offset in BANK_COUNTER_OFFSETS:
                self._set_bank_counter(bank, offset, 0)
        elif REG_MASK_BASE <= address < REG_MASK_BASE + 128 and address % 4 == 0:
            self.mask[(address - REG_MASK_BASE) // 4] = data
        return True

    def _bank_counter_name(self, offset):
        return {BANK_BEAT_DROPS: "beat_drops", BANK_SPACE_DROPS: "space_drops",
                BANK_STRAY_BEATS: "stray_beats", BANK_SCANNER_OVERFLOWS: "scanner_overflows",
                BANK_ROW_OVERFLOWS: "row_overflows"}[offset]

    def _set_bank_counter(self, bank, offset, value):
        setattr(self.bank[bank], self._bank_counter_name(offset), value)

    def read(self, address):
        """Expected read data."""
        address &= ~3
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_LATENCY:
            return self.latency
        if address == REG_STATUS:
            return (self.frame_number << 16) | (self.ping << 2)
        if address == REG_FRAMES_STARTED:
            return min(self.frames_started, COUNTER_MAX)
        if address == REG_FRAMES_HANDED:
            return min(self.frames_handed, COUNTER_MAX)
        if address == REG_FRAMES_DISCARDED:
            return min(self.frames_discarded, COUNTER_MAX)
        if address == REG_FRAMES_RELEASED:
            return min(self.frames_released, COUNTER_MAX)
        if REG_BANK_BASE <= address < REG_BANK_BASE + BANKS * REG_BANK_STRIDE:
            bank, offset = divmod(address - REG_BANK_BASE, REG_BANK_STRIDE)
            if offset in BANK_COUNTER_OFFSETS:
                return min(getattr(self.bank[bank], self._bank_counter_name(offset)), COUNTER_MAX)
            return 0
        if REG_MASK_BASE <= address < REG_MASK_BASE + 128 and address % 4 == 0:
            return self.mask[(address - REG_MASK_BASE) // 4]
        return 0

    def add_frame_counts(self, result):
        for b in range(BANKS):
            counts = result.banks[b].counts
            mine = self.bank[b]
            mine.beat_drops += counts.beat_drops
            mine.space_drops += counts.space_drops
            mine.stray_beats += counts.stray_beats
            mine.scanner_overflows += counts.scanner_overflows
            mine.row_overflows += counts.row_overflows
