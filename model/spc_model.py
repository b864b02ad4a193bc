import copy
from dataclasses import dataclass, field

SIGNALS = 512
HANDLES = 256
RULES = 16
MAX_COUNT = 16
PAYLOAD_BEATS = 8
VALUE_MIN = -(1 << 23)
VALUE_MAX = (1 << 23) - 1

# ALERT KINDS
RANGE = 0
RATE = 1
LENGTH = 2
CROSS = 3
UNKNOWN = 4
BUS = 5
OVERLONG = 6

# VERDICT BITS
VERDICT_FAIL = 1 << 8
VERDICT_RANGE = 1 << 9
VERDICT_RATE = 1 << 10
VERDICT_LENGTH = 1 << 11
VERDICT_UNKNOWN = 1 << 12
VERDICT_BUS = 1 << 13
VERDICT_OVERLONG = 1 << 14

# REGISTER MAP
ID_VALUE = 0x53504301
ADDR_ID = 0x0000
ADDR_CONFIG = 0x0004
ADDR_CTRL = 0x0008
ADDR_STATUS = 0x000C
ADDR_ALERT_LO = 0x0010
ADDR_ALERT_HI = 0x0014
ADDR_RULE_STATE = 0x0018
ADDR_COUNTERS = 0x0040
ADDR_RULES = 0x0100
ADDR_FT = 0x1000
ADDR_DESC = 0x4000
ADDR_LIM = 0x5000
ADDR_STATE = 0x6000

COUNTER_NAMES = (
    "FRAMES",
    "SIGNALS",
    "RANGE_FAILS",
    "RATE_FAILS",
    "LENGTH_FAILS",
    "FAILED",
    "CROSS_FAILS",
    "ALERTS",
    "DROPPED",
    "DISCARDED",
)

OKAY = 0
SLVERR = 2

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


class ModelError(Exception):
    pass


# ARITHMETIC

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate24(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


def extract(payload, start, bits, big_endian, signed):
    """Raw field of a descriptor. Bytes past the payload received read as zero."""
    first = start >> 3
    shift = start & 7
    window = [payload[first + n] if first + n < len(payload) else 0 for n in range(5)]
    if big_endian:
        word = 0
        for byte in window:
            word = (word << 8) | byte
        raw = (word >> (40 - shift - bits)) & ((1 << bits) - 1)
    else:
        word = 0
        for byte in reversed(window):
            word = (word << 8) | byte
        raw = (word >> shift) & ((1 << bits) - 1)
    if signed:
        raw = to_signed(raw, bits)
    return raw


def scale_value(raw, scale, offset):
    return saturate24((raw * scale + offset * 256) >> 8)


def length_fails(start, bits, received):
    return (start + bits - 1) // 8 >= received


def range_fails(value, minimum, maximum):
    return value < minimum or value > maximum


def rate_fails(value, last_value, timestamp, last_timestamp, rate):
    elapsed = min((timestamp - last_timestamp) & MASK32, 65535)
    return abs(value - last_value) > rate * elapsed


def cross_sum(a, b, c, x, y):
    return a * x + b * y + c


def alert_word(value, kind, index, timestamp):
    return ((value & 0xFFFFFF) << 40) | (kind << 37) | ((index & 0x1FF) << 28) | (timestamp & 0xFFFFFFF)


def received_bytes(payload_beats, last_keep):
    if payload_beats == 0:
        return 0
    return 8 * (payload_beats - 1) + last_keep.bit_length()


# TABLE ENTRIES

@dataclass
class FrameEntry:
    word: int = 0

    @property
    def enable(self):
        return self.word & 1

    @property
    def bus(self):
        return (self.word >> 1) & 0xF

    @property
    def first(self):
        return (self.word >> 5) & 0x1FF

    @property
    def count(self):
        return min((self.word >> 14) & 0x1F, MAX_COUNT)


@dataclass
class Descriptor:
    word: int = 0

    @property
    def start(self):
        return self.word & 0x1FF

    @property
    def bits(self):
        return ((self.word >> 9) & 0x1F) + 1

    @property
    def big_endian(self):
        return (self.word >> 14) & 1

    @property
    def signed(self):
        return (self.word >> 15) & 1

    @property
    def scale(self):
        return to_signed(self.word >> 16, 16)

    @property
    def offset(self):
        return to_signed(self.word >> 32, 16)

    @property
    def range_enable(self):
        return (self.word >> 48) & 1

    @property
    def rate_enable(self):
        return (self.word >> 49) & 1


@dataclass
class Limits:
    word: int = 0

    @property
    def minimum(self):
        return to_signed(self.word, 24)

    @property
    def maximum(self):
        return to_signed(self.word >> 24, 24)

    @property
    def rate(self):
        return (self.word >> 48) & 0xFFFF


@dataclass
class StateEntry:
    value: int = 0
    timestamp: int = 0
    valid: int = 0

    def packed(self):
        return (self.valid << 56) | (self.timestamp << 24) | (self.value & 0xFFFFFF)


@dataclass
class Rule:
    index: int = 0
    coef: int = 0
    c: int = 0
    tol: int = 0
    slot_value: list = field(default_factory=lambda: [0, 0])
    slot_valid: list = field(default_factory=lambda: [0, 0])
    last_fail: int = 0

    @property
    def enable(self):
        return (self.index >> 31) & 1

    @property
    def operands(self):
        return (self.index & 0x1FF, (self.index >> 16) & 0x1FF)

    @property
    def a(self):
        return to_signed(self.coef, 16)

    @property
    def b(self):
        return to_signed(self.coef >> 16, 16)

    def total(self):
        return cross_sum(self.a, self.b, to_signed(self.c, 32), self.slot_value[0], self.slot_value[1])

    def fails(self):
        return abs(self.total()) > self.tol


# MODEL

class SpcModel:
    def __init__(self, evaluators=2):
        self.evaluators = evaluators
        self.frame_table = [FrameEntry() for _ in range(HANDLES)]
        self.descriptors = [None] * SIGNALS
        self.limits = [None] * SIGNALS
        self.power_up_reset()

    # RESETS

    def core_reset(self):
        self.state = [StateEntry() for _ in range(SIGNALS)]
        self.rules = [Rule() for _ in range(RULES)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.staging = 0
        self.last_alert = 0
        self.verdicts = []
        self.alerts = []
        if self.header is not None:
            self.discarding = True
        self.header = None
        self.payload = []

    def overlapping_reset(self):
        self.core_reset()
        self.frame_table = [FrameEntry() for _ in range(HANDLES)]

    def power_up_reset(self):
        self.header = None
        self.discarding = False
        self.overlapping_reset()

    def copy(self):
        return copy.deepcopy(self)

    # REGISTER ACCESS

    def write(self, address, data, strobe=0xF):
        data &= MASK32
        address &= 0xFFFC
        if strobe != 0xF:
            return SLVERR
        if address in (ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ALERT_LO, ADDR_ALERT_HI, ADDR_RULE_STATE):
            return OKAY
        if address == ADDR_CTRL:
            if data & 1:
                self.counters = dict.fromkeys(COUNTER_NAMES, 0)
            return OKAY
        if ADDR_COUNTERS <= address < ADDR_COUNTERS + 4 * len(COUNTER_NAMES):
            return OKAY
        if ADDR_RULES <= address < ADDR_RULES + 16 * RULES:
            rule = self.rules[(address - ADDR_RULES) >> 4]
            register = (address >> 2) & 3
            if register == 0:
                rule.index = data & 0x81FF01FF
                rule.slot_valid = [0, 0]
            elif register == 1:
                rule.coef = data
            elif register == 2:
                rule.c = data
            else:
                rule.tol = data
            return OKAY
        if ADDR_FT <= address < ADDR_FT + 4 * HANDLES:
            self.frame_table[(address - ADDR_FT) >> 2] = FrameEntry(data)
            return OKAY
        for base in (ADDR_DESC, ADDR_LIM, ADDR_STATE):
            if base <= address < base + 8 * SIGNALS:
                if not address & 4:
                    self.staging = data
                    return OKAY
                index = (address - base) >> 3
                if base == ADDR_DESC:
                    self.descriptors[index] = Descriptor((data << 32) | self.staging)
                elif base == ADDR_LIM:
                    self.limits[index] = Limits((data << 32) | self.staging)
                else:
                    self.state[index] = StateEntry(to_signed(self.staging, 24), data, self.staging >> 31)
                return OKAY
        return SLVERR

    def read(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return ID_VALUE, OKAY
        if address == ADDR_CONFIG:
            return self.evaluators | (RULES << 8) | (SIGNALS << 16), OKAY
        if address == ADDR_CTRL:
            return 0, OKAY
        if address == ADDR_STATUS:
            return 3, OKAY
        if address == ADDR_ALERT_LO:
            return self.last_alert & MASK32, OKAY
        if address == ADDR_ALERT_HI:
            return self.last_alert >> 32, OKAY
        if address == ADDR_RULE_STATE:
            word = 0
            for number, rule in enumerate(self.rules):
                word |= rule.last_fail << number
                word |= (rule.slot_valid[0] & rule.slot_valid[1]) << (16 + number)
            return word, OKAY
        if ADDR_COUNTERS <= address < ADDR_COUNTERS + 4 * len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[(address - ADDR_COUNTERS) >> 2]], OKAY
        if ADDR_RULES <= address < ADDR_RULES + 16 * RULES:
            rule = self.rules[(address - ADDR_RULES) >> 4]
            return (rule.index, rule.coef, rule.c, rule.tol)[(address >> 2) & 3], OKAY
        if ADDR_FT <= address < ADDR_FT + 4 * HANDLES:
            return self.frame_table[(address - ADDR_FT) >> 2].word, OKAY
        for base, table in ((ADDR_DESC, self.descriptors), (ADDR_LIM, self.limits)):
            if base <= address < base + 8 * SIGNALS:
                entry = table[(address - base) >> 3]
                if entry is None:
                    raise ModelError("read of an unwritten table entry at 0x%04x" % address)
                return (entry.word >> (32 if address & 4 else 0)) & MASK32, OKAY
        if ADDR_STATE <= address < ADDR_STATE + 8 * SIGNALS:
            entry = self.state[(address - ADDR_STATE) >> 3]
            if address & 4:
                return entry.timestamp, OKAY
            return (entry.value & 0xFFFFFF) | (entry.valid << 31), OKAY
        return 0, SLVERR

    # FRAME INPUT

    def beat(self, data, keep, last):
        if self.discarding:
            self.counters["DISCARDED"] = (self.counters["DISCARDED"] + 1) & MASK32
            if last:
                self.discarding = False
            return
        if self.header is None:
            self.header = data
            self.payload = []
        else:
            self.payload.append(data)
        if last:
            header = self.header
            self.header = None
            self._frame(header, self.payload, keep)

    def _raise(self, word):
        self.alerts.append(word)
        self.last_alert = word
        self._count("ALERTS")

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    def _frame(self, header, beats, last_keep):
        handle = header & 0xFF
        bus = (header >> 8) & 0xF
        timestamp = (header >> 32) & MASK32
        entry = self.frame_table[handle]
        verdict = handle

        # FRAME CHECKS
        # A frame can meet more than one frame check (a disabled handle sent overlong). Every bit is set in the
        # verdict, and one alert is raised in the order UNKNOWN, BUS, OVERLONG.
        kinds = []
        if not entry.enable:
            verdict |= VERDICT_UNKNOWN
            kinds.append(UNKNOWN)
        elif entry.bus != bus:
            verdict |= VERDICT_BUS
            kinds.append(BUS)
        if len(beats) > PAYLOAD_BEATS:
            verdict |= VERDICT_OVERLONG
            kinds.append(OVERLONG)
        if kinds:
            self._raise(alert_word(0, kinds[0], handle, timestamp))
        else:
            payload = b"".join(beat.to_bytes(8, "little") for beat in beats)
            payload = payload[:received_bytes(len(beats), last_keep)]
            verdict |= self._signals(entry, payload, timestamp)

        if verdict & 0x7E00:
            verdict |= VERDICT_FAIL
            self._count("FAILED")
        self.verdicts.append(verdict)
        self._count("FRAMES")

    def _signals(self, entry, payload, timestamp):
        verdict = 0
        staged = {}
        for position in range(entry.count):
            index = (entry.first + position) % SIGNALS
            descriptor = self.descriptors[index]
            limits = self.limits[index]
            if descriptor is None or limits is None:
                raise ModelError("signal %d is used without a descriptor or limits" % index)

            # LENGTH
            if length_fails(descriptor.start, descriptor.bits, len(payload)):
                verdict |= VERDICT_LENGTH
                self._count("LENGTH_FAILS")
                self._raise(alert_word(0, LENGTH, index, timestamp))
                continue

            # EXTRACT AND SCALE
            raw = extract(payload, descriptor.start, descriptor.bits, descriptor.big_endian, descriptor.signed)
            value = scale_value(raw, descriptor.scale, descriptor.offset)

            # RANGE AND RATE
            last = self.state[index]
            range_failed = descriptor.range_enable and range_fails(value, limits.minimum, limits.maximum)
            rate_failed = (descriptor.rate_enable and last.valid
                           and rate_fails(value, last.value, timestamp, last.timestamp, limits.rate))
            self.state[index] = StateEntry(value, timestamp, 1)
            self._count("SIGNALS")
            if range_failed:
                verdict |= VERDICT_RANGE
                self._count("RANGE_FAILS")
            if rate_failed:
                verdict |= VERDICT_RATE
                self._count("RATE_FAILS")
            if range_failed:
                self._raise(alert_word(value, RANGE, index, timestamp))
            elif rate_failed:
                self._raise(alert_word(value, RATE, index, timestamp))

            # OPERAND COPY
            for number, rule in enumerate(self.rules):
                for slot, operand in enumerate(rule.operands):
                    if operand == index:
                        staged[(number, slot)] = value

        self._commit(staged, timestamp)
        return verdict

    # CROSS RULES

    def _commit(self, staged, timestamp):
        written = set()
        for (number, slot), value in staged.items():
            rule = self.rules[number]
            rule.slot_value[slot] = value
            rule.slot_valid[slot] = 1
            written.add(number)
        for number in sorted(written):
            rule = self.rules[number]
            if not (rule.enable and rule.slot_valid[0] and rule.slot_valid[1]):
                continue
            rule.last_fail = int(rule.fails())
            if rule.last_fail:
                self._count("CROSS_FAILS")
                self._raise(alert_word(saturate24(rule.total()), CROSS, number, timestamp))

    # RESULTS

    def counter_values(self):
        return [self.counters[name] for name in COUNTER_NAMES]

    def state_words(self):
        return [entry.packed() for entry in self.state]
