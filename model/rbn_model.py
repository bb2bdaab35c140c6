"""Bit-exact transaction-level reference model of kaweah_rbn."""

import dataclasses
import functools
from collections import deque

# Timing figures of the RTL (port cycles)
# A commit (RING_B, or the placeholder of a repeated RING_A) serves a view only if
# it comes at least this many cycles before the view's last data word.
LATEST_RING_B_CYCLES = 3
# Last data word of a view to its first output sample.
LATENCY_CYCLES = 16
# The deficit counter saturates here instead of wrapping.
DEFICIT_LIMIT = (1 << 9) - 1

# Sizes
ROWS = 16
CHANNELS = 256
WORDS_PER_VIEW = ROWS * CHANNELS
PLANES = 32
SAMPLES_PER_VIEW = PLANES * CHANNELS
VIEW_CYCLES = 4096
RING_CAPACITY = 256
MAX_SYNC_DROP = 256

# Opcodes
OP_REG_WRITE = 0x01
OP_RING_A = 0x02
OP_RING_B = 0x03
OP_SYNC = 0x04
OP_CLEAR = 0x05

# Per-scan register indices
CHAN_START = 0
CHAN_STEP = 1
CHAN_ACCEL = 2
VIEW_START = 3
VIEW_STEP = 4
VIEW_ACCEL = 5
REGISTER_COUNT = 6

# st_error flags (masks)
BAD_PACKET = 1 << 0
RING_FULL = 1 << 1
RING_BOUND = 1 << 2
RING_PAIR = 1 << 3
VIEW_SUPPRESSED = 1 << 4
PARTIAL_VIEW = 1 << 5
ALL_FLAGS = 0x3F

# Ring entry bounds (inclusive)
SLOPE_BOUND = 1 << 14
OFFSET_BOUND = 1 << 22

# Row position format
FRACTION_BITS = 18
TOP_ROW_POSITION = (ROWS - 1) << FRACTION_BITS

MASK24 = (1 << 24) - 1

# Event kinds
DATA = "data"
PACKET = "packet"
RESET = "reset"


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return min(max(value, 0), 0xFFFF)


def blend(low, high, weight):
    """Interpolate with a U0.12 weight and round half-up, before saturation."""
    return (low * 4096 + weight * (high - low) + 2048) >> 12


def apply_weight(level, weight):
    """Redundancy weight (U1.11), rounded half-up, before saturation."""
    return (level * weight + 1024) >> 11


# Packet encoders

def _field(value, bits, signed):
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << bits) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit a {bits}-bit field")
    return value & high


def reg_write(index, value):
    """Write a per-scan register; value may be given signed or as a 24-bit pattern."""
    return (OP_REG_WRITE << 56) | (_field(index, 4, False) << 48) | _field(value, 24, True)


def ring_a(offset, slope):
    return (OP_RING_A << 56) | (_field(slope, 24, True) << 24) | _field(offset, 24, True)


def ring_b(curvature, weight, spacing):
    return ((OP_RING_B << 56) | (_field(spacing, 20, True) << 28)
            | (_field(weight, 12, False) << 16) | _field(curvature, 16, True))


def sync(drop=0):
    return (OP_SYNC << 56) | _field(drop, 9, False)


def clear(mask=ALL_FLAGS):
    return (OP_CLEAR << 56) | _field(mask, 6, False)


def pack_word(view0_chan0, view0_chan1, view1_chan0, view1_chan1):
    return view0_chan0 | (view0_chan1 << 16) | (view1_chan0 << 32) | (view1_chan1 << 48)


# Events

@dataclasses.dataclass(frozen=True)
class Event:
    """One port transfer; cycle None means the cycle after the previous event."""
    kind: str
    value: int = 0
    cycle: int | None = None


# Wedge rebinner

def wedge_weights(start, step, accel):
    """Top 12 bits of the 24-bit accumulator, channel 0 to 255."""
    weights = []
    accumulator = start & MASK24
    difference = step & MASK24
    for _ in range(CHANNELS):
        weights.append(accumulator >> 12)
        accumulator = (accumulator + difference) & MASK24
        difference = (difference + accel) & MASK24
    return weights


def rebin_sample(word, channel_weight, view_weight):
    samples = [(word >> shift) & 0xFFFF for shift in (0, 16, 32, 48)]
    view0 = sat16(blend(samples[0], samples[1], channel_weight))
    view1 = sat16(blend(samples[2], samples[3], channel_weight))
    return sat16(blend(view0, view1, view_weight))


def rebin_view(words, registers):
    """Rebin 4,096 data words with the six register values; returns rows of samples."""
    channel_weights = wedge_weights(*registers[CHAN_START:CHAN_ACCEL + 1])
    view_weights = wedge_weights(*registers[VIEW_START:VIEW_ACCEL + 1])
    rows = []
    for row in range(ROWS):
        base = row * CHANNELS
        rows.append([rebin_sample(words[base + channel], channel_weights[channel],
                                  view_weights[channel])
                     for channel in range(CHANNELS)])
    return rows


# Fetch unit emulation

@dataclasses.dataclass(frozen=True)
class WedgeParameters:
    """Per-scan recurrences in units of 2^-24 channel or view.

    Any integers are accepted. The registers take the low 24 bits, and the integer
    parts only move the brackets, because the 24-bit accumulator is the fraction of
    the unbounded recurrence.
    """
    chan_start: int = 0
    chan_step: int = 0
    chan_accel: int = 0
    view_start: int = 0
    view_step: int = 0
    view_accel: int = 0

    def registers(self):
        return [value & MASK24 for value in dataclasses.astuple(self)]

    def packets(self):
        return [reg_write(index, value) for index, value in enumerate(self.registers())]


def unbounded_positions(start, step, accel):
    positions = []
    for _ in range(CHANNELS):
        positions.append(start)
        start += step
        step += accel
    return positions


def _bracket_index(index, count, edge):
    if count is None:
        return index
    if edge == "wrap":
        return index % count
    return min(max(index, 0), count - 1)


def fetch_view(parameters, source, view=0, channel=0, views=None, channels=None,
               edge="clip"):
    """Data words of one view as the fetch unit sends them.

    source(view, row, channel) or source[view][row][channel] gives a 16-bit sample.
    The bracket is (view + integer part, next view) by (channel + integer part, next
    channel), taken into the caller's index range by clipping or, with edge="wrap",
    modulo the range. An indexable source sets the range itself.
    """
    if not callable(source):
        table = source
        views = len(table) if views is None else views
        channels = len(table[0][0]) if channels is None else channels

        def source(view_index, row, channel_index):
            return table[view_index][row][channel_index]

    channel_positions = unbounded_positions(
        parameters.chan_start, parameters.chan_step, parameters.chan_accel)
    view_positions = unbounded_positions(
        parameters.view_start, parameters.view_step, parameters.view_accel)
    brackets = []
    for channel_position, view_position in zip(channel_positions, view_positions):
        first_channel = channel + (channel_position >> 24)
        first_view = view + (view_position >> 24)
        brackets.append((
            _bracket_index(first_view, views, edge),
            _bracket_index(first_view + 1, views, edge),
            _bracket_index(first_channel, channels, edge),
            _bracket_index(first_channel + 1, channels, edge)))

    words = []
    for row in range(ROWS):
        for view0, view1, channel0, channel1 in brackets:
            words.append(pack_word(source(view0, row, channel0), source(view0, row, channel1),
                                   source(view1, row, channel0), source(view1, row, channel1)))
    return words


# Tilted planes

@dataclasses.dataclass(frozen=True)
class RingEntry:
    valid: bool
    offset: int = 0
    slope: int = 0
    curvature: int = 0
    weight: int = 0
    spacing: int = 0


PLACEHOLDER = RingEntry(valid=False)


def within_bounds(offset, slope, curvature, spacing):
    return (abs(slope) <= SLOPE_BOUND
            and abs(slope + (CHANNELS - 1) * curvature) <= SLOPE_BOUND
            and abs(offset) <= OFFSET_BOUND
            and abs(offset + (PLANES - 1) * spacing) <= OFFSET_BOUND)


def plane_positions(entry, plane):
    """Row position z_p(c) of one plane, channel 0 to 255 (s24, Q6.18)."""
    positions = []
    position = entry.offset + plane * entry.spacing
    difference = entry.slope
    for _ in range(CHANNELS):
        positions.append(to_signed(position, 24))
        position += difference
        difference += entry.curvature
    return positions


def start_differences(slope, curvature, step):
    """D(j) = z(j + step) - z(j), the first differences a plane starts with."""
    return [step * slope + (step * j + step * (step - 1) // 2) * curvature
            for j in range(step)]


def stepped_positions(start, slope, curvature, step):
    """Read-scheduler form: one recurrence per channel of a group, `step` channels a step.

    Every add wraps at 24 bits as the registers do.
    """
    positions = [to_signed(start + slope * j + curvature * j * (j - 1) // 2, 24)
                 for j in range(step)]
    differences = [to_signed(difference, 24)
                   for difference in start_differences(slope, curvature, step)]
    second_difference = step * step * curvature
    result = [0] * CHANNELS
    for group in range(0, CHANNELS, step):
        for j in range(step):
            result[group + j] = positions[j]
            positions[j] = to_signed(positions[j] + differences[j], 24)
            differences[j] = to_signed(differences[j] + second_difference, 24)
    return result


def row_and_fraction(position):
    clamped = min(max(position, 0), TOP_ROW_POSITION)
    return clamped >> FRACTION_BITS, (clamped >> 6) & 0xFFF


def lane_sample(rows, channel, position, weight):
    row, fraction = row_and_fraction(position)
    low = rows[row][channel]
    # Row 15 is used alone (the clamp gives it fraction 0) since row 16 does not exist.
    high = rows[row + 1][channel] if row < ROWS - 1 else low
    level = sat16(blend(low, high, fraction))
    return sat16(apply_weight(level, weight))


def plane_view(rows, entry):
    """8,192 output samples, plane-major, channel within plane."""
    samples = []
    for plane in range(PLANES):
        for channel, position in enumerate(plane_positions(entry, plane)):
            samples.append(lane_sample(rows, channel, position, entry.weight))
    return samples


def output_beats(samples, lanes=4):
    """bp_sample values in order; lane i carries the channels with c mod LANES = i."""
    beats = []
    for first in range(0, len(samples), lanes):
        beats.append(sum(samples[first + lane] << (16 * lane) for lane in range(lanes)))
    return beats


# View-angle ring

@dataclasses.dataclass(frozen=True)
class _Commit:
    cycle: int
    entry: RingEntry


class ViewAngleRing:
    """Ring of committed entries with staging, deficit and take.

    An entry reaches the head (the prefetch register) LATEST_RING_B_CYCLES after its
    commit. The deficit discards entries at the head, including one already held in
    the prefetch register, so that a SYNC drops entries in stream order.
    """

    def __init__(self, latest_cycles=None):
        self.latest_cycles = LATEST_RING_B_CYCLES if latest_cycles is None else latest_cycles
        self.clear()

    def clear(self):
        self.staged = None
        self.entries = deque()
        self.deficit = 0

    @property
    def count(self):
        return len(self.entries)

    @property
    def settled_count(self):
        """Count once every pending deficit discard has happened."""
        return max(0, len(self.entries) - self.deficit)

    def ring_a(self, offset, slope, cycle):
        flags = 0
        if self.staged is not None:
            flags |= RING_PAIR | self._commit(PLACEHOLDER, cycle)
        self.staged = (offset, slope)
        return flags

    def ring_b(self, curvature, weight, spacing, cycle):
        if self.staged is None:
            return RING_PAIR | self._commit(PLACEHOLDER, cycle)
        offset, slope = self.staged
        self.staged = None
        if within_bounds(offset, slope, curvature, spacing):
            entry = RingEntry(True, offset, slope, curvature, weight, spacing)
            return self._commit(entry, cycle)
        flags = self._commit(RingEntry(True, weight=weight), cycle)
        return flags if flags else RING_BOUND

    def sync(self, drop, cycle):
        self.deficit = min(self.deficit + drop, DEFICIT_LIMIT)
        self._discard_ready(cycle)

    def take(self, cycle):
        """Entry for the view whose last word is at `cycle`; None if there is none."""
        self._discard_ready(cycle)
        if self.entries and self._ready(self.entries[0], cycle):
            return self.entries.popleft().entry
        self.deficit = min(self.deficit + 1, DEFICIT_LIMIT)
        return None

    def _ready(self, commit, cycle):
        return cycle - commit.cycle >= self.latest_cycles

    def _discard_ready(self, cycle):
        while self.deficit and self.entries and self._ready(self.entries[0], cycle):
            self.entries.popleft()
            self.deficit -= 1

    def _commit(self, entry, cycle):
        self._discard_ready(cycle)
        if len(self.entries) >= RING_CAPACITY:
            return RING_FULL
        self.entries.append(_Commit(cycle, entry))
        return 0


# Block

@dataclasses.dataclass(eq=False)
class OutputView:
    """One completed input view and what the block sends for it."""
    pair: int
    last_word_cycle: int
    entry: RingEntry | None
    rebinned: list
    cut_by_reset: bool = False

    @property
    def suppressed(self):
        return self.entry is None or not self.entry.valid

    @functools.cached_property
    def samples(self):
        return None if self.suppressed else plane_view(self.rebinned, self.entry)


class RebinnerModel:
    """kaweah_rbn at transaction level: feed events in port order, read `views`.

    A reset event stands for a reset of at least the minimum length that ends before
    the next event. A view whose output window overlaps a reset is marked
    cut_by_reset, because how much of it leaves the block is cycle level.
    """

    def __init__(self, latest_ring_b_cycles=None):
        self.ring = ViewAngleRing(latest_ring_b_cycles)
        self.views = []
        self.cycle = -1
        self._reset_state()

    def _reset_state(self):
        self.ring.clear()
        self.written = [0] * REGISTER_COUNT
        self.active = [0] * REGISTER_COUNT
        self.word_count = 0
        self.pair = 0
        self.error = 0
        self.rows = None

    @property
    def st_error(self):
        return self.error

    @property
    def st_ring_count(self):
        """Ring count after the stream, once idle input has let the deficit act."""
        return self.ring.settled_count

    # Event input

    def feed(self, events):
        for event in events:
            self.step(event)
        return self

    def step(self, event):
        cycle = self._advance(event.cycle)
        if event.kind == DATA:
            self._data(event.value, cycle)
        elif event.kind == PACKET:
            self._packet(event.value, cycle)
        elif event.kind == RESET:
            self._reset(cycle)
        else:
            raise ValueError(f"unknown event kind {event.kind!r}")

    def data(self, word, cycle=None):
        self.step(Event(DATA, word, cycle))

    def packet(self, word, cycle=None):
        self.step(Event(PACKET, word, cycle))

    def reset(self, cycle=None):
        self.step(Event(RESET, 0, cycle))

    def idle(self, cycles):
        self.cycle += cycles

    def _advance(self, cycle):
        if cycle is None:
            cycle = self.cycle + 1
        if cycle <= self.cycle:
            raise ValueError(f"event at cycle {cycle} after cycle {self.cycle}")
        self.cycle = cycle
        return cycle

    # Data words

    def _data(self, word, cycle):
        if self.word_count == 0:
            self.active = list(self.written)
            self.channel_weights = wedge_weights(*self.active[CHAN_START:CHAN_ACCEL + 1])
            self.view_weights = wedge_weights(*self.active[VIEW_START:VIEW_ACCEL + 1])
            self.rows = [[0] * CHANNELS for _ in range(ROWS)]
        row, channel = divmod(self.word_count, CHANNELS)
        self.rows[row][channel] = rebin_sample(
            word, self.channel_weights[channel], self.view_weights[channel])
        self.word_count += 1
        if self.word_count == WORDS_PER_VIEW:
            self._take(cycle)

    def _take(self, cycle):
        entry = self.ring.take(cycle)
        view = OutputView(self.pair, cycle, entry, self.rows)
        if view.suppressed:
            self.error |= VIEW_SUPPRESSED
        self.views.append(view)
        self.pair ^= 1
        self.word_count = 0
        self.rows = None

    # Packets

    def _packet(self, word, cycle):
        opcode = (word >> 56) & 0xFF
        if opcode == OP_REG_WRITE:
            self._reg_write(word)
        elif opcode == OP_RING_A:
            self.error |= self.ring.ring_a(to_signed(word, 24), to_signed(word >> 24, 24), cycle)
        elif opcode == OP_RING_B:
            self.error |= self.ring.ring_b(to_signed(word, 16), (word >> 16) & 0xFFF,
                                           to_signed(word >> 28, 20), cycle)
        elif opcode == OP_SYNC:
            self._sync(min(word & 0x1FF, MAX_SYNC_DROP), cycle)
        elif opcode == OP_CLEAR:
            self.error &= ~word & ALL_FLAGS
        else:
            self.error |= BAD_PACKET

    def _reg_write(self, word):
        index = (word >> 48) & 0xF
        if index >= REGISTER_COUNT:
            self.error |= BAD_PACKET
            return
        self.written[index] = word & MASK24

    def _sync(self, drop, cycle):
        if self.word_count:
            self.error |= PARTIAL_VIEW
            self.word_count = 0
            self.rows = None
        self.ring.sync(drop, cycle)

    # Reset

    def _reset(self, cycle):
        for view in self.views:
            if cycle < view.last_word_cycle + LATENCY_CYCLES + VIEW_CYCLES:
                view.cut_by_reset = True
        self._reset_state()
