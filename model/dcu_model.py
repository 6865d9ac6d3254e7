import copy
import dataclasses
from collections import deque, namedtuple

BEAMS = 16
TAPS = 9
CHANNELS = 25
GRID = 8
BANKS = 4
BANK_WORDS = 256
TABLE_BEATS = 1024
CONFIG_BITS = 731
STATUS_BITS = 8
LATE_COUNT_MAX = 15
ISSUE_CYCLES = 16          # lane cycles per period
BEAM0_OUTPUT_DELAY = 12    # last beat to beam 0 at the packer
BEAM15_OUTPUT_DELAY = 27
TABLE_HOLD_CYCLES = 16     # t_ready is surely low this long after a close on the shadow set

CORNER_OFFSETS = ((0, 0), (1, 0), (0, 1), (1, 1))


class ProtocolError(Exception):
    pass


# FIELD HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits unsigned")
    return value


# ARITHMETIC

def interpolate(c00, c10, c01, c11, fx, fy):
    for name, corner in (("c00", c00), ("c10", c10), ("c01", c01), ("c11", c11)):
        check_signed(corner, 12, name)
    check_unsigned(fx, 6, "fx")
    check_unsigned(fy, 6, "fy")

    a = check_signed(64 * c00 + fx * (c10 - c00), 18, "a")
    b = check_signed(64 * c01 + fx * (c11 - c01), 18, "b'")
    return check_signed(64 * a + fy * (b - a), 24, "c")


def coefficient(c00, c10, c01, c11, fx, fy):
    c = interpolate(c00, c10, c01, c11, fx, fy)
    return check_signed((c + (1 << 9)) >> 10, 14, "k")


def product(k, pixel):
    check_unsigned(pixel, 16, "pixel")
    return check_signed(k * pixel, 30, "product")


def beam_result(products):
    total = check_signed(sum(products), 34, "beam sum")
    quotient = total >> 12
    remainder = total & 0xFFF
    if remainder > 0x800 or (remainder == 0x800 and quotient & 1):
        quotient += 1
    return min(max(quotient, 0), 0xFFFF)


# INTEGRATION AND GATHER

def unpack_samples(data):
    return [(data >> (12 * channel)) & 0xFFF for channel in range(CHANNELS)]


def pack_samples(samples):
    data = 0
    for channel, sample in enumerate(samples):
        data |= check_unsigned(sample, 12, "sample") << (12 * channel)
    return data


def integrate(beats, mode16):
    sums = [sum(column) for column in zip(*beats)]
    pixels = sums if mode16 else [total << 1 for total in sums]
    return [check_unsigned(pixel, 16, "pixel") for pixel in pixels]


def gather(pixels, select):
    return pixels[select] if select < CHANNELS else 0


# POSITION AND TABLE LAYOUT

def position_to_cell(value):
    scaled = check_unsigned(value * 7, 15, "u")
    return scaled >> 12, (scaled >> 6) & 63


def split_position(position):
    return position & 0xFFF, position >> 12


def table_point(index):
    return index >> 6, index & 7, (index >> 3) & 7    # beam, gx, gy


def table_index(beam, gx, gy):
    return beam << 6 | gy << 3 | gx


def bank_address(beam, gx, gy):
    bank = (gy & 1) << 1 | (gx & 1)
    address = beam << 4 | (gy >> 1) << 2 | (gx >> 1)
    return bank, address


def tap_coefficient(word, tap):
    return to_signed(word >> (12 * tap), 12)


def empty_banks():
    return [[0] * BANK_WORDS for bank in range(BANKS)]


def banks_from_table(words):
    banks = empty_banks()
    for index, word in enumerate(words):
        bank, address = bank_address(*table_point(index))
        banks[bank][address] = word
    return banks


def corner_words(banks, beam, cx, cy):
    words = []
    for dx, dy in CORNER_OFFSETS:
        bank, address = bank_address(beam, cx + dx, cy + dy)
        words.append(banks[bank][address])
    return words


# BEAM AND PERIOD

BeamTerms = namedtuple("BeamTerms", "interpolated coefficients pixels products total result")


def beam_terms(pixels, position, banks, beam, selects):
    x, y = split_position(position)
    cx, fx = position_to_cell(x)
    cy, fy = position_to_cell(y)
    corners = corner_words(banks, beam, cx, cy)

    interpolated, coefficients, gathered, products = [], [], [], []
    for tap in range(TAPS):
        c00, c10, c01, c11 = (tap_coefficient(word, tap) for word in corners)
        interpolated.append(interpolate(c00, c10, c01, c11, fx, fy))
        coefficients.append(coefficient(c00, c10, c01, c11, fx, fy))
        gathered.append(gather(pixels, selects[tap]))
        products.append(product(coefficients[-1], gathered[-1]))

    return BeamTerms(interpolated, coefficients, gathered, products, sum(products),
                     beam_result(products))


def period_output(pixels, position, banks, tap_select):
    data = 0
    for beam in range(BEAMS):
        terms = beam_terms(pixels, position, banks, beam, tap_select[beam])
        data |= terms.result << (16 * beam)
    return data


# CONFIGURATION

def tap_select_lsb(beam, tap):
    return 11 + 5 * (TAPS * beam + tap)


@dataclasses.dataclass
class Config:
    enable: bool = False
    mode16: bool = False
    status_clear: bool = False
    tap_select: list = dataclasses.field(
        default_factory=lambda: [[0] * TAPS for beam in range(BEAMS)])

    @classmethod
    def from_image(cls, image):
        check_unsigned(image, CONFIG_BITS, "configuration image")
        config = cls(bool(image >> 8 & 1), bool(image >> 9 & 1), bool(image >> 10 & 1))
        for beam in range(BEAMS):
            for tap in range(TAPS):
                config.tap_select[beam][tap] = image >> tap_select_lsb(beam, tap) & 31
        return config

    def image(self):
        value = int(self.enable) << 8 | int(self.mode16) << 9 | int(self.status_clear) << 10
        for beam in range(BEAMS):
            for tap in range(TAPS):
                value |= check_unsigned(self.tap_select[beam][tap], 5, "tap select") \
                    << tap_select_lsb(beam, tap)
        return value


@dataclasses.dataclass
class Flags:
    overrun: bool = False
    table_late: bool = False
    table_error: bool = False
    short_period: bool = False
    overflow: bool = False
    active_set: int = 0
    active_valid: bool = False

    def status(self):
        return (int(self.overrun) | int(self.table_late) << 1 | int(self.table_error) << 2
                | int(self.short_period) << 3 | int(self.overflow) << 4
                | self.active_set << 6 | int(self.active_valid) << 7)


STICKY_FLAGS = ("overrun", "table_late", "table_error", "short_period", "overflow")


# TRANSACTION MODEL

OutputBeat = namedtuple("OutputBeat", "cycle close data")


@dataclasses.dataclass
class Period:
    mode16: bool
    set: int
    position: int
    beats: list = dataclasses.field(default_factory=list)


class Dcu:
    """Events must come in cycle order. Events of one cycle are applied in call order."""

    def __init__(self, m_ready=None, on_issue=None):
        self.m_ready = m_ready or (lambda cycle: True)
        self.on_issue = on_issue
        self.sets = [empty_banks(), empty_banks()]    # SRAM contents survive a core reset
        self.outputs = []
        self.log = []
        self.cycle = None
        self.last_sample = None
        self.last_table = None
        self._clear_core()

    def _clear_core(self):
        self.config = Config()
        self.flags = Flags()
        self.pending = False
        self.late_count = 0
        self.standing_discard = False    # an errored table stands for the next field's
        self.first_beat = None           # cycle of the first table beat since the core reset
        self.table_count = 0
        self.discarding = False
        self.running = False
        self.period = None
        self.last_issued = None
        self.shadow_busy = [None, None]

        self.packer_cycle = self.cycle if self.cycle is not None else 0
        self.issued = deque()
        self.assembling = None
        self.waiting = None
        self.output_register = None

    # EVENTS

    def configure(self, cycle, config):
        self._enter(cycle)
        if isinstance(config, int):
            config = Config.from_image(config)
        self.config = copy.deepcopy(config)
        if config.status_clear:
            for name in STICKY_FLAGS:
                setattr(self.flags, name, False)
            self.log.append((cycle, "status_clear"))

    def sample(self, cycle, start, position, data):
        self._enter(cycle)
        if self.last_sample is not None and cycle <= self.last_sample:
            raise ProtocolError(f"second s_ beat at cycle {cycle}")
        self.last_sample = cycle
        check_unsigned(position, 24, "s_position")
        check_unsigned(data, 300, "s_data")

        if start:
            self._field_start(cycle)

        if self.period is None:
            if not self.config.enable:
                self.running = False
                return
            if not self.running:
                return
            self.period = Period(self.config.mode16, self.flags.active_set, position)

        self.period.beats.append(unpack_samples(data))
        if len(self.period.beats) == (16 if self.period.mode16 else 8):
            self._close(cycle)

    def table(self, cycle, data, last):
        self._enter(cycle)
        if self.last_table is not None and cycle <= self.last_table:
            raise ProtocolError(f"second t_ beat at cycle {cycle}")
        self.last_table = cycle
        check_unsigned(data, 128, "t_data")
        shadow = 1 - self.flags.active_set
        if self.pending:
            raise ProtocolError(f"table beat at cycle {cycle} while a set is pending")
        busy = self.shadow_busy[shadow]
        if busy is not None and cycle <= busy:
            raise ProtocolError(f"table beat at cycle {cycle} while set {shadow} is still read")

        if self.first_beat is None:
            self.first_beat = cycle

        if self.discarding:
            self.discarding = not last
            return

        index = self.table_count
        bank, address = bank_address(*table_point(index))
        self.sets[shadow][bank][address] = data
        self.table_count += 1

        if index == TABLE_BEATS - 1 and last:
            self.table_count = 0
            if self.late_count:
                self.late_count -= 1
                self.log.append((cycle, "table_discarded"))
            else:
                self.pending = True
                self.log.append((cycle, "table_pending"))
        elif last:
            self.table_count = 0
            self._table_error(cycle)
        elif index == TABLE_BEATS - 1:
            self.table_count = 0
            self.discarding = True
            self._table_error(cycle)

    def reset(self, cycle):
        """Core reset. Output beats taken before cycle are kept, everything in flight is lost."""
        self._enter(cycle)
        self._clear_core()
        self.log.append((cycle, "reset"))

    def advance(self, cycle):
        self._enter(cycle)

    def finish(self, limit=100000):
        """Run the output stage until every issued period has left or been dropped."""
        if self.cycle is None:
            return self.outputs
        last = self.packer_cycle + limit
        while self._busy():
            edge = self._next_packer_edge()
            if edge >= last:
                raise ProtocolError(f"output still stalled at cycle {edge}")
            self._packer_edge(edge)
        self.cycle = max(self.cycle, self.packer_cycle)
        return self.outputs

    # CONTROL

    def _enter(self, cycle):
        if self.cycle is not None and cycle < self.cycle:
            raise ProtocolError(f"event at cycle {cycle} after cycle {self.cycle}")
        while self._busy():
            edge = self._next_packer_edge()
            if edge >= cycle:
                break
            self._packer_edge(edge)
        self.cycle = cycle

    def _raise_flag(self, cycle, name):
        setattr(self.flags, name, True)
        self.log.append((cycle, name))

    def _table_error(self, cycle):
        self._raise_flag(cycle, "table_error")
        if self.late_count:
            self.late_count -= 1
        else:
            self.standing_discard = True

    def _field_start(self, cycle):
        if self.pending:
            self.flags.active_set ^= 1
            self.flags.active_valid = True
            self.pending = False
            self.log.append((cycle, "swap"))
        else:
            self._raise_flag(cycle, "table_late")
            owed = self.first_beat is not None and self.first_beat < cycle
            if owed and not self.standing_discard:
                self.late_count = min(self.late_count + 1, LATE_COUNT_MAX)
        self.standing_discard = False

        if self.period is not None:
            self.period = None
            self._raise_flag(cycle, "short_period")

        if self.config.enable and self.flags.active_valid:
            self.running = True

    def _close(self, cycle):
        period = self.period
        self.period = None
        if self.last_issued is not None and cycle - self.last_issued < ISSUE_CYCLES:
            self._raise_flag(cycle, "overrun")
            return
        self.last_issued = cycle
        self.shadow_busy[period.set] = cycle + TABLE_HOLD_CYCLES - 1

        # Tap selects are taken at the close. The RTL reads them as the beams issue, which
        # gives the same result unless the configuration is copied during those 16 cycles.
        pixels = integrate(period.beats, period.mode16)
        banks = self.sets[period.set]
        data = period_output(pixels, period.position, banks, self.config.tap_select)
        if self.on_issue:
            self.on_issue(cycle, pixels, period.position, banks, self.config.tap_select)
        self.issued.append((cycle, data))

    # OUTPUT STAGE

    def _busy(self):
        return bool(self.issued or self.assembling or self.waiting or self.output_register)

    def _next_packer_edge(self):
        if self.waiting or self.output_register:
            return self.packer_cycle
        edges = []
        if self.issued:
            edges.append(self.issued[0][0] + BEAM0_OUTPUT_DELAY)
        if self.assembling:
            edges.append(self.assembling[0] + BEAM15_OUTPUT_DELAY)
        edge = min(edges)
        if edge < self.packer_cycle:
            raise ProtocolError(f"output stage passed cycle {edge}")
        return edge

    def _packer_edge(self, edge):
        if self.output_register and self.m_ready(edge):
            self.outputs.append(OutputBeat(edge, *self.output_register))
            self.output_register = None

        if self.waiting and not self.output_register:
            self.output_register = self.waiting
            self.waiting = None

        if self.issued and self.issued[0][0] + BEAM0_OUTPUT_DELAY == edge:
            period = self.issued.popleft()
            if self.waiting:
                self._raise_flag(edge, "overflow")
            else:
                self.assembling = period

        if self.assembling and self.assembling[0] + BEAM15_OUTPUT_DELAY == edge:
            if self.output_register:
                self.waiting = self.assembling
            else:
                self.output_register = self.assembling
            self.assembling = None

        self.packer_cycle = edge + 1
