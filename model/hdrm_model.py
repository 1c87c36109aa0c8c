#!/usr/bin/env python3
# ============================================================================
# hdrm_model.py
# Bit-exact transaction-level model of Loei-HDRM
# ============================================================================

import sys

LANES           = 1
TILE            = 128
SENTINEL_STIM   = (1 << 72) - 1
SENTINEL_EXPECT = (1 << 44) - 1

# Reset synchroniser stages, bypassed in test mode
SYNC_STAGES     = 2

# Optional beats at reset and at a stopped last row
OPTIONAL_WINDOW = 40
LAST_ROW_CUT    = 4

# Shortest horizontal blanking
HBLANK          = 32

LOW_LIGHT       = 0
SATURATED       = 1
MERGED          = 2


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REGISTERS = (
    (0x00, "WIDTH",            11, 1920),
    (0x01, "HEIGHT",           11, 1536),
    (0x02, "LOW_LEVEL",        12, 0),
    (0x03, "SAT_LEVEL",        12, 4095),
    (0x04, "NOISE_L_GAIN",     16, 0x0100),
    (0x05, "NOISE_L_OFFSET",   16, 16),
    (0x06, "NOISE_S_GAIN",     16, 0x0100),
    (0x07, "NOISE_S_OFFSET",   16, 16),
    (0x08, "CCM_RR",           12, 0x400),
    (0x09, "CCM_RG",           12, 0),
    (0x0A, "CCM_RB",           12, 0),
    (0x0B, "CCM_GR",           12, 0),
    (0x0C, "CCM_GG",           12, 0x400),
    (0x0D, "CCM_GB",           12, 0),
    (0x0E, "CCM_BR",           12, 0),
    (0x0F, "CCM_BG",           12, 0),
    (0x10, "CCM_BB",           12, 0x400),
    (0x11, "DEFAULT_RATIO_R",  16, 0x4000),
    (0x12, "DEFAULT_RATIO_GR", 16, 0x4000),
    (0x13, "DEFAULT_RATIO_GB", 16, 0x4000),
    (0x14, "DEFAULT_RATIO_B",  16, 0x4000),
    (0x15, "WIN_L_LO",         12, 0),
    (0x16, "WIN_L_HI",         12, 4095),
    (0x17, "WIN_S_LO",         12, 0),
    (0x18, "WIN_S_HI",         12, 4095),
    (0x19, "MIN_COUNT",        13, 64),
    (0x1A, "FILTER_GAIN",      9,  64),
)

ADDRESS = {name: address for address, name, bits, reset in REGISTERS}
BY_ADDRESS = {address: (name, bits) for address, name, bits, reset in REGISTERS}
CCM_NAMES = (("CCM_RR", "CCM_RG", "CCM_RB"),
             ("CCM_GR", "CCM_GG", "CCM_GB"),
             ("CCM_BR", "CCM_BG", "CCM_BB"))
DEFAULT_NAMES = ("DEFAULT_RATIO_R", "DEFAULT_RATIO_GR",
                 "DEFAULT_RATIO_GB", "DEFAULT_RATIO_B")


def reset_registers():
    return {name: reset for address, name, bits, reset in REGISTERS}


def write_register(registers, address, data):
    if address not in BY_ADDRESS:
        return False
    name, bits = BY_ADDRESS[address]
    registers[name] = data & ((1 << bits) - 1)
    return True


class Config:
    def __init__(self, registers):
        self.registers = dict(registers)
        self.width = clamp(registers["WIDTH"] & ~3, 8, 1920)
        self.height = clamp(registers["HEIGHT"], 2, 1536)
        self.low_level = registers["LOW_LEVEL"]
        self.sat_level = registers["SAT_LEVEL"]
        self.noise_l_gain = registers["NOISE_L_GAIN"]
        self.noise_l_offset = registers["NOISE_L_OFFSET"]
        self.noise_s_gain = registers["NOISE_S_GAIN"]
        self.noise_s_offset = registers["NOISE_S_OFFSET"]
        self.ccm = [[signed12(registers[name]) for name in row] for row in CCM_NAMES]
        self.default_ratio = [registers[name] for name in DEFAULT_NAMES]
        self.win_l = (registers["WIN_L_LO"], registers["WIN_L_HI"])
        self.win_s = (registers["WIN_S_LO"], registers["WIN_S_HI"])
        self.min_count = registers["MIN_COUNT"]
        self.filter_gain = min(registers["FILTER_GAIN"], 256)
        self.tiles_x = (self.width + TILE - 1) // TILE
        self.tiles_y = (self.height + TILE - 1) // TILE
        self.beats = self.width // LANES
        self.longest_pass = 100 * self.tiles_x + 32


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rnd(a, n):
    return (a + (1 << (n - 1))) >> n


def div(a, b):
    return (2 * a + b) // (2 * b)


def clamp(a, lo, hi):
    return lo if a < lo else hi if a > hi else a


def signed12(value):
    return value - 4096 if value & 0x800 else value


def mirror(p, n):
    if p < 0:
        return -p
    if p >= n:
        return 2 * (n - 1) - p
    return p


def channel(x, y):
    return 2 * (y & 1) + (x & 1)


def avg2(a, b):
    return rnd(a + b, 1)


def avg4(a, b, c, d):
    return rnd(a + b + c + d, 2)


def colour_estimate(window, c):
    # window[j][i] holds s(x + i - 1, y + j - 1) after mirroring
    (nw, n, ne), (w, centre, e), (sw, s, se) = window
    if c == 0:
        return centre, avg4(n, s, w, e), avg4(nw, ne, sw, se)
    if c == 1:
        return avg2(w, e), centre, avg2(n, s)
    if c == 2:
        return avg2(n, s), centre, avg2(w, e)
    return avg4(nw, ne, sw, se), avg4(n, s, w, e), centre


def correct(rgb, c, ccm):
    row = ccm[(c + 1) >> 1]
    total = row[0] * rgb[0] + row[1] * rgb[1] + row[2] * rgb[2]
    return clamp(rnd(total, 10), 0, 4095)


def tile_fraction(p, n):
    u = p - 64
    if u < 0:
        return 0, 0
    t0 = u >> 7
    if t0 >= n - 1:
        return n - 1, 0
    return t0, u & 127


def interpolate(grid, x, y, c, tiles_x, tiles_y):
    tx0, fx = tile_fraction(x, tiles_x)
    ty0, fy = tile_fraction(y, tiles_y)

    def vertical(tx):
        total = grid(tx, ty0, c) * (128 - fy)
        if fy:
            total += grid(tx, ty0 + 1, c) * fy
        return rnd(total, 7)

    total = vertical(tx0) * (128 - fx)
    if fx:
        total += vertical(tx0 + 1) * fx
    return rnd(total, 7)


def scale(sc, r):
    return rnd(sc * r, 8)


def classify(large, low_level, sat_level):
    if large < low_level:
        return LOW_LIGHT
    if large >= sat_level:
        return SATURATED
    return MERGED


def variances(large, sc, r, config):
    v_large = rnd(config.noise_l_gain * large, 8) + config.noise_l_offset
    v_small = rnd(config.noise_s_gain * sc, 8) + config.noise_s_offset
    r2 = rnd(r * r, 10)
    v_scaled = min(rnd(v_small * r2, 10), (1 << 23) - 1)
    return v_large, v_scaled


def weight(v_large, v_scaled):
    if v_large == 0:
        return 0
    if v_scaled == 0:
        return 65535
    return min(65535, div(v_large << 16, v_large + v_scaled))


def merge(pixel_class, large, sp, k):
    l4 = 4 * large
    if pixel_class == LOW_LIGHT:
        return l4
    if pixel_class == SATURATED:
        return sp
    return l4 + rnd(k * (sp - l4), 16)


def estimate(old, sum_l, sum_s, count, min_count, gain):
    if count < min_count or sum_s == 0:
        return old
    q = min(65535, div(sum_l << 10, sum_s))
    return old + rnd(gain * (q - old), 8)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

class Beat:
    __slots__ = ("frame", "row", "index", "sof", "sol", "pixels",
                 "window_time", "optional")

    def __init__(self, frame, row, index, pixels, window_time):
        self.frame = frame
        self.row = row
        self.index = index
        self.sof = row == 0 and index == 0
        self.sol = index == 0
        self.pixels = pixels
        self.window_time = window_time
        self.optional = False

    def word(self):
        value = (self.sof << 41) | (self.sol << 40)
        for lane, pixel in enumerate(self.pixels):
            value |= pixel << (20 * lane)
        if self.optional:
            value |= 1 << 43
        return value


class Pixel:
    __slots__ = ("x", "y", "c", "large", "sc", "r", "sp", "pixel_class",
                 "k", "value")

    def __init__(self, x, y, c, large, sc, r, sp, pixel_class, k, value):
        self.x = x
        self.y = y
        self.c = c
        self.large = large
        self.sc = sc
        self.r = r
        self.sp = sp
        self.pixel_class = pixel_class
        self.k = k
        self.value = value


class Half:
    def __init__(self):
        self.valid = False
        self.ratios = {}

    def copy_ratios(self):
        return dict(self.ratios)


class Frame:
    def __init__(self, index, start, config, half, half_index, swapped):
        self.index = index
        self.start = start
        self.config = config
        self.width = config.width
        self.height = config.height
        self.beats = config.beats
        self.half_index = half_index
        self.grid_valid = half.valid
        self.grid = half.copy_ratios() if half.valid else None
        self.swapped = swapped
        self.small = []
        self.large = []
        self.times = []
        self.line_start = []
        self.short_lines = set()
        self.free_tile_rows = set()
        self.extra_lines = 0
        self.extra_beats = 0
        self.rows_done = 0
        self.row_beats_done = 0
        self.last_row_state = None
        self.stats = {}
        self.stats_done = {}
        self.estimates = {}
        self.pass_state = {}
        self.next_valid = None
        self.end = None
        self.classes = [0, 0, 0]
        self.pixels = []

    @property
    def complete(self):
        return (len(self.times) == self.height
                and len(self.times[-1]) == self.beats)

    @property
    def last_start(self):
        return self.line_start[self.height - 1]

    @property
    def period(self):
        return self.line_start[self.height - 1] - self.line_start[self.height - 2]

    # A late last line holds the last row back
    @property
    def last_row_start(self):
        return max(self.last_start + self.period, self.times[-1][-1] + HBLANK + 1)

    def ratio(self, tx, ty, c):
        if not self.grid_valid:
            return self.config.default_ratio[c]
        value = self.grid.get((tx, ty))
        if value is None or value[c] is None:
            raise ModelError("frame %d reads an unwritten grid word (%d, %d)"
                             % (self.index, tx, ty))
        return value[c]


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, trace=False):
        self.trace = trace
        self.cycle = 0
        self.beats = []
        self.frames = []
        self.resets = []
        self.config_writes = []
        self.ignored_writes = []
        self.started = False
        self.reset_run = 0
        self.ignore = 0
        self.test_mode = 0
        self.settled = 0
        self._clear()

    def _clear(self):
        self.shadow = reset_registers()
        self.active = Config(self.shadow)
        self.halves = [Half(), Half()]
        self.current = 0
        self.frame = None
        self.last_pixel = None

    # stimulus

    def run(self, words):
        for word in words:
            if word == SENTINEL_STIM:
                break
            self.step(word)
        self.finish()
        return self.beats

    def step(self, word):
        count = (word >> 56) + 1
        rst_n = (word >> 55) & 1
        valid = (word >> 54) & 1
        test_mode = (word >> 48) & 1
        if not self.started and rst_n:
            raise ModelError("the stimulus must start with rst_n low")
        self.started = True

        # The bypass switches the internal reset over to rst_n, so test_mode
        # may only move while both sources are released
        if test_mode != self.test_mode:
            if not rst_n or self.reset_run or self.settled < SYNC_STAGES:
                raise ModelError("test_mode changes at cycle %d, within a reset or "
                                 "the %d cycles after it" % (self.cycle, SYNC_STAGES))
            self.test_mode = test_mode

        if not rst_n:
            if self.reset_run == 0:
                self._reset(self.cycle)
            self.reset_run += count
            self.cycle += count
            return
        if self.reset_run:
            shortest = 1 if test_mode else SYNC_STAGES
            if not self.resets[1:]:
                shortest = 4
            if self.reset_run < shortest:
                raise ModelError("reset at cycle %d is too short"
                                 % (self.cycle - self.reset_run))
            self.reset_run = 0
            self.settled = 0
            self.ignore = 0 if test_mode else SYNC_STAGES
        self.settled += count

        if valid:
            for _ in range(count):
                if self.ignore:
                    self.ignore -= 1
                else:
                    self._beat(word, self.cycle)
                self.cycle += 1
        else:
            self.ignore -= min(self.ignore, count)
            self.cycle += count

    def _beat(self, word, t):
        cfg = (word >> 53) & 1
        sof = (word >> 52) & 1
        sol = (word >> 51) & 1
        small = (word >> 24) & 0xFFFFFF
        large = word & 0xFFFFFF
        if cfg:
            address = (small >> 4) & 0xFF
            data = ((small & 0xF) << 12) | (large & 0xFFF)
            if write_register(self.shadow, address, data):
                self.config_writes.append((t, address, data))
            else:
                self.ignored_writes.append((t, address, data))
            return

        pixels_small = [(small >> (12 * lane)) & 0xFFF for lane in range(LANES)]
        pixels_large = [(large >> (12 * lane)) & 0xFFF for lane in range(LANES)]
        frame = self.frame
        if sof:
            self._check_blanking(t)
            self._frame_start(t)
            frame = self.frame
            self._line_start(frame, t)
        elif frame is None:
            return
        elif sol:
            self._check_blanking(t)
            if len(frame.times[-1]) < frame.beats and not frame.extra_lines:
                self._short_line(frame)
            self.last_pixel = t
            if len(frame.times) >= frame.height:
                frame.extra_lines += 1
                return
            self._line_start(frame, t)
        self.last_pixel = t

        line = len(frame.times) - 1
        if frame.extra_lines or len(frame.times[line]) >= frame.beats:
            frame.extra_beats += 1
            return
        frame.times[line].append(t)
        frame.small[line].extend(pixels_small)
        frame.large[line].extend(pixels_large)
        if len(frame.times[line]) == frame.beats and line >= 1:
            self._emit_row(frame, line - 1, frame.beats)

    def _check_blanking(self, t):
        if self.frame is not None and self.last_pixel is not None:
            if t - self.last_pixel - 1 < HBLANK:
                raise ModelError("horizontal blanking of %d cycles at cycle %d"
                                 % (t - self.last_pixel - 1, t))

    # No later beat completes the windows of the row above a short line, so
    # that row is settled when the line ends
    def _short_line(self, frame):
        line = len(frame.times) - 1
        frame.short_lines.add(line)
        if line >= 1:
            self._emit_row(frame, line - 1, frame.beats)

    def _line_start(self, frame, t):
        frame.times.append([])
        frame.small.append([])
        frame.large.append([])
        frame.line_start.append(t)

    # frame start and grid halves

    def _frame_start(self, t):
        previous = self.frame
        if previous is not None:
            if len(previous.times[-1]) < previous.beats and not previous.extra_lines:
                raise ModelError("frame start at cycle %d cuts line %d of frame %d"
                                 % (t, len(previous.times) - 1, previous.index))
            self._settle_last_row(previous, t)
            self._settle_estimator(previous, t)
            previous.end = t

        old = self.active
        self.active = Config(self.shadow)
        next_index = 1 - self.current
        swapped = False
        if (self.active.width, self.active.height) != (old.width, old.height):
            self.halves[0].valid = False
            self.halves[1].valid = False
        elif self.halves[next_index].valid is None:
            self._settle_open_half(self.halves[next_index], t)
        elif self.halves[next_index].valid:
            self.current = next_index
            self.halves[1 - self.current].valid = False
            swapped = True

        frame = Frame(len(self.frames), t, self.active,
                      self.halves[self.current], self.current, swapped)
        self.frames.append(frame)
        self.frame = frame

    # A half that a short line left open is kept out. That equals swapping it
    # in only while the current half is invalid and the open one holds
    # DEFAULT_RATIO throughout.
    def _settle_open_half(self, half, t):
        current = self.halves[self.current]
        defaults = self.active.default_ratio
        words = [half.ratios.get((tx, ty)) for tx in range(self.active.tiles_x)
                 for ty in range(self.active.tiles_y)]
        if current.valid or any(word != defaults for word in words):
            raise ModelError("frame start at cycle %d: whether the grid halves swap "
                             "depends on a short line of the previous frame" % t)
        half.valid = False

    def _settle_last_row(self, frame, t):
        if not frame.complete or frame.last_row_state is not None:
            return
        start = frame.last_row_start
        if t is None:
            self._emit_row(frame, frame.height - 1, frame.beats)
            frame.last_row_state = "sent"
            return

        # Beats in flight at the frame start, the last few of them optional
        sure = 0
        count = 0
        for index in range(frame.beats):
            window = start + min(index + 1, frame.beats - 1)
            if window <= t - LAST_ROW_CUT:
                sure += 1
            if window < t:
                count += 1
        if count:
            self._emit_row(frame, frame.height - 1, count)
            for beat in self.beats[len(self.beats) - (count - sure):]:
                beat.optional = True
        if sure == frame.beats:
            frame.last_row_state = "sent"
        elif count:
            frame.last_row_state = "cut"
        else:
            frame.last_row_state = "dropped"

    def _settle_estimator(self, frame, t):
        config = frame.config
        longest = config.longest_pass
        last_done = False
        if frame.complete:
            row_start = frame.last_row_start
            blanking = frame.period + 2 * longest + 64
            earliest = frame.beats + 64 * config.tiles_x
            if t is None or t - row_start >= blanking:
                last_done = True
            elif t - row_start >= earliest:
                raise ModelError("frame start at cycle %d is %d cycles after the "
                                 "last row of frame %d started: passes may or may "
                                 "not have finished (%d to %d)"
                                 % (t, t - row_start, frame.index, earliest, blanking))

        target = self.halves[1 - self.current]
        for ty in range(config.tiles_y):
            done_at = frame.stats_done.get(ty)
            if done_at is None:
                frame.pass_state[ty] = "not started"
                continue
            if ty == config.tiles_y - 1:
                finished = last_done
            else:
                finished = last_done or t is None or t - done_at > 2 * longest
            if finished and ty in frame.free_tile_rows:
                frame.pass_state[ty] = "free"
                for tx in range(config.tiles_x):
                    ratios = self._free_estimate(frame, tx, ty)
                    frame.estimates[(tx, ty)] = ratios
                    target.ratios[(tx, ty)] = ratios
            elif finished:
                frame.pass_state[ty] = "finished"
                for tx in range(config.tiles_x):
                    ratios = [self._estimate(frame, tx, ty, c) for c in range(4)]
                    frame.estimates[(tx, ty)] = ratios
                    target.ratios[(tx, ty)] = ratios
            elif ty == config.tiles_y - 1 and frame.complete:
                frame.pass_state[ty] = "abandoned"
                for tx in range(config.tiles_x):
                    target.ratios[(tx, ty)] = None
            else:
                frame.pass_state[ty] = "unknown"
                for tx in range(config.tiles_x):
                    target.ratios[(tx, ty)] = None

        # A pass over statistics that a short line spoiled may not run at all
        states = [frame.pass_state[ty] for ty in range(config.tiles_y)]
        if all(state == "finished" for state in states):
            valid = True
        elif all(state in ("finished", "free") for state in states):
            valid = None
        else:
            valid = False
        target.valid = valid
        frame.next_valid = valid

    def _estimate(self, frame, tx, ty, c):
        config = frame.config
        sum_l, sum_s, count = frame.stats[ty][tx][c]
        old = frame.ratio(tx, ty, c)
        return estimate(old, sum_l, sum_s, count, config.min_count,
                        config.filter_gain)

    # Spoiled sums give the old ratio only at a filter gain of zero
    def _free_estimate(self, frame, tx, ty):
        if frame.config.filter_gain:
            return None
        return [frame.ratio(tx, ty, c) for c in range(4)]

    # reset and end of stimulus

    def _reset(self, t):
        frame = self.frame
        if frame is not None:
            if frame.complete:
                self._settle_last_row(frame, t)
            else:
                self._emit_partial(frame)
            frame.end = t
        for beat in reversed(self.beats):
            if beat.window_time <= t - OPTIONAL_WINDOW:
                break
            beat.optional = True
        self.resets.append(t)
        self._clear()

    def finish(self):
        frame = self.frame
        if frame is not None:
            if frame.complete:
                self._settle_last_row(frame, None)
                self._settle_estimator(frame, None)
            else:
                self._emit_partial(frame)
        self._check_order()

    def _emit_partial(self, frame):
        lines = len(frame.times)
        if lines < 2:
            return
        row = lines - 2
        if frame.rows_done != row:
            return
        arrived = len(frame.times[row + 1])
        ready = frame.beats if arrived == frame.beats else max(arrived - 1, 0)
        self._emit_row(frame, row, ready)

    def _check_order(self):
        previous = -1
        for beat in self.beats:
            if beat.window_time < previous:
                raise ModelError("output order breaks at frame %d row %d"
                                 % (beat.frame, beat.row))
            previous = beat.window_time

    # pixel pipeline

    def _window_time(self, frame, row, index):
        last = min(index + 1, frame.beats - 1)
        if row == frame.height - 1:
            return frame.last_row_start + last
        below = frame.times[row + 1]
        return below[min(last, len(below) - 1)]

    # The testbench can't leave a value free. A pixel of a row whose window
    # holds a short line is therefore written only where every large sample
    # that the block can hold for it gives one low-light value, and for a short
    # line those are the beat that arrived and the same column of every
    # complete line above.
    def _pinned(self, frame, x, y):
        if y in frame.short_lines:
            samples = {frame.large[line][x] for line in range(y)
                       if line not in frame.short_lines}
            if x < len(frame.large[y]):
                samples.add(frame.large[y][x])
            complete = any(line not in frame.short_lines for line in range(y))
        else:
            samples = {frame.large[y][x]}
            complete = True
        if not complete or len(samples) != 1 or min(samples) >= frame.config.low_level:
            raise ModelError("pixel (%d, %d) of frame %d depends on the short lines %s"
                             % (x, y, frame.index, sorted(frame.short_lines)))
        return 4 * min(samples)

    def _emit_row(self, frame, row, count):
        if frame.rows_done != row:
            raise ModelError("row %d of frame %d out of order" % (row, frame.index))
        first = frame.row_beats_done
        config = frame.config
        width = frame.width
        height = frame.height
        small = frame.small
        above = small[mirror(row - 1, height)]
        centre = small[row]
        below = small[mirror(row + 1, height)]
        large = frame.large[row]
        ty0, fy = tile_fraction(row, config.tiles_y)
        ty_stats = row >> 7
        stats = frame.stats.get(ty_stats)
        if stats is None:
            stats = [[[0, 0, 0] for c in range(4)] for tx in range(config.tiles_x)]
            frame.stats[ty_stats] = stats
        win_l_lo, win_l_hi = config.win_l
        win_s_lo, win_s_hi = config.win_s

        # Rows spoiled by a short line
        lines = (mirror(row - 1, height), row, mirror(row + 1, height))
        if any(line in frame.short_lines for line in lines):
            frame.free_tile_rows.add(ty_stats)
            for index in range(first, count):
                values = []
                for lane in range(LANES):
                    values.append(self._pinned(frame, LANES * index + lane, row))
                    frame.classes[LOW_LIGHT] += 1
                beat = Beat(frame.index, row, index, values,
                            self._window_time(frame, row, index))
                beat.optional = True
                self.beats.append(beat)
            self._row_done(frame, row, count)
            return

        for index in range(first, count):
            values = []
            for lane in range(LANES):
                x = LANES * index + lane
                xm = mirror(x - 1, width)
                xp = mirror(x + 1, width)
                window = ((above[xm], above[x], above[xp]),
                          (centre[xm], centre[x], centre[xp]),
                          (below[xm], below[x], below[xp]))
                c = channel(x, row)
                sc = correct(colour_estimate(window, c), c, config.ccm)
                r = interpolate(frame.ratio, x, row, c, config.tiles_x, config.tiles_y)
                sp = scale(sc, r)
                value_l = large[x]
                pixel_class = classify(value_l, config.low_level, config.sat_level)
                k = None
                if pixel_class == MERGED:
                    v_large, v_scaled = variances(value_l, sc, r, config)
                    k = weight(v_large, v_scaled)
                    if (win_l_lo <= value_l <= win_l_hi
                            and win_s_lo <= sc <= win_s_hi):
                        entry = stats[x >> 7][c]
                        entry[0] += value_l
                        entry[1] += sc
                        entry[2] += 1
                value = merge(pixel_class, value_l, sp, k)
                frame.classes[pixel_class] += 1
                values.append(value)
                if self.trace:
                    frame.pixels.append(Pixel(x, row, c, value_l, sc, r, sp,
                                              pixel_class, k, value))
            self.beats.append(Beat(frame.index, row, index, values,
                                   self._window_time(frame, row, index)))
        self._row_done(frame, row, count)

    def _row_done(self, frame, row, count):
        ty_stats = row >> 7
        if count == frame.beats:
            frame.rows_done = row + 1
            frame.row_beats_done = 0
            if row == min(TILE * ty_stats + TILE - 1, frame.height - 1):
                frame.stats_done[ty_stats] = self._window_time(frame, row, count - 1)
        else:
            frame.row_beats_done = count


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            words.append(int(line, 16))
    return words


def expect_words(beats):
    return [beat.word() for beat in beats] + [SENTINEL_EXPECT]


def describe(model):
    for frame in model.frames:
        print("frame %d at cycle %d: %d x %d, half %d %s%s, next half %s, last row %s"
              % (frame.index, frame.start, frame.width, frame.height, frame.half_index,
                 "valid" if frame.grid_valid else "invalid",
                 ", swapped" if frame.swapped else "",
                 {True: "valid", False: "invalid",
                  None: "either" if frame.pass_state else "open"}[frame.next_valid],
                 frame.last_row_state))
        print("  classes (low light, saturated, merged) %s" % frame.classes)
        for ty in sorted(frame.stats):
            for tx, channels in enumerate(frame.stats[ty]):
                print("  tile (%d, %d) stats %s grid %s estimate %s"
                      % (tx, ty, channels,
                         frame.grid.get((tx, ty)) if frame.grid else None,
                         frame.estimates.get((tx, ty))))
        print("  passes %s" % frame.pass_state)
    print("resets at %s" % model.resets)


def main(argv):
    arguments = argv[1:]
    frames = "--frames" in arguments
    arguments = [a for a in arguments if a != "--frames"]
    if len(arguments) not in (1, 2):
        print("usage: hdrm_model.py [--frames] NAME.stim [NAME.expect]")
        return 2
    model = Model()
    beats = model.run(read_hex(arguments[0]))
    if frames:
        describe(model)
    words = expect_words(beats)
    if len(arguments) == 1:
        if not frames:
            for word in words:
                print("%011X" % word)
        return 0
    expected = read_hex(arguments[1])
    for line, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            print("MISMATCH beat %d: model %011X file %011X" % (line, got, want))
            return 1
    if len(words) != len(expected):
        print("MISMATCH: model %d lines, file %d lines" % (len(words), len(expected)))
        return 1
    print("OK %d beats" % (len(words) - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
