# Shannon-RXBF slice reference model

from collections import namedtuple

LANES = 16
CHANNELS = 32
ZONES = 16
BANK_DEPTH = 128
HISTORY_DEPTH = 16
SAMPLE_SPACING = 21
START_SPACING = 21
SAMPLE_NUMBER_BITS = 14
HISTORY_BITS = 21
ENVELOPE_MAX = 65535
DROPS_MAX = 0xFFFF
WORD_MASK = 0xFFFFFFFF

# Register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_DROPS = 0x00C
REG_ENV_SHIFT = 0x010
REG_ENV_FRACTION = 0x014
REG_HILBERT = 0x018
REG_TABLE_ADDR = 0x01C
REG_TABLE_COMMIT = 0x020
REG_ZONE_START = 0x040
REG_TABLE = 0x100

ID_VALUE = 0x52584246
ENV_FRACTION_RESET = 0x80
ENV_FRACTION_BITS = 17
ENV_SEPARATE = 1 << 16
HILBERT_RESET = 0x0C101B51

CTRL_IMAGING_ENABLE = 1 << 0
CTRL_FIRST_SLICE = 1 << 1
CTRL_ENVELOPE_ENABLE = 1 << 2

STATUS_WINDOW = 1 << 0
STATUS_CASCADE = 1 << 1
STATUS_SAMPLE_SPACING = 1 << 2
STATUS_CLIP_LOW = 1 << 3
STATUS_CLIP_HIGH = 1 << 4
STATUS_CLIPS = STATUS_CLIP_LOW | STATUS_CLIP_HIGH

# Tables in register order
TABLE_D0, TABLE_D1, TABLE_D2, TABLE_A, TABLE_B, TABLE_R = range(6)
TABLES = 6
TABLE_ENTRIES = 256
TABLE_WORDS = 4
TABLE_BYTES = 16

Sums = namedtuple("Sums", "ref null_a null_b")
CascadeWord = namedtuple("CascadeWord", "valid line ref null_a null_b")
EnvelopeWord = namedtuple("EnvelopeWord", "line data checked clip", defaults=(0,))

IDLE_WORD = CascadeWord(0, 0, 0, 0, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# Capture

def interpolate(current, following):
    return [4 * current + p * (following - current) for p in range(4)]


def pack_bank_word(phases):
    word = 0
    for p, value in enumerate(phases):
        word |= (value & 0xFFFF) << (16 * p)
    return word


# Frame

def zone_and_step(depth, zone_starts):
    for zone in reversed(range(ZONES)):
        if zone_starts[zone] <= depth:
            return zone, depth - zone_starts[zone]
    return 0, 0


def table_entry(line, group, zone, groups=CHANNELS // LANES):
    return (line * groups + group) * ZONES + zone


def delay_field(start, slope):
    return (start & 0x3FF) | ((slope & 0x3FFF) << 10)


def split_delay_field(field):
    return field & 0x3FF, signed(field >> 10, 14)


def lane_delay(start, slope, step):
    delay = start + ((slope * step + 2048) >> 12)
    return delay, delay >> 2, delay & 3


def in_window(m, newest):
    return max(0, newest - 127) <= m <= newest - 2


def cascade_add(word, local):
    return (word + local) & WORD_MASK


# Envelope

def history_value(total, shift):
    return saturate(signed(total, 32) >> shift, HISTORY_BITS)


def hilbert_coefficients(register):
    return [signed(register >> (8 * k), 8) for k in range(4)]


def hilbert_q(x, n, coefficients):
    c1, c3, c5, c7 = coefficients
    q = (c1 * (x(n - 1) - x(n + 1)) + c3 * (x(n - 3) - x(n + 3))
         + c5 * (x(n - 5) - x(n + 5)) + c7 * (x(n - 7) - x(n + 7)))
    return q >> 7


def magnitude(i, q):
    large = max(abs(i), abs(q))
    small = min(abs(i), abs(q))
    return large + ((3 * small) >> 3)


def null_fractions(register):
    fraction_a = register & 0xFF
    fraction_b = (register >> 8) & 0xFF if register & ENV_SEPARATE else fraction_a
    return fraction_a, fraction_b


def null_difference(m_ref, m_a, m_b, register):
    fraction_a, fraction_b = null_fractions(register)
    return m_ref - ((fraction_a * m_a + fraction_b * m_b) >> 8)


def null_subtract(m_ref, m_a, m_b, register):
    return min(max(null_difference(m_ref, m_a, m_b, register), 0), ENVELOPE_MAX)


def clip_bits(e):
    if e < 0:
        return STATUS_CLIP_LOW
    if e > ENVELOPE_MAX:
        return STATUS_CLIP_HIGH
    return 0


class TableImage:
    def __init__(self):
        self.data = [[[0] * TABLE_BYTES for _ in range(TABLE_ENTRIES)] for _ in range(TABLES)]

    def set_lane(self, entry, lane, start, slope, null_a, null_b, reference):
        if not 0 <= start < 1024:
            raise ValueError(f"start delay {start} out of range")
        if not -8192 <= slope < 8192:
            raise ValueError(f"slope {slope} out of range")
        for weight in (null_a, null_b, reference):
            if not -128 <= weight < 128:
                raise ValueError(f"weight {weight} out of range")

        field = delay_field(start, slope)
        for t in (TABLE_D0, TABLE_D1, TABLE_D2):
            self.data[t][entry][lane] = (field >> (8 * t)) & 0xFF
        self.data[TABLE_A][entry][lane] = null_a & 0xFF
        self.data[TABLE_B][entry][lane] = null_b & 0xFF
        self.data[TABLE_R][entry][lane] = reference & 0xFF

    def delay(self, entry, lane):
        field = 0
        for t in (TABLE_D0, TABLE_D1, TABLE_D2):
            field |= self.data[t][entry][lane] << (8 * t)
        return split_delay_field(field)

    def weights(self, entry, lane):
        return tuple(signed(self.data[t][entry][lane], 8) for t in (TABLE_A, TABLE_B, TABLE_R))

    def word(self, table, entry):
        value = 0
        for lane, byte in enumerate(self.data[table][entry]):
            value |= byte << (8 * lane)
        return value

    def store(self, entry, words):
        for t in range(TABLES):
            for lane in range(TABLE_BYTES):
                self.data[t][entry][lane] = (words[t] >> (8 * lane)) & 0xFF

    def register_writes(self, entry):
        writes = []
        for t in range(TABLES):
            word = self.word(t, entry)
            for w in range(TABLE_WORDS):
                writes.append((REG_TABLE + 16 * t + 4 * w, (word >> (32 * w)) & WORD_MASK))
        writes.append((REG_TABLE_ADDR, entry))
        writes.append((REG_TABLE_COMMIT, 0))
        return writes


class Frame:
    def __init__(self, depth, zone, step, newest):
        self.depth = depth
        self.zone = zone
        self.step = step
        self.newest = newest
        self.exact = True
        self.values = {}
        self.local = []
        self.cascade = []
        self.envelope = []


class Slice:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.lines = lanes // 2
        self.groups = CHANNELS // lanes
        self.tables = TableImage()
        self.words = [[None] * BANK_DEPTH for _ in range(CHANNELS)]
        self.history = [[None] * HISTORY_DEPTH for _ in range(self.lines)]
        self.register_reset()
        self.core_reset()

    # Resets

    def register_reset(self):
        self.ctrl = 0
        self.env_shift = 0
        self.env_fraction = ENV_FRACTION_RESET
        self.hilbert = HILBERT_RESET
        self.table_addr = 0
        self.zone_start = [0] * ZONES
        self.staging = [0] * (TABLES * TABLE_WORDS)

    def core_reset(self):
        self.status = 0
        self.clip = 0
        self.clip_unspecified = 0
        self.drops = 0
        self.newest = None
        self.previous = None
        self.last_capture = None
        self.last_start = None
        for line in self.history:
            line[:] = [None] * HISTORY_DEPTH

    # Register interface

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        def merged(old, width):
            return ((old & ~mask) | (data & mask)) & ((1 << width) - 1)

        if address == REG_CTRL:
            self.ctrl = merged(self.ctrl, 3)
        elif address == REG_STATUS:
            # A result of the same cycle comes after the clear, so its set wins
            self.status &= ~(data & mask)
            self.clip &= ~(data & mask)
            self.clip_unspecified &= ~(data & mask)
        elif address == REG_DROPS:
            self.drops = 0
        elif address == REG_ENV_SHIFT:
            self.env_shift = merged(self.env_shift, 4)
        elif address == REG_ENV_FRACTION:
            self.env_fraction = merged(self.env_fraction, ENV_FRACTION_BITS)
        elif address == REG_HILBERT:
            self.hilbert = merged(self.hilbert, 32)
        elif address == REG_TABLE_ADDR:
            self.table_addr = merged(self.table_addr, 8)
        elif address == REG_TABLE_COMMIT:
            self.commit()
        elif REG_ZONE_START <= address < REG_ZONE_START + 4 * ZONES:
            zone = (address - REG_ZONE_START) // 4
            self.zone_start[zone] = merged(self.zone_start[zone], SAMPLE_NUMBER_BITS)
        elif REG_TABLE <= address < REG_TABLE + 16 * TABLES:
            index = (address - REG_TABLE) // 4
            self.staging[index] = merged(self.staging[index], 32)
        return "OKAY"

    def read(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            return self.status | self.clip
        if address == REG_DROPS:
            return self.drops
        if address == REG_ENV_SHIFT:
            return self.env_shift
        if address == REG_ENV_FRACTION:
            return self.env_fraction
        if address == REG_HILBERT:
            return self.hilbert
        if address == REG_TABLE_ADDR:
            return self.table_addr
        if REG_ZONE_START <= address < REG_ZONE_START + 4 * ZONES:
            return self.zone_start[(address - REG_ZONE_START) // 4]
        if REG_TABLE <= address < REG_TABLE + 16 * TABLES:
            table, word = divmod((address - REG_TABLE) // 4, TABLE_WORDS)
            return (self.tables.word(table, self.table_addr) >> (32 * word)) & WORD_MASK
        return 0

    def commit(self):
        words = []
        for t in range(TABLES):
            value = 0
            for w in range(TABLE_WORDS):
                value |= self.staging[t * TABLE_WORDS + w] << (32 * w)
            words.append(value)
        self.tables.store(self.table_addr, words)

    # Capture

    def capture(self, cycle, samples, first):
        if self.newest is None and not first:
            return False
        if self.last_capture is not None and cycle - self.last_capture < SAMPLE_SPACING:
            self.status |= STATUS_SAMPLE_SPACING
            return False

        # Write word m when sample m + 1 arrives
        if first:
            number = 0
        else:
            number = (self.newest + 1) % (1 << SAMPLE_NUMBER_BITS)
            for channel in range(CHANNELS):
                phases = interpolate(self.previous[channel], samples[channel])
                self.words[channel][self.newest % BANK_DEPTH] = phases

        self.newest = number
        self.previous = list(samples)
        self.last_capture = cycle
        return True

    def bank_word(self, bank, address):
        group, m = divmod(address, BANK_DEPTH)
        phases = self.words[self.groups * bank + group][m]
        return None if phases is None else pack_bank_word(phases)

    # Frames

    def start(self, cycle, depth, cascade_in=None):
        spaced = self.last_start is None or cycle - self.last_start >= START_SPACING
        if not (self.ctrl & CTRL_IMAGING_ENABLE and self.newest is not None and spaced):
            self.drops = min(self.drops + 1, DROPS_MAX)
            return None
        self.last_start = cycle

        zone, step = zone_and_step(depth, self.zone_start)
        frame = Frame(depth, zone, step, self.newest)
        self.read_cycles(frame)
        self.add_cascade(frame, cascade_in)
        if self.ctrl & CTRL_ENVELOPE_ENABLE:
            self.form_envelope(frame)
        return frame

    def read_cycles(self, frame):
        for line in range(self.lines):
            total = [0, 0, 0]
            for group in range(self.groups):
                entry = table_entry(line, group, frame.zone, self.groups)
                for lane in range(self.lanes):
                    start, slope = self.tables.delay(entry, lane)
                    delay, coarse, phase = lane_delay(start, slope, frame.step)
                    m = frame.depth + coarse

                    # Out-of-window reads still return what the bank holds
                    if not in_window(m, frame.newest):
                        self.status |= STATUS_WINDOW
                        frame.exact = False
                    phases = self.words[self.groups * lane + group][m % BANK_DEPTH]
                    value = 0 if phases is None else phases[phase]
                    frame.values[line, group, lane] = value

                    null_a, null_b, reference = self.tables.weights(entry, lane)
                    total[0] += value * reference
                    total[1] += value * null_a
                    total[2] += value * null_b
            frame.local.append(Sums(*total))

    def add_cascade(self, frame, cascade_in):
        for line in range(self.lines):
            if self.ctrl & CTRL_FIRST_SLICE:
                word = IDLE_WORD
            else:
                word = cascade_in[line] if cascade_in else IDLE_WORD
                if not word.valid or word.line != line:
                    self.status |= STATUS_CASCADE
            local = frame.local[line]
            frame.cascade.append(CascadeWord(
                1, line,
                cascade_add(word.ref, local.ref),
                cascade_add(word.null_a, local.null_a),
                cascade_add(word.null_b, local.null_b)))

    def form_envelope(self, frame):
        shift = self.env_shift
        fraction = self.env_fraction
        coefficients = hilbert_coefficients(self.hilbert)
        depth = frame.depth

        # Write every line's history word first
        for line, word in enumerate(frame.cascade):
            value = None
            if frame.exact:
                value = Sums(*(history_value(total, shift) for total in word[2:]))
            self.history[line][depth % HISTORY_DEPTH] = value

        # Lines with (d + L) mod 4 = 0, lower line first
        for line in range(self.lines):
            if (depth + line) % 4:
                continue
            entries = self.history[line]
            n = depth - 7
            taps = [entries[j % HISTORY_DEPTH] for j in range(n - 7, n + 8)]
            if any(tap is None for tap in taps):
                frame.envelope.append(EnvelopeWord(line, 0, False))
                self.clip_result(None)
                continue

            magnitudes = []
            for index in range(3):
                def x(j, index=index):
                    return entries[j % HISTORY_DEPTH][index]
                i = x(n)
                q = hilbert_q(x, n, coefficients)
                magnitudes.append(magnitude(i, q))
            m_ref, m_a, m_b = magnitudes
            e = null_difference(m_ref, m_a, m_b, fraction)
            frame.envelope.append(EnvelopeWord(line, min(max(e, 0), ENVELOPE_MAX), True, clip_bits(e)))
            self.clip_result(e)

    # Clip status

    def clip_result(self, e):
        # A result that reads an unwritten history entry may set either bit, until software clears it
        if e is None:
            self.clip_unspecified |= STATUS_CLIPS & ~self.clip
            return
        bits = clip_bits(e)
        self.clip |= bits
        self.clip_unspecified &= ~bits


def load(slice_, writes):
    for address, data in writes:
        slice_.write(address, data)
