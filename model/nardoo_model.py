"""Bit-exact reference model of the Nardoo-BGC frame processing, frame by frame from reset."""

from dataclasses import dataclass, field
from functools import lru_cache

COLUMNS = 256
MAX_ROWS = 128
MIN_ROWS = 16
PIXEL_MAX = 16383
OFFSET_MIN = -512
OFFSET_MAX = 511
SHIFT_LIMIT = 511
SUM_CLIP = 4095
NORMALISED_BITS = 22

# Register addresses
ID = 0x00
CONTROL = 0x01
ROW_COUNT = 0x02
LOAD_FRAMES = 0x03
ALPHA = 0x04
THRESH_SCALE = 0x05
THRESH_OFFSET = 0x06
EDGE_THRESH = 0x07
DET_MIN = 0x08
OFFSET_X = 0x09
OFFSET_Y = 0x0A
DRIFT_X = 0x0B
DRIFT_Y = 0x0C
STATUS = 0x0D
FRAME_COUNT = 0x0E
EVT_DROPPED = 0x0F
SOLVE_CYCLES = 0x10
KEPT_REGIONS = 0x11

ID_VALUE = 0x4E42

WRITE_MASKS = {
    CONTROL: 0x0003,
    LOAD_FRAMES: 0x000F,
    ALPHA: 0x0007,
    THRESH_SCALE: 0x0FFF,
    THRESH_OFFSET: 0xFFFF,
    EDGE_THRESH: 0xFFFF,
    DET_MIN: 0xFFFF,
}

RESET_VALUES = {
    CONTROL: 0x0003,
    ROW_COUNT: 128,
    LOAD_FRAMES: 1,
    ALPHA: 4,
    THRESH_SCALE: 0x0810,
    THRESH_OFFSET: 200,
    EDGE_THRESH: 4000,
    DET_MIN: 1,
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return max(low, min(high, value))


def saturate_offset(value):
    return clip(value, OFFSET_MIN, OFFSET_MAX)


# Datapath arithmetic

def tap_axis(position, offset, size):
    """Return (index, weight, clamped) of one tap axis for a position and a 1/32 pixel offset."""
    coordinate = position * 32 + offset
    if coordinate < 0:
        # the edge cell, extrapolated by at most one pixel
        return 0, max(coordinate, -32), True
    if coordinate > (size - 1) * 32:
        return size - 2, min(coordinate - 32 * (size - 2), 64), True
    index = min(coordinate >> 5, size - 2)
    weight = coordinate - 32 * index
    if weight == 0 and index > 0 and position & 1:
        # the cell below, so the 2x2 differences alternate around the tap
        return index - 1, 32, False
    return index, weight, False


def grid_phase(offset):
    """Phase of the written background in 1/32 pixel (-16..15) after a frame read at offset + phase."""
    return offset - 32 * ((offset + 16) >> 5)


def edge_cell(b00, b01, b10, b11, fx, fy):
    """The cell that a clamped tap interpolates: edge taps first, then taps extrapolated one pixel beyond.

    Returns (b00, b01, b10, b11, fx, fy), with the distance past the edge (0..32) as the weight.
    """
    def beyond(inner, edge):
        return clip(2 * edge - inner, 0, 0xFFFF)

    if fx < 0:
        b00, b01, b10, b11, fx = b00, beyond(b01, b00), b10, beyond(b11, b10), -fx
    elif fx > 32:
        b00, b01, b10, b11, fx = b01, beyond(b00, b01), b11, beyond(b10, b11), fx - 32
    if fy < 0:
        b00, b01, b10, b11, fy = b00, b01, beyond(b10, b00), beyond(b11, b01), -fy
    elif fy > 32:
        b00, b01, b10, b11, fy = b10, b11, beyond(b00, b10), beyond(b01, b11), fy - 32
    return b00, b01, b10, b11, fx, fy


def interpolate(b00, b01, b10, b11, fx, fy):
    top = b00 * (32 - fx) + b01 * fx
    bottom = b10 * (32 - fx) + b11 * fx
    return (top * (32 - fy) + bottom * fy + 512) >> 10


def gradients(b00, b01, b10, b11, fx, fy):
    ix = ((b01 - b00) * (32 - fy) + (b11 - b10) * fy) >> 5
    iy = ((b10 - b00) * (32 - fx) + (b11 - b01) * fx) >> 5
    return ix, iy


def nearest_second(weight):
    """True when the whole pixel nearest the position (ties upward) is the cell's second tap.

    weight is tap_axis's; an outward cell on the low side holds its second tap below the edge.
    """
    if weight < 0:
        return weight < -16
    if weight > 32:
        return weight >= 48
    return weight >= 16


def nearest_tap(b00, b01, b10, b11, second_x, second_y):
    if second_y:
        return b11 if second_x else b10
    return b01 if second_x else b00


def whole_offset(offset, phase):
    """True when the grid phase would stay put off the pixel grid on this axis."""
    return offset % 32 == 0 and phase != 0


def threshold(b, scale, shift, offset):
    return ((b * scale) >> shift) + offset


def updated_background(base, difference, alpha, event, clamped=False):
    """base is the nearest tap, or b in a frame that resamples; a clamped pixel takes the whole step."""
    if clamped:
        value = base + difference
    elif event:
        value = base
    else:
        value = base + (difference >> alpha)
    return clip(value, 0, 0xFFFF)


def event_word(row, column, frame_count, difference, b):
    return ((row & 0x7F) << 57) | ((column & 0xFF) << 49) | ((frame_count & 0xFFFF) << 33) \
        | ((difference & 0x1FFFF) << 16) | (b & 0xFFFF)


def memory_location(row, column):
    """Bank, word and lane of pixel (row, column) in one background copy."""
    bank = 2 * (row % 2) + (column % 2)
    word = (row // 2) * 32 + (column // 2) // 4
    lane = (column // 2) % 4
    return bank, word, lane


def macro_index(copy, bank):
    return 4 * copy + bank


# Regions

def region_column_starts(n_regions):
    columns = n_regions // 2
    return [k * COLUMNS // columns for k in range(columns)]


@lru_cache(maxsize=None)
def region_column_table(n_regions):
    starts = region_column_starts(n_regions)
    table = []
    k = 0
    for column in range(COLUMNS):
        while k + 1 < len(starts) and column >= starts[k + 1]:
            k += 1
        table.append(k)
    return tuple(table)


def region_of(row, column, rows, n_regions):
    band = 1 if row >= rows // 2 else 0
    return band * (n_regions // 2) + region_column_table(n_regions)[column]


# Solve

def solve(totals, det_min):
    """Return (ex, ey) in 1/32 pixel, or None for a rejected solve."""
    m = max(abs(total) for total in totals)
    shift = max(0, m.bit_length() - NORMALISED_BITS)
    nxx, nyy, nxy, nxt, nyt = (total >> shift for total in totals)
    det = nxx * nyy - nxy * nxy
    if det <= 0 or det < det_min * 65536:
        return None
    numx = nyy * nxt - nxy * nyt
    numy = nxx * nyt - nxy * nxt
    return (clip(_scaled_quotient(numx, det), -SHIFT_LIMIT, SHIFT_LIMIT),
            clip(_scaled_quotient(numy, det), -SHIFT_LIMIT, SHIFT_LIMIT))


def _scaled_quotient(numerator, det):
    quotient = abs(numerator) * 32 // det
    return -quotient if numerator < 0 else quotient


def drift_update(offset, drift, shift, alpha):
    drift_next = saturate_offset(drift + shift)
    carried = abs(shift) >> alpha
    return saturate_offset(drift_next + shift - (carried if shift >= 0 else -carried)), drift_next


def plain_update(offset, drift, shift, alpha):
    return saturate_offset(offset + shift), drift


@dataclass
class Region:
    sums: list = field(default_factory=lambda: [0, 0, 0, 0, 0])
    edge: bool = False
    saturated: bool = False
    event: bool = False
    pixels: int = 0

    @property
    def kept(self):
        return not (self.edge or self.saturated or self.event)


@dataclass
class FrameResult:
    index: int
    rows: int
    discarded: bool = False
    load: bool = False
    normal: bool = False
    format_error: bool = False
    events: list = field(default_factory=list)
    regions: list = field(default_factory=list)
    clamped_pixels: int = 0
    accumulated_pixels: int = 0
    solved: bool = False
    resampled: bool = False
    shift: tuple = None
    offset: tuple = (0, 0)
    drift: tuple = (0, 0)
    solve_rejected: int = 0
    kept: int = 0

    @property
    def offsets_word(self):
        ox, oy = self.offset
        vx, vy = self.drift
        return ((ox & 0x3FF) << 30) | ((oy & 0x3FF) << 20) | ((vx & 0x3FF) << 10) | (vy & 0x3FF)

    @property
    def status_word(self):
        return (self.solve_rejected << 12) | (self.kept & 0xFFF)


class NardooModel:
    def __init__(self, n_regions=8, offset_rule=drift_update):
        if n_regions % 2 or not 4 <= n_regions <= 12:
            raise ValueError(f"N_REGIONS must be even and within 4..12, got {n_regions}")
        self.n_regions = n_regions
        self.offset_rule = offset_rule
        self.column_region = region_column_table(n_regions)
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.pending_offset = [None, None]
        self.load_request = False
        self.offset = [0, 0]
        self.drift = [0, 0]
        self.phase = [0, 0]
        self.rows = RESET_VALUES[ROW_COUNT]
        self.load_mode = True
        self.load_frames_done = 0
        self.write_copy = 0
        # Zero stands in for the unknown SRAM contents after power-up
        self.copies = [[[0] * COLUMNS for _ in range(MAX_ROWS)] for _ in range(2)]
        self.frame_count = 0
        self.solve_rejected = 0
        self.kept = 0
        self.format_error = 0
        self.frames_seen = 0

    def mbist(self):
        """A completed MBIST run: March C- leaves every word 0, and background loading follows."""
        for copy in self.copies:
            for row in copy:
                row[:] = [0] * COLUMNS
        self._enter_load()

    # SPI register access

    def write(self, address, data):
        data &= 0xFFFF
        if address == CONTROL:
            self.registers[CONTROL] = data & WRITE_MASKS[CONTROL]
            if data & 0x4:
                self.load_request = True
        elif address == ROW_COUNT:
            self.registers[ROW_COUNT] = clip(data & 0xFFFF, MIN_ROWS, MAX_ROWS)
        elif address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
        elif address in (OFFSET_X, OFFSET_Y):
            self.pending_offset[address - OFFSET_X] = to_signed(data, 10)
        elif address == STATUS:
            if data & 0x4:
                self.format_error = 0

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address in RESET_VALUES:
            return self.registers[address]
        if address in (OFFSET_X, OFFSET_Y):
            return self.offset[address - OFFSET_X] & 0xFFFF
        if address in (DRIFT_X, DRIFT_Y):
            return self.drift[address - DRIFT_X] & 0xFFFF
        if address == STATUS:
            return int(self.load_mode) | (self.solve_rejected << 1) | (self.format_error << 2)
        if address == FRAME_COUNT:
            return self.frame_count
        if address == KEPT_REGIONS:
            return self.kept
        return 0

    # Frames

    def _enter_load(self):
        self.load_mode = True
        self.load_frames_done = 0

    def run_frame(self, pixels):
        """Process one frame (rows of 14-bit samples) and return its FrameResult."""
        control = self.registers[CONTROL]
        enable = control & 1
        solve_enable = (control >> 1) & 1
        rows = self.registers[ROW_COUNT]
        if rows != self.rows or self.load_request:
            self._enter_load()
        self.rows = rows
        self.load_request = False
        for axis in range(2):
            if self.pending_offset[axis] is not None:
                self.offset[axis] = self.drift[axis] = self.pending_offset[axis]
                self.pending_offset[axis] = None

        result = FrameResult(index=self.frames_seen, rows=rows)
        self.frames_seen += 1
        if not enable:
            result.discarded = True
            self._finish(result)
            return result

        load = self.load_mode
        load_frames = max(1, self.registers[LOAD_FRAMES])
        samples, format_error = self._frame_samples(pixels, rows)
        result.load = load
        result.normal = not load
        result.format_error = format_error
        if format_error:
            self.format_error = 1

        if load:
            self._load_frame(samples)
            phase = [0, 0]
        else:
            phase = self._normal_frame(samples, result)

        # Frame end
        if load:
            self.offset = list(self.drift)
            if not format_error:
                self.load_frames_done += 1
                if self.load_frames_done >= load_frames:
                    self.load_mode = False
        elif solve_enable:
            self._solve(result)
        self.write_copy ^= 1
        self.phase = phase
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self._finish(result)
        return result

    def _finish(self, result):
        result.offset = tuple(self.offset)
        result.drift = tuple(self.drift)
        result.solve_rejected = self.solve_rejected
        result.kept = self.kept

    def _frame_samples(self, pixels, rows):
        samples = []
        format_error = len(pixels) != rows
        for line in pixels[:rows]:
            if len(line) != COLUMNS:
                format_error = True
            for value in line[:COLUMNS]:
                if not 0 <= value <= PIXEL_MAX:
                    raise ValueError(f"pixel value {value} outside 14 bits")
            samples.append(list(line[:COLUMNS]))
        return samples, format_error

    def _load_frame(self, samples):
        target = self.copies[self.write_copy]
        for r, line in enumerate(samples):
            row = target[r]
            for c, p in enumerate(line):
                row[c] = p << 2

    def _normal_frame(self, samples, result):
        rows = self.rows
        source = self.copies[self.write_copy ^ 1]
        target = self.copies[self.write_copy]
        # The written background sits at the phase of this frame's taps to the nearest pixel,
        # except in a frame that resamples it onto the pixel grid.
        resample = any(whole_offset(offset, phase) for offset, phase in zip(self.offset, self.phase))
        ox, oy = (offset + phase for offset, phase in zip(self.offset, self.phase))
        phase = [0, 0] if resample else [grid_phase(ox), grid_phase(oy)]
        result.resampled = resample
        alpha = self.registers[ALPHA]
        scale = self.registers[THRESH_SCALE] & 0xFF
        shift = self.registers[THRESH_SCALE] >> 8
        toffset = self.registers[THRESH_OFFSET]
        edge_thresh = self.registers[EDGE_THRESH]
        count = self.frame_count
        half = self.n_regions // 2
        regions = [Region() for _ in range(self.n_regions)]
        column_taps = [tap_axis(c, ox, COLUMNS) for c in range(COLUMNS)]
        events = result.events

        for r, line in enumerate(samples):
            y0, fy, row_clamped = tap_axis(r, oy, rows)
            upper = source[y0]
            lower = source[y0 + 1]
            band = half if r >= rows // 2 else 0
            out = target[r]
            for c, p in enumerate(line):
                x0, fx, column_clamped = column_taps[c]
                cell = edge_cell(upper[x0], upper[x0 + 1], lower[x0], lower[x0 + 1], fx, fy)
                b = interpolate(*cell)
                ix, iy = gradients(*cell)
                difference = (p << 2) - b
                event = difference > threshold(b, scale, shift, toffset)
                base = b if resample else nearest_tap(*cell[:4], nearest_second(fx), nearest_second(fy))
                out[c] = updated_background(base, difference, alpha, event, row_clamped or column_clamped)
                if event:
                    events.append(event_word(r, c, count, difference, b))

                if row_clamped or column_clamped:
                    result.clamped_pixels += 1
                    continue
                region = regions[band + self.column_region[c]]
                if abs(ix) + abs(iy) > edge_thresh:
                    region.edge = True
                if p == PIXEL_MAX:
                    region.saturated = True
                if event:
                    region.event = True
                sx = clip(ix, -SUM_CLIP, SUM_CLIP)
                sy = clip(iy, -SUM_CLIP, SUM_CLIP)
                st = clip(difference, -SUM_CLIP, SUM_CLIP)
                sums = region.sums
                sums[0] += sx * sx
                sums[1] += sy * sy
                sums[2] += sx * sy
                sums[3] += sx * st
                sums[4] += sy * st
                region.pixels += 1
                result.accumulated_pixels += 1

        for region in regions:
            for total in region.sums:
                assert -(1 << 39) <= total < (1 << 39), "region sum outside 40 bits"
        result.regions = regions
        return phase

    def _solve(self, result):
        result.solved = True
        self.kept = sum(1 << k for k, region in enumerate(result.regions) if region.kept)
        totals = [0] * 5
        for region in result.regions:
            if region.kept:
                totals = [a + b for a, b in zip(totals, region.sums)]
        for total in totals:
            assert -(1 << 43) <= total < (1 << 43), "solve total outside 44 bits"
        shift = solve(totals, self.registers[DET_MIN]) if self.kept else None
        if shift is None:
            self.solve_rejected = 1
            self.offset = list(self.drift)
            return
        result.shift = shift
        self.solve_rejected = 0
        alpha = self.registers[ALPHA]
        for axis in range(2):
            self.offset[axis], self.drift[axis] = self.offset_rule(
                self.offset[axis], self.drift[axis], shift[axis], alpha)

    # Background inspection

    def background(self, copy):
        """Copy 0 (A) or 1 (B) as rows of 16-bit values in pixel coordinates."""
        return self.copies[copy]

    def read_copy(self):
        return self.write_copy ^ 1
