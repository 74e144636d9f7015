#!/usr/bin/env python3
"""Model checks for design-review findings 3 (tap clamp), 5 (drift settling), 7 (region decode), M1 and the solve's gain."""

import copy
import multiprocessing
import os
import sys

import numpy as np

import gen_cases as gc
import nardoo_model as nm

DRIFT_TARGET = (8, 0)
STUDY_PROCESSES = 8


# Finding 3: tap clamp at the largest offsets

def unclamped(position, offset, size):
    return 0 <= position * 32 + offset <= (size - 1) * 32


def check_tap_axis(size):
    """Failures of one tap axis at every offset, and the cells its taps start at."""
    failures = []
    cells = set()
    for offset in range(nm.OFFSET_MIN, nm.OFFSET_MAX + 1):
        for position in range(size):
            index, weight, clamped = nm.tap_axis(position, offset, size)
            coordinate = position * 32 + offset
            where = f"size {size} offset {offset} position {position}: index {index} weight {weight}"
            cells.add(index)
            if not 0 <= index <= size - 2:
                failures.append(where + ", outside the axis")
            elif clamped == unclamped(position, offset, size):
                failures.append(where + f", clamp flag {clamped}")
            elif clamped:
                edge = 0 if coordinate < 0 else size - 2
                if index != edge or not -32 <= weight <= 64 or weight != nm.clip(coordinate - 32 * edge, -32, 64):
                    failures.append(where + ", not the edge cell extrapolated by up to one pixel")
            elif not 0 <= weight <= 32 or index * 32 + weight != coordinate:
                failures.append(where + ", tap moved")
            elif weight == 0 and index > 0 and position % 2:
                failures.append(where + ", odd position on the upper cell")
            elif weight == 32 and index < size - 2 and not position % 2:
                failures.append(where + ", even position on the lower cell")
    return failures, cells


def last_word(rows):
    return ((rows - 1) // 2) * 32 + nm.COLUMNS // 8 - 1


def check_memory_map():
    failures = []
    locations = {}
    for row in range(nm.MAX_ROWS):
        for column in range(nm.COLUMNS):
            location = nm.memory_location(row, column)
            bank, word, lane = location
            expected = (2 * (row % 2) + column % 2, (row // 2) * 32 + column // 8, (column // 2) % 4)
            if location != expected:
                failures.append(f"pixel ({row}, {column}) at bank {bank} word {word} lane {lane}")
            if not (0 <= bank < 4 and 0 <= word < 2048 and 0 <= lane < 4):
                failures.append(f"pixel ({row}, {column}) outside the macros")
            locations[row, column] = location

    # one location per pixel, every R
    for rows in range(nm.MIN_ROWS, nm.MAX_ROWS + 1):
        used = {locations[row, column] for row in range(rows) for column in range(nm.COLUMNS)}
        if len(used) != rows * nm.COLUMNS:
            failures.append(f"R {rows}: memory map is not one to one ({len(used)} locations)")
        if max(word for _, word, _ in used) > last_word(rows):
            failures.append(f"R {rows}: pixels beyond word {last_word(rows)}")
    return failures


def check_taps_in_memory(cells):
    """The four taps of every cell that some offset and R reads lie in four banks, below R's last word."""
    failures = []
    columns = cells[nm.COLUMNS]
    rows_read = set().union(*(cells[rows] for rows in range(nm.MIN_ROWS, nm.MAX_ROWS + 1)))
    for y0 in sorted(rows_read):
        for x0 in sorted(columns):
            taps = [(y0, x0), (y0, x0 + 1), (y0 + 1, x0), (y0 + 1, x0 + 1)]
            banks = [nm.memory_location(y, x)[0] for y, x in taps]
            if len(set(banks)) != 4:
                failures.append(f"cell ({y0}, {x0}): taps {taps} in banks {banks}")

    # the lowest cell of each R
    for rows in range(nm.MIN_ROWS, nm.MAX_ROWS + 1):
        y0 = max(cells[rows])
        word = max(nm.memory_location(y, x)[1] for y in (y0, y0 + 1) for x in columns | {x + 1 for x in columns})
        if y0 + 1 >= rows or word > last_word(rows):
            failures.append(f"R {rows}: cell row {y0} reads word {word}, last word {last_word(rows)}")
    return failures


def check_clamped_out_of_sums(rows, offset_x, offset_y):
    failures = []
    scene = gc.Scene(seed=505, texture=150.0)
    model = nm.NardooModel()
    model.write(nm.ROW_COUNT, rows)
    model.write(nm.OFFSET_X, offset_x & 0x3FF)
    model.write(nm.OFFSET_Y, offset_y & 0x3FF)
    model.run_frame(scene_pixels(scene, 0, rows, []))

    # saturated pixels on every border, so clamped ones would flag their regions
    border = [(row, column) for row in range(rows) for column in range(nm.COLUMNS)
              if row in (0, rows - 1) or column in (0, nm.COLUMNS - 1)]
    result = model.run_frame(scene_pixels(scene, 1, rows, border))

    expected = [0] * model.n_regions
    saturated = [False] * model.n_regions
    for row in range(rows):
        for column in range(nm.COLUMNS):
            if unclamped(row, offset_y, rows) and unclamped(column, offset_x, nm.COLUMNS):
                region = nm.region_of(row, column, rows, model.n_regions)
                expected[region] += 1
                saturated[region] |= (row, column) in border
    counted = [region.pixels for region in result.regions]
    flagged = [region.saturated for region in result.regions]
    if counted != expected:
        failures.append(f"R {rows} offsets ({offset_x}, {offset_y}): accumulated {counted}, expected {expected}")
    if flagged != saturated:
        failures.append(f"R {rows} offsets ({offset_x}, {offset_y}): saturated flags {flagged}, "
                        f"expected {saturated}")
    if sum(expected) == 0 and (not result.solve_rejected or result.offset != (offset_x, offset_y)):
        failures.append(f"R {rows} offsets ({offset_x}, {offset_y}): empty sums gave "
                        f"rejected {result.solve_rejected}, offset {result.offset}")
    return failures, sum(expected), result.clamped_pixels


def scene_pixels(scene, index, rows, saturated):
    rng = np.random.default_rng(index)
    level = np.rint(scene.frame(index, rows)).astype(np.int64)
    level += rng.integers(-gc.NOISE, gc.NOISE + 1, size=level.shape)
    for row, column in saturated:
        level[row, column] = nm.PIXEL_MAX
    return [[int(value) for value in line] for line in level]


def pool_map(function, jobs):
    with multiprocessing.Pool(min(STUDY_PROCESSES, os.cpu_count() or 1)) as pool:
        return pool.map(function, jobs)


def finding_3():
    failures = []
    sizes = list(range(nm.MIN_ROWS, nm.MAX_ROWS + 1)) + [nm.COLUMNS]
    cells = {}
    for size, (found, used) in zip(sizes, pool_map(check_tap_axis, sizes)):
        failures += found
        cells[size] = used
    failures += check_memory_map()
    failures += check_taps_in_memory(cells)
    print(f"  tap axes of R {nm.MIN_ROWS}..{nm.MAX_ROWS} and of the {nm.COLUMNS} columns at offsets "
          f"{nm.OFFSET_MIN}..{nm.OFFSET_MAX}; banks of every 2x2 cell read")

    # (0, 0) clamps nothing; (-45, 37) clamps two columns on the left and two rows at the bottom
    offsets = [(offset_x, offset_y) for offset_x in (nm.OFFSET_MAX, nm.OFFSET_MIN)
               for offset_y in (nm.OFFSET_MAX, nm.OFFSET_MIN)] + [(0, 0), (-45, 37)]
    for rows in (16, 128):
        for offset_x, offset_y in offsets:
            found, accumulated, clamped = check_clamped_out_of_sums(rows, offset_x, offset_y)
            failures += found
            print(f"  R {rows:3d} offsets ({offset_x:+d}, {offset_y:+d}): "
                  f"{clamped} pixels clamped, {accumulated} accumulated")
    return failures


# Finding 5: steady drift of 0.25 px per frame

def drift_run(frames, alpha, rule):
    scene = gc.drift_scene()
    case = gc.Case("drift", rows=32, frames=frames, scene=scene)
    model = nm.NardooModel(offset_rule=rule)
    model.write(nm.ROW_COUNT, 32)
    model.write(nm.ALPHA, alpha)
    rng = np.random.default_rng(scene.seed + 7)
    return [model.run_frame(gc.render(case, index, rng)) for index in range(frames)]


def settled_from(results):
    """First frame from which every solve gives zero and the offset stays on the drift."""
    first = None
    for result in results:
        on_target = result.shift == (0, 0) and result.offset == DRIFT_TARGET
        if on_target and first is None:
            first = result.index
        elif not on_target:
            first = None
    return first


def print_residuals(label, results):
    print(f"  {label}: frame, solved e (1/32 px), applied offset after the frame, o_x - 8")
    line = []
    for result in results[1:]:
        shift = "rej" if result.shift is None else f"{result.shift[0]:+d},{result.shift[1]:+d}"
        line.append(f"{result.index}:{shift}|{result.offset[0]:+d},{result.offset[1]:+d}|"
                    f"{result.offset[0] - DRIFT_TARGET[0]:+d}")
        if len(line) == 8:
            print("    " + "  ".join(line))
            line = []
    if line:
        print("    " + "  ".join(line))


def finding_5():
    failures = []

    results = drift_run(40, 6, nm.drift_update)
    print_residuals("drift estimate, alpha 6", results)
    first = settled_from(results)
    if first is None or first > 4:
        failures.append(f"drift estimate at alpha 6 did not settle by frame 4 (settled from {first})")

    results = drift_run(40, 6, nm.plain_update)
    print_residuals("plain o' = o + e, alpha 6", results)
    swing = max(abs(result.offset[0] - DRIFT_TARGET[0]) for result in results[20:])
    if settled_from(results) is not None or swing < 2:
        failures.append(f"plain update settled (swing {swing} in frames 20..39)")

    return failures


def drift_long_run():
    failures = []
    # A bias in the stored background builds up over about 2^alpha frames, so the runs are long.
    for alpha in (4, 6):
        results = drift_run(160, alpha, nm.drift_update)
        misses = [result for result in results[4:]
                  if result.shift != (0, 0) or result.offset != DRIFT_TARGET]
        if misses:
            worst_offset = max(max(abs(result.offset[0] - DRIFT_TARGET[0]),
                                   abs(result.offset[1] - DRIFT_TARGET[1])) for result in misses)
            worst_shift = max(max(abs(result.shift[0]), abs(result.shift[1])) for result in misses)
            failures.append(f"drift estimate at alpha {alpha} leaves the target in {len(misses)} of "
                            f"frames 4..159, first at frame {misses[0].index}, largest solved "
                            f"residual {worst_shift}/32 px, largest offset error {worst_offset}/32 px")
        else:
            print(f"  drift estimate, alpha {alpha}: on target in frames 4..159")
    return failures


# Frame twin for long runs
# The same normal frame as NardooModel in numpy, with the tap table, the grid
# phase, the write selectors, the solve and the offset update taken from the
# model. twin_agrees() holds it to the model bit for bit.

def write_selectors():
    """Which of the base, the whole step and the blend the model writes, by event and clamp."""
    base, difference, alpha = 1000, 3000, 2
    names = {base: "base", base + difference: "step", base + (difference >> alpha): "blend"}
    table = {}
    for event in (False, True):
        for clamped in (False, True):
            value = nm.updated_background(base, difference, alpha, event, clamped)
            table[event, clamped] = names[value]
    return table


def edge_cells(b00, b01, b10, b11, fx, fy):
    """nm.edge_cell over whole arrays."""
    def beyond(inner, edge):
        return np.clip(2 * edge - inner, 0, 0xFFFF)

    low, high = fx < 0, fx > 32
    b00, b01, b10, b11 = (np.where(high, b01, b00),
                          np.where(low, beyond(b01, b00), np.where(high, beyond(b00, b01), b01)),
                          np.where(high, b11, b10),
                          np.where(low, beyond(b11, b10), np.where(high, beyond(b10, b11), b11)))
    fx = np.where(low, -fx, np.where(high, fx - 32, fx))
    low, high = fy < 0, fy > 32
    b00, b01, b10, b11 = (np.where(high, b10, b00),
                          np.where(high, b11, b01),
                          np.where(low, beyond(b10, b00), np.where(high, beyond(b00, b10), b10)),
                          np.where(low, beyond(b11, b01), np.where(high, beyond(b01, b11), b11)))
    fy = np.where(low, -fy, np.where(high, fy - 32, fy))
    return b00, b01, b10, b11, fx, fy


class FrameTwin:
    def __init__(self, rows, alpha, offset=(0, 0), n_regions=8):
        self.rows = rows
        self.alpha = alpha
        self.offset = list(offset)
        self.drift = list(offset)
        self.phase = [0, 0]
        self.n_regions = n_regions
        defaults = nm.RESET_VALUES
        self.scale = defaults[nm.THRESH_SCALE] & 0xFF
        self.shift = defaults[nm.THRESH_SCALE] >> 8
        self.toffset = defaults[nm.THRESH_OFFSET]
        self.edge_thresh = defaults[nm.EDGE_THRESH]
        self.det_min = defaults[nm.DET_MIN]
        self.selectors = write_selectors()
        band = np.where(np.arange(rows) >= rows // 2, n_regions // 2, 0)
        self.region = band[:, None] + np.array(nm.region_column_table(n_regions))[None, :]
        self.store = None
        self.used = None
        self.kept = None

    @staticmethod
    def taps(size, offset):
        index, weight, clamped = zip(*(nm.tap_axis(position, offset, size) for position in range(size)))
        return np.array(index), np.array(weight), np.array(clamped)

    def load(self, pixels):
        self.store = np.asarray(pixels, dtype=np.int64) << 2
        self.offset = list(self.drift)
        self.phase = [0, 0]

    def run(self, pixels):
        """One normal frame with the solve; returns (events, clamped, shift)."""
        p = np.asarray(pixels, dtype=np.int64)
        p16 = p << 2
        resample = any(nm.whole_offset(offset, phase) for offset, phase in zip(self.offset, self.phase))
        read_x, read_y = (offset + phase for offset, phase in zip(self.offset, self.phase))
        phase = [0, 0] if resample else [nm.grid_phase(read_x), nm.grid_phase(read_y)]
        y0, fy, row_clamped = self.taps(self.rows, read_y)
        x0, fx, column_clamped = self.taps(nm.COLUMNS, read_x)

        # 2x2 cell
        y0, fy, x0, fx = y0[:, None], fy[:, None], x0[None, :], fx[None, :]
        source = self.store
        second_x = np.where(fx < 0, fx < -16, np.where(fx > 32, fx >= 48, fx >= 16))
        second_y = np.where(fy < 0, fy < -16, np.where(fy > 32, fy >= 48, fy >= 16))
        b00, b01, b10, b11, fx, fy = edge_cells(source[y0, x0], source[y0, x0 + 1], source[y0 + 1, x0],
                                                source[y0 + 1, x0 + 1], fx, fy)

        # shifted background and gradients
        top = b00 * (32 - fx) + b01 * fx
        bottom = b10 * (32 - fx) + b11 * fx
        b = (top * (32 - fy) + bottom * fy + 512) >> 10
        ix = ((b01 - b00) * (32 - fy) + (b11 - b10) * fy) >> 5
        iy = ((b10 - b00) * (32 - fx) + (b11 - b01) * fx) >> 5
        difference = p16 - b
        event = difference > ((b * self.scale) >> self.shift) + self.toffset
        clamped = row_clamped[:, None] | column_clamped[None, :]

        # background write
        nearest = np.where(second_y, np.where(second_x, b11, b10), np.where(second_x, b01, b00))
        base = b if resample else nearest
        choices = {"base": base, "step": base + difference, "blend": base + (difference >> self.alpha)}
        written = np.zeros_like(p16)
        for (is_event, is_clamped), name in self.selectors.items():
            mask = (event == is_event) & (clamped == is_clamped)
            written = np.where(mask, choices[name], written)
        self.store = np.clip(written, 0, 0xFFFF)

        # region flags and sums
        used = ~clamped
        self.used = used
        region = self.region[used]
        flagged = (np.abs(ix) + np.abs(iy) > self.edge_thresh) | (p == nm.PIXEL_MAX) | event
        flags = np.bincount(region, weights=flagged[used], minlength=self.n_regions) > 0
        self.kept = sum(1 << k for k in range(self.n_regions) if not flags[k])
        kept = ~flags[region]
        sx = np.clip(ix, -nm.SUM_CLIP, nm.SUM_CLIP)[used][kept]
        sy = np.clip(iy, -nm.SUM_CLIP, nm.SUM_CLIP)[used][kept]
        st = np.clip(difference, -nm.SUM_CLIP, nm.SUM_CLIP)[used][kept]
        totals = [int(np.dot(a, c)) for a, c in ((sx, sx), (sy, sy), (sx, sy), (sx, st), (sy, st))]
        shift = nm.solve(totals, self.det_min) if not flags.all() else None
        if shift is None:
            self.offset = list(self.drift)
        else:
            for axis in range(2):
                self.offset[axis], self.drift[axis] = nm.drift_update(
                    self.offset[axis], self.drift[axis], shift[axis], self.alpha)
        self.phase = phase
        return event, clamped, shift


# Seed 3 is left out because its base of 2,014 lets the waves fall below zero.
FINE_SEEDS = (1, 2, 4, 5, 6, 7, 8, 9)
FINE_NOISE = 4


class TextureScene:
    """A sum of cosine waves, shifted by drift pixels per frame like gc.Scene."""

    def __init__(self, seed, base, waves, drift=(0.0, 0.0), noise=gc.NOISE):
        self.seed = seed
        self.base = base
        self.waves = waves
        self.drift = drift
        self.noise = noise

    def frame(self, index, rows):
        y, x = np.mgrid[0:rows, 0:nm.COLUMNS].astype(float)
        x += index * self.drift[0]
        y += index * self.drift[1]
        level = np.full(y.shape, self.base)
        for kx, ky, amplitude, phase in self.waves:
            level += amplitude * np.cos(2.0 * np.pi * (kx * x + ky * y) + phase)
        return level


def fine_scene(seed, drift):
    """Twelve waves of 12 to 60 px in random directions, 175 to 525 counts each."""
    rng = np.random.default_rng(seed)
    base = rng.uniform(1500.0, 7500.0)
    waves = []
    for _ in range(12):
        wavelength = rng.uniform(12.0, 60.0)
        angle = rng.uniform(0.0, 2.0 * np.pi)
        amplitude = rng.uniform(175.0, 525.0)
        phase = rng.uniform(0.0, 2.0 * np.pi)
        waves.append((np.cos(angle) / wavelength, np.sin(angle) / wavelength, amplitude, phase))
    return TextureScene(seed, base, waves, drift, FINE_NOISE)


def scene_frames(scene, rows, count):
    """The frames that gc.render gives for a case without spots, as arrays."""
    # gen_cases scenes carry no noise level of their own and take gc.NOISE
    noise = getattr(scene, "noise", gc.NOISE)
    rng = np.random.default_rng(scene.seed + 7)
    frames = []
    for index in range(count):
        level = np.rint(scene.frame(index, rows)).astype(np.int64)
        level += rng.integers(-noise, noise + 1, size=level.shape)
        if level.max() > nm.PIXEL_MAX or level.min() < 0:
            raise ValueError(f"scene {scene.seed} frame {index} leaves the 14-bit range")
        frames.append(level)
    return frames


def twin_run(scene, rows, count, alpha, offset=(0, 0), frames=None):
    twin = FrameTwin(rows, alpha, offset)
    frames = scene_frames(scene, rows, count) if frames is None else frames
    twin.load(frames[0])
    results = [(None, None, None, tuple(twin.offset), tuple(twin.drift))]
    for pixels in frames[1:]:
        event, clamped, shift = twin.run(pixels)
        results.append((event, clamped, shift, tuple(twin.offset), tuple(twin.drift)))
    return results, twin


def twin_agrees():
    failures = []
    scenes = (("drift", gc.drift_scene(), 32, 6, (0, 0)),
              ("cloud", cloud_scene(32), 32, 6, (8, 0)),
              ("drift -y", gc.Scene(seed=241, drift=(0.0, -0.25)), 32, 3, (0, -8)),
              ("fine +y", fine_scene(FINE_SEEDS[0], (0.0, 0.25)), 128, 5, (0, 8)),
              ("fine -x, clamped", fine_scene(FINE_SEEDS[1], (-0.25, 0.0)), 16, 4, (-45, 37)),
              ("coarse, far offsets", gc.Scene(seed=223, drift=(0.25, -0.25)), 64, 5, (300, -200)),
              ("whole pixels", gc.Scene(seed=202, drift=(1.0, -1.0)), 32, 4, (40, -24)))
    frame_count = 12
    resampled = 0

    # Saturated pixels that are clamped in their frame (column 255 in frame 3, column 0 and
    # row 15 in frame 4) flag no region there; the one in row 13 of frame 9 flags region 7.
    saturated = {"fine -x, clamped": {3: [(5, 255)], 4: [(5, 0), (15, 100)], 9: [(13, 200)]}}

    for name, scene, rows, alpha, offset in scenes:
        frames = scene_frames(scene, rows, frame_count)
        for index, pixels in saturated.get(name, {}).items():
            for row, column in pixels:
                frames[index][row, column] = nm.PIXEL_MAX
        model = nm.NardooModel()
        model.write(nm.ROW_COUNT, rows)
        model.write(nm.ALPHA, alpha)
        model.write(nm.OFFSET_X, offset[0] & 0x3FF)
        model.write(nm.OFFSET_Y, offset[1] & 0x3FF)
        model.run_frame([[int(value) for value in line] for line in frames[0]])
        twin = FrameTwin(rows, alpha, offset)
        twin.load(frames[0])
        for index, pixels in enumerate(frames[1:], start=1):
            result = model.run_frame([[int(value) for value in line] for line in pixels])
            resampled += any(nm.whole_offset(offset, phase) for offset, phase in zip(twin.offset, twin.phase))
            event, clamped, shift = twin.run(pixels)
            model_events = sorted(((word >> 57) & 0x7F, (word >> 49) & 0xFF) for word in result.events)
            twin_events = sorted(zip(*np.nonzero(event)))
            model_pixels = [region.pixels for region in result.regions]
            twin_pixels = np.bincount(twin.region[twin.used], minlength=twin.n_regions).tolist()
            if (model_events != twin_events or result.clamped_pixels != int(clamped.sum())
                    or model_pixels != twin_pixels or result.kept != twin.kept or result.shift != shift
                    or result.offset != tuple(twin.offset) or result.drift != tuple(twin.drift)
                    or model.phase != twin.phase):
                failures.append(f"{name} frame {index}: model {len(model_events)} events, "
                                f"{result.clamped_pixels} clamped, pixels {model_pixels}, kept {result.kept:03x}, "
                                f"e {result.shift}, o {result.offset}, v {result.drift}, phase {model.phase}; "
                                f"twin {len(twin_events)} events, {int(clamped.sum())} clamped, "
                                f"pixels {twin_pixels}, kept {twin.kept:03x}, e {shift}, o {tuple(twin.offset)}, "
                                f"v {tuple(twin.drift)}, phase {twin.phase}")
                break
        if not np.array_equal(np.array(model.background(model.read_copy())[:rows]), twin.store):
            failures.append(f"{name}: backgrounds differ after {frame_count} frames")
    if failures:
        print("  twin disagrees")
    else:
        print(f"  twin and model agree on {len(scenes)} scenes of {frame_count} frames, {resampled} frames "
              f"resampling (events, clamped pixels, pixels per region, kept regions, e, o, v, phase, background)")
    if not resampled:
        failures.append("no frame of the scenes resamples the background")
    return failures


# Row M1: clamped event pixels and the drift study

def cloud_scene(rows, drift=0.25, seed=707):
    """A flat, faint texture and a bright cloud whose sharp rim reaches the leading (right) border."""
    radius = 8.0
    return gc.Scene(seed=seed, texture=300.0, drift=(drift, 0.0),
                    blobs=[(4000.0, rows / 2 - 0.5, nm.COLUMNS + radius + 0.25, radius, 0.6)])


def cloud_inside(scene, rows, index, margin):
    """Pixels more than margin pixels inside the cloud's rim in frame index."""
    _, row, column, radius, _ = scene.blobs[0]
    y, x = np.mgrid[0:rows, 0:nm.COLUMNS].astype(float)
    return np.hypot(y - row, x + index * scene.drift[0] - column) < radius - margin


def clamped_event():
    failures = []
    rows = 32
    frames = 48
    scene = cloud_scene(rows)
    results, _ = twin_run(scene, rows, frames, 6, offset=(8, 0))
    inside = 0
    clamped_events = 0
    border_events = 0
    per_frame = []
    for index, (event, clamped, _, _, _) in enumerate(results[1:], start=1):
        inside += int((event & cloud_inside(scene, rows, index, 3.0)).sum())
        clamped_events += int((event & clamped).sum())
        border_events += int(event[:, -16:].sum())
        per_frame.append(int(event.sum()))
    total = sum(per_frame)
    print(f"  cloud entering at the right border, R {rows}, alpha 6, 0.25 px per frame, {frames} frames: "
          f"{total} events, {clamped_events} at clamped pixels, {border_events} in the last 16 columns, "
          f"{inside} more than 3 px inside the rim")
    print(f"  events per frame: {' '.join(str(count) for count in per_frame)}")
    if inside:
        failures.append(f"{inside} events inside the entering cloud: its clamped pixels left the background stale")

    # A flash on a clamped pixel is written into the background under the clamp
    # rule. The cost is printed, not judged. The taps are read at 8, 16, -8 and 0
    # in turn, so column 255 is clamped in frames 1, 2, 5, 6 and so on.
    flash = 5
    flat = gc.Scene(seed=707, texture=300.0, drift=(0.25, 0.0))
    plain = scene_frames(flat, rows, 24)
    flashed = [pixels.copy() for pixels in plain]
    flashed[flash][16, 255] += 3000
    quiet, quiet_twin = twin_run(flat, rows, 24, 6, (8, 0), plain)
    lit, lit_twin = twin_run(flat, rows, 24, 6, (8, 0), flashed)
    seen = bool(lit[flash][0][16, 255])
    moved = max(max(abs(a - b) for a, b in zip(one[3], other[3]))
                for one, other in zip(lit[flash:], quiet[flash:]))
    left = int(np.abs(lit_twin.store - quiet_twin.store).max())
    print(f"  flash of 3000 counts on clamped pixel (16, 255) in frame {flash}: event {seen}, offsets moved by "
          f"up to {moved}/32 px over frames {flash}..23, background still off by {left} (16-bit) in frame 23")
    if not lit[flash][1][16, 255]:
        failures.append(f"pixel (16, 255) is not clamped in frame {flash}")
    if not seen:
        failures.append("the flash on a clamped pixel was not an event")
    return failures


STUDY_FRAMES = 200
STUDY_TAIL = 10
STUDY_SEEDS = (202, 211, 223, 241)
STUDY_DIRECTIONS = (("+x", (0.25, 0.0)), ("-x", (-0.25, 0.0)), ("+y", (0.0, 0.25)), ("-y", (0.0, -0.25)))
STUDY_ALPHAS = range(2, 8)
TEXTURES = (("coarse", STUDY_SEEDS, "gen_cases scenes, four waves of 24 to 64 px"),
            ("fine", FINE_SEEDS, "twelve waves of 12 to 60 px, 175 to 525 counts, noise +-4"))


def study_scene(texture, seed, drift):
    return gc.Scene(seed=seed, drift=drift) if texture == "coarse" else fine_scene(seed, drift)


def study_runs(job):
    """All alphas of one scene, R and direction.

    Each run gives (alpha, first miss, frames missed, worst error, late events, rejected at the end).
    """
    texture, seed, rows, name = job
    drift = dict(STUDY_DIRECTIONS)[name]
    target = (round(drift[0] * 32), round(drift[1] * 32))
    scene = study_scene(texture, seed, drift)
    frames = scene_frames(scene, rows, STUDY_FRAMES)
    runs = []
    for alpha in STUDY_ALPHAS:
        results, _ = twin_run(scene, rows, STUDY_FRAMES, alpha, frames=frames)
        misses = [(index, offset) for index, (_, _, shift, offset, _) in enumerate(results)
                  if index >= 4 and (shift != (0, 0) or offset != target)]
        worst = max((max(abs(offset[0] - target[0]), abs(offset[1] - target[1])) for _, offset in misses),
                    default=0)
        events = sum(int(event.sum()) for event, _, _, _, _ in results[4:])
        rejected = all(shift is None for _, _, shift, _, _ in results[-STUDY_TAIL:])
        runs.append((alpha, misses[0][0] if misses else None, len(misses), worst, events, rejected))
    return job, runs


def drift_study():
    """0.25 px per frame along each axis and sign, alpha 2..7, R 32 and 128, coarse and fine texture."""
    failures = []
    jobs = [(texture, seed, rows, name) for texture, seeds, _ in TEXTURES for rows in (32, 128)
            for name, _ in STUDY_DIRECTIONS for seed in seeds]
    outcomes = pool_map(study_runs, jobs)

    table = {}
    for (texture, seed, rows, name), runs in outcomes:
        for alpha, first, missed, worst, events, rejected in runs:
            cell = table.setdefault((texture, rows, alpha, name), [0, 0, 0, 0, 0, 0])
            cell[0] += bool(missed)
            cell[1] += missed
            cell[2] = max(cell[2], worst)
            cell[3] += bool(events)
            cell[4] += events
            cell[5] += rejected
            if missed:
                failures.append((worst, f"{texture} seed {seed} R {rows} alpha {alpha} {name}: {missed} frames off "
                                        f"target from frame {first}, offset error up to {worst}/32 px"))
            if rejected:
                failures.append((worst, f"{texture} seed {seed} R {rows} alpha {alpha} {name}: every solve of the "
                                        f"last {STUDY_TAIL} frames rejected"))

    for texture, seeds, description in TEXTURES:
        print(f"  {texture} texture, seeds {', '.join(str(seed) for seed in seeds)} ({description})")
        print(f"  runs off target / frames off target / largest offset error (1/32 px), "
              f"frames 4..{STUDY_FRAMES - 1}")
        print("  R    alpha  " + "  ".join(f"{name:>9s}" for name, _ in STUDY_DIRECTIONS))
        for rows in (32, 128):
            for alpha in STUDY_ALPHAS:
                cells = [table[texture, rows, alpha, name][:3] for name, _ in STUDY_DIRECTIONS]
                print(f"  {rows:3d}  {alpha:5d}  " + "  ".join(f"{'%d/%d/%d' % tuple(cell):>9s}" for cell in cells))

    # worst case, events and rejected solves by texture and R
    for texture, seeds, _ in TEXTURES:
        for rows in (32, 128):
            cells = {key[2:]: cell for key, cell in table.items() if key[:2] == (texture, rows)}
            runs, frames, _, event_runs, events, rejected = (sum(column) for column in zip(*cells.values()))
            worst = max(cell[2] for cell in cells.values())
            alphas = ", ".join(str(alpha) for alpha in STUDY_ALPHAS
                               if any(cells[alpha, name][3] for name, _ in STUDY_DIRECTIONS))
            print(f"  {texture} R {rows:3d}: {runs} of {len(cells) * len(seeds)} runs off target in {frames} frames, "
                  f"worst offset error {worst}/32 px; {event_runs} runs with events in frames "
                  f"4..{STUDY_FRAMES - 1}{f' (alpha {alphas})' if alphas else ''}, {events} events; "
                  f"{rejected} runs with every solve of frames {STUDY_FRAMES - STUDY_TAIL}..{STUDY_FRAMES - 1} rejected")

    # largest misses first, since only the first few are printed
    return [failure for _, failure in sorted(failures, key=lambda failure: -failure[0])]


# Solve gain on fine texture

GAIN_FRAMES = 100
# A step of 16/32 px puts the gain on a grid of 1/16, since e is a whole count
GAIN_STEP = 16
GAIN_LIMITS = (0.75, 1.25)
GAIN_ALPHAS = (6, 7)
GAIN_DIRECTIONS = (("+x", (0.25, 0.0)), ("+y", (0.0, 0.25)))


def gain_runs(job):
    """Gains of one fine scene and direction: (alpha, axis name, offset before the step, e, gain)."""
    seed, name = job
    drift = dict(GAIN_DIRECTIONS)[name]
    along = 0 if drift[0] else 1
    target = (round(drift[0] * 32), round(drift[1] * 32))
    scene = fine_scene(seed, drift)
    frames = scene_frames(scene, 128, GAIN_FRAMES + 2)
    runs = []
    for alpha in GAIN_ALPHAS:
        _, twin = twin_run(scene, 128, GAIN_FRAMES + 1, alpha, frames=frames[:GAIN_FRAMES + 1])
        settled = tuple(twin.offset)
        for axis_name, axis in (("along", along), ("across", 1 - along)):
            stepped = copy.deepcopy(twin)
            stepped.offset[axis] += GAIN_STEP
            misalignment = target[axis] - stepped.offset[axis]
            _, _, shift = stepped.run(frames[GAIN_FRAMES + 1])
            gain = None if shift is None else shift[axis] / misalignment
            runs.append((alpha, axis_name, settled, shift, gain))
    return job, runs


def solve_gain():
    failures = []
    jobs = [(seed, name) for name, _ in GAIN_DIRECTIONS for seed in FINE_SEEDS]
    gains = {"along": [], "across": []}
    settled_runs = set()
    for (seed, name), runs in pool_map(gain_runs, jobs):
        target = tuple(round(speed * 32) for speed in dict(GAIN_DIRECTIONS)[name])
        for alpha, axis_name, settled, shift, gain in runs:
            if settled == target:
                settled_runs.add((seed, name, alpha))
            where = f"seed {seed} alpha {alpha} {name}, offset {settled} moved {axis_name} the drift"
            if gain is None:
                failures.append(f"{where}: solve rejected")
                continue
            gains[axis_name].append(gain)
            if not GAIN_LIMITS[0] <= gain <= GAIN_LIMITS[1]:
                failures.append(f"{where}: e {shift}, gain {gain:.2f}")

    print(f"  fine seeds {', '.join(str(seed) for seed in FINE_SEEDS)}, R 128, alpha "
          f"{' and '.join(str(alpha) for alpha in GAIN_ALPHAS)}, drift +x and +y: {len(settled_runs)} of "
          f"{len(jobs) * len(GAIN_ALPHAS)} runs on target after {GAIN_FRAMES} frames, then the offset "
          f"moved by +{GAIN_STEP}/32 px")
    for axis_name, values in gains.items():
        if values:
            print(f"  e / misalignment {axis_name} the drift, {len(values)} steps: "
                  f"{min(values):.2f} to {max(values):.2f}")
    every = gains["along"] + gains["across"]
    if every:
        print(f"  smallest gain {min(every):.2f}, largest {max(every):.2f} "
              f"(limits {GAIN_LIMITS[0]:.2f} to {GAIN_LIMITS[1]:.2f})")
    return failures


# Review rows E5 and E6: a standing phase and sensor noise

NOISE_SEEDS = (3, 4)
NOISE_SIGMA = 30.0
NOISE_ALPHAS = (0, 2, 4, 6)
NOISE_FRAMES = 60


def noisy_scene(seed, drift):
    """Eight waves of 6 to 40 px, 160 counts each, on 8,000 counts, with Gaussian noise added per frame."""
    rng = np.random.default_rng(seed)
    waves = []
    for _ in range(8):
        wavelength = rng.uniform(6.0, 40.0)
        angle = rng.uniform(0.0, 2.0 * np.pi)
        phase = rng.uniform(0.0, 2.0 * np.pi)
        waves.append((np.cos(angle) / wavelength, np.sin(angle) / wavelength, 160.0, phase))
    return TextureScene(seed, 8000.0, waves, drift, 0)


def noisy_frames(scene, rows, count, stop=None):
    """Frames of the scene with Gaussian noise; from frame stop on the scene stands still."""
    rng = np.random.default_rng(scene.seed + 11)
    frames = []
    for index in range(count):
        level = scene.frame(index if stop is None else min(index, stop), rows)
        level = level + rng.normal(0.0, NOISE_SIGMA, size=level.shape)
        frames.append(np.clip(np.rint(level), 0, nm.PIXEL_MAX).astype(np.int64))
    return frames


def standing_runs(job):
    seed, alpha = job
    scene = noisy_scene(seed, (0.25, 0.0))
    frames = noisy_frames(scene, 128, 140, stop=22)
    twin = FrameTwin(128, alpha)
    twin.load(frames[0])
    kept = []
    for pixels in frames[1:]:
        twin.run(pixels)
        kept.append(bin(twin.kept).count("1"))
    settled = scene.frame(22, 128) * 4
    error = float(np.sqrt(np.mean((twin.store - settled) ** 2)))
    return job, min(kept[40:]), error, tuple(twin.phase)


def standing_phase():
    """A scene that drifts 0.25 px a frame and stops after frame 22 leaves the phase at -16 with o = 0."""
    failures = []
    for (seed, alpha), fewest, error, phase in pool_map(standing_runs, [(seed, alpha) for seed in NOISE_SEEDS
                                                                      for alpha in NOISE_ALPHAS]):
        print(f"  seed {seed} alpha {alpha}: fewest regions kept after frame 40 {fewest} of 8, "
              f"background error {error:.0f} rms (16-bit) at frame 139, phase {phase}")
        if fewest < 8 or error > 4 * 4 * NOISE_SIGMA:
            failures.append(f"seed {seed} alpha {alpha}: {fewest} regions kept, error {error:.0f} rms")
    return failures


def noisy_runs(job):
    seed, rows = job
    scene = noisy_scene(seed, (0.25, 0.0))
    frames = noisy_frames(scene, rows, NOISE_FRAMES)
    runs = []
    for alpha in NOISE_ALPHAS:
        twin = FrameTwin(rows, alpha, (8, 0))
        twin.load(frames[0])
        errors = []
        for pixels in frames[1:]:
            twin.run(pixels)
            errors.append(max(abs(twin.offset[0] - 8), abs(twin.offset[1])))
        late = errors[3:]
        runs.append((alpha, sum(error > 1 for error in late), len(late), max(late)))
    return job, runs


def noisy_drift():
    """0.25 px a frame from o = v = (8, 0) with noise of 30 counts rms: o within 1/32 px from frame 4."""
    failures = []
    for (seed, rows), runs in pool_map(noisy_runs, [(seed, rows) for seed in NOISE_SEEDS for rows in (32, 128)]):
        for alpha, off, frames, worst in runs:
            print(f"  seed {seed} R {rows} alpha {alpha}: {off} of {frames} frames more than 1/32 px "
                  f"off (8, 0), worst {worst}/32 px")
            if off:
                failures.append(f"seed {seed} R {rows} alpha {alpha}: {off} of {frames} frames off, worst {worst}/32 px")
    return failures


# Finding 7: region decode

def finding_7():
    failures = []
    for n_regions in range(4, 13, 2):
        table = nm.region_column_table(n_regions)
        for rows in range(nm.MIN_ROWS, nm.MAX_ROWS + 1):
            counts = [0] * n_regions
            for row in range(rows):
                for column in range(nm.COLUMNS):
                    region = nm.region_of(row, column, rows, n_regions)
                    if not 0 <= region < n_regions:
                        failures.append(f"N {n_regions} R {rows}: pixel ({row}, {column}) "
                                        f"in region {region}")
                        break
                    if region != (n_regions // 2 if row >= rows // 2 else 0) + table[column]:
                        failures.append(f"N {n_regions} R {rows}: column table disagrees at {column}")
                        break
                    counts[region] += 1
            if 0 in counts:
                failures.append(f"N {n_regions} R {rows}: empty regions {counts}")
    print("  N 4..12 (even) and R 16..128: every pixel decoded, no region empty")
    return failures


def listed_misses():
    # Own checks that are known to fail stand in signoff/pending under a key without a colon
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    if not os.path.exists(path):
        return set()
    with open(path) as pending:
        return {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}


def main():
    listed = listed_misses()
    status = 0
    checks = (("finding_3", finding_3), ("finding_5", finding_5),
              ("drift_long_run", drift_long_run), ("finding_7", finding_7),
              ("twin_agrees", twin_agrees), ("clamped_event", clamped_event), ("drift_study", drift_study),
              ("solve_gain", solve_gain), ("standing_phase", standing_phase), ("noisy_drift", noisy_drift))
    for name, check in checks:
        print(f"{name}:")
        # A check that stops on an error fails even when signoff/pending lists it.
        try:
            failures = check()
            stopped = False
        except Exception as error:
            failures = [f"stopped: {error!r}"]
            stopped = True
        for failure in failures[:20]:
            print(f"  FAIL {failure}")
        if stopped:
            print(f"{name}: FAIL")
            status = 1
        elif failures and name in listed:
            print(f"{name}: LISTED MISS (signoff/pending)")
        elif failures:
            print(f"{name}: FAIL")
            status = 1
        elif name in listed:
            print(f"{name}: FAIL (passes, but signoff/pending still lists it)")
            status = 1
        else:
            print(f"{name}: PASS")
    return status

if __name__ == "__main__":
    sys.exit(main())
