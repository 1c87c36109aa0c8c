#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Hand-computed checks of the reference model
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hdrm_model as m


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def word(rst_n=1, valid=0, cfg=0, sof=0, sol=0, small=0, large=0, repeat=0, test=0):
    return ((repeat << 56) | (rst_n << 55) | (valid << 54) | (cfg << 53)
            | (sof << 52) | (sol << 51) | (test << 48) | (small << 24) | large)


def config_word(address, data, test=0):
    small = (address << 4) | (data >> 12)
    return word(valid=1, cfg=1, small=small, large=data & 0xFFF, test=test)


def pack(samples):
    return sum(sample << (12 * lane) for lane, sample in enumerate(samples))


def frame_words(small, large, sof=True, blanking=32, test=0):
    lanes = m.LANES
    words = []
    for y, (row_small, row_large) in enumerate(zip(small, large)):
        for b in range(len(row_small) // lanes):
            s = pack(row_small[lanes * b:lanes * b + lanes])
            l = pack(row_large[lanes * b:lanes * b + lanes])
            words.append(word(valid=1, sof=int(sof and y == 0 and b == 0),
                              sol=int(b == 0), small=s, large=l, test=test))
        words.append(word(repeat=blanking - 1, test=test))
    return words


def idle(cycles, test=0):
    return [word(repeat=cycles - 1, test=test)]


def start():
    return [word(rst_n=0, repeat=3)]


# ----------------------------------------------------------------------------
# Section 4
# ----------------------------------------------------------------------------

def test_rounding():
    assert m.rnd(5, 1) == 3
    assert m.rnd(6, 2) == 2
    assert m.rnd(-5, 1) == -2
    assert m.rnd(-6, 2) == -1
    assert m.rnd(-7, 2) == -2
    assert m.rnd(-512, 10) == 0


def test_divide():
    assert m.div(7, 2) == 4
    assert m.div(5, 4) == 1
    assert m.div(6, 4) == 2
    assert m.div(1024, 2048) == 1
    assert m.div(1024, 2049) == 0


def test_mirror():
    assert m.mirror(-1, 8) == 1
    assert m.mirror(8, 8) == 6
    assert m.mirror(0, 8) == 0
    assert m.mirror(-1, 2) == 1
    assert m.mirror(2, 2) == 0


def test_colour_estimate():
    window = ((1, 2, 4), (8, 100, 16), (32, 64, 128))
    assert m.colour_estimate(window, 0) == (100, 23, 41)
    assert m.colour_estimate(window, 1) == (12, 100, 33)
    assert m.colour_estimate(window, 2) == (33, 100, 12)
    assert m.colour_estimate(window, 3) == (41, 23, 100)
    assert m.avg2(3, 4) == 4


def test_correction():
    assert m.signed12(0xF66) == -154
    assert m.signed12(0x800) == -2048
    ccm = [[0x500, -154, -102], [-512, 0x400, 0], [0x7FF, 0x7FF, 0]]
    assert m.correct((100, 23, 41), 0, ccm) == 117
    assert m.correct((100, 0, 0), 1, ccm) == 0
    assert m.correct((0, 100, 0), 2, ccm) == 100
    assert m.correct((100, 100, 0), 1, ccm) == 50
    assert m.correct((4095, 4095, 4095), 3, ccm) == 4095


def test_tile_fraction():
    assert m.tile_fraction(63, 2) == (0, 0)
    assert m.tile_fraction(65, 2) == (0, 1)
    assert m.tile_fraction(191, 2) == (0, 127)
    assert m.tile_fraction(192, 2) == (1, 0)
    assert m.tile_fraction(1000, 1) == (0, 0)


def test_interpolation():
    table = {(0, 0): 16384, (1, 0): 18433, (0, 1): 14337, (1, 1): 20480}

    def grid(tx, ty, c):
        return table[(tx, ty)]

    assert m.interpolate(grid, 100, 65, 0, 2, 2) == 16953
    assert m.interpolate(grid, 250, 200, 0, 2, 2) == 20480
    assert m.interpolate(grid, 10, 10, 0, 2, 2) == 16384

    def edge(tx, ty, c):
        assert tx < 1 and ty < 1
        return 12345

    assert m.interpolate(edge, 127, 127, 0, 1, 1) == 12345


def test_scale():
    assert m.scale(62, 16384) == 3968
    assert m.scale(1, 128) == 1
    assert m.scale(1, 127) == 0
    assert m.scale(4095, 65535) == 1048304


def test_classify():
    assert m.classify(9, 10, 4000) == m.LOW_LIGHT
    assert m.classify(10, 10, 4000) == m.MERGED
    assert m.classify(3999, 10, 4000) == m.MERGED
    assert m.classify(4000, 10, 4000) == m.SATURATED
    assert m.classify(0, 0, 4095) == m.MERGED


def test_variances():
    config = m.Config(m.reset_registers())
    assert m.variances(1000, 62, 16384, config) == (1016, 19968)

    registers = m.reset_registers()
    registers["NOISE_L_GAIN"] = 0x0180
    registers["NOISE_L_OFFSET"] = 0
    registers["NOISE_S_GAIN"] = 0xFFFF
    config = m.Config(registers)
    assert m.variances(3, 4095, 65535, config) == (5, (1 << 23) - 1)


def test_weight():
    assert m.weight(0, 5) == 0
    assert m.weight(0, 0) == 0
    assert m.weight(5, 0) == 65535
    assert m.weight(1 << 20, 1) == 65535
    assert m.weight(1, 1) == 32768
    assert m.weight(1, 2) == 21845
    assert m.weight(1016, 19968) == 3173


def test_merge():
    assert m.merge(m.LOW_LIGHT, 100, 9999, None) == 400
    assert m.merge(m.SATURATED, 4095, 9999, None) == 9999
    assert m.merge(m.MERGED, 1000, 3968, 3173) == 3998
    assert m.merge(m.MERGED, 2048, 0, 12) == 8191
    assert m.merge(m.MERGED, 2048, 0, 4) == 8192
    assert m.merge(m.MERGED, 2048, 0, 20) == 8190
    assert m.merge(m.MERGED, 1000, 5000, 65535) == 5000


# ----------------------------------------------------------------------------
# Section 5
# ----------------------------------------------------------------------------

def test_estimate():
    assert m.estimate(16384, 4000, 248, 4, 4, 64) == 16417
    assert m.estimate(16384, 4000, 248, 3, 4, 64) == 16384
    assert m.estimate(16384, 4000, 0, 5, 0, 64) == 16384
    assert m.estimate(16384, 100000, 1000, 100, 4, 256) == 65535
    assert m.estimate(20000, 19950, 1024, 9, 0, 3) == 19999
    assert m.estimate(20000, 19872, 1024, 9, 0, 1) == 20000
    assert m.estimate(0, 1, 2048, 1, 0, 256) == 1
    assert m.estimate(0, 1, 2049, 1, 0, 256) == 0
    assert m.estimate(16384, 4000, 248, 4, 4, 0) == 16384


def test_config_clamps():
    registers = m.reset_registers()
    assert m.write_register(registers, 0x00, 5)
    assert m.Config(registers).width == 8
    m.write_register(registers, 0x00, 2000)
    assert m.Config(registers).width == 1920
    m.write_register(registers, 0x00, 130)
    assert m.Config(registers).width == 128
    m.write_register(registers, 0x01, 1)
    assert m.Config(registers).height == 2
    m.write_register(registers, 0x1A, 300)
    assert m.Config(registers).filter_gain == 256
    m.write_register(registers, 0x02, 0xF123)
    assert registers["LOW_LEVEL"] == 0x123
    assert not m.write_register(registers, 0x1B, 7)
    assert not m.write_register(registers, 0x20, 7)


# ----------------------------------------------------------------------------
# Whole-stream checks
# ----------------------------------------------------------------------------

def statistics_stimulus(gap):
    small = [[62] * 8, [62] * 8]
    large = [[3000, 5] + [1000] * 6, [1000] * 8]
    words = start() + idle(4)
    for address, data in ((0x00, 8), (0x01, 2), (0x02, 10), (0x16, 2000), (0x19, 4)):
        words.append(config_word(address, data))
    words += idle(10) + frame_words(small, large)
    words += idle(gap - 8 // m.LANES - 32)
    words += frame_words(small, large) + idle(600)
    return words


def test_statistics_and_swap():
    model = m.Model(trace=True)
    model.run(statistics_stimulus(420))
    first, second = model.frames
    stats = first.stats[0][0]
    assert stats[0] == [3000, 186, 3]
    assert stats[1] == [3000, 186, 3]
    assert stats[2] == [4000, 248, 4]
    assert stats[3] == [4000, 248, 4]
    assert first.estimates[(0, 0)] == [16384, 16384, 16417, 16417]
    assert second.swapped and second.grid_valid
    pixel = [p for p in second.pixels if (p.x, p.y) == (0, 1)][0]
    assert (pixel.c, pixel.sc, pixel.r, pixel.sp) == (2, 62, 16417, 3976)
    assert len(model.beats) == 32 // m.LANES


def test_short_blanking():
    model = m.Model(trace=True)
    model.run(statistics_stimulus(90))
    assert not model.frames[0].next_valid
    assert not model.frames[1].swapped and not model.frames[1].grid_valid
    try:
        m.Model().run(statistics_stimulus(200))
    except m.ModelError:
        pass
    else:
        assert False, "a frame start in the undecidable window must raise"


def test_late_last_line():
    small = [[62] * 8, [62] * 8]
    large = [[1000] * 8, [1000] * 8]

    # The next frame starts the given number of cycles after the first line
    def stimulus(start_after):
        words = start() + idle(4) + [config_word(0x00, 8), config_word(0x01, 2)] + idle(10)
        words += frame_words(small[:1], large[:1])
        for b in range(8):
            if b == 7:
                words += idle(20)
            words.append(word(valid=1, sol=int(b == 0), small=62, large=1000))
        return words + idle(start_after - 68) + frame_words(small, large) + idle(600)

    # The last row starts 33 cycles after the late beat, not one period after
    # the last line's first beat, and the blanking rule counts from there
    model = m.Model()
    model.run(stimulus(100 + 40 + 2 * 132 + 64))
    first, second = model.frames
    assert first.times[1][-1] - first.line_start[1] == 27
    assert first.last_row_start == first.times[1][-1] + 33 == first.line_start[0] + 100
    assert second.start - first.line_start[0] == 468
    assert [b.window_time for b in model.beats if (b.frame, b.row) == (0, 1)][:2] == \
        [first.last_row_start + 1, first.last_row_start + 2]
    assert first.next_valid and second.swapped
    try:
        m.Model().run(stimulus(40 + 2 * 40 + 2 * 132 + 64))
    except m.ModelError:
        pass
    else:
        assert False, "a frame start at 2 P + 2 E + 64 after a late last line must raise"


def test_last_row_cut():
    small = [[62] * 8, [62] * 8]
    large = [[1000] * 8, [1000] * 8]
    words = start() + idle(4) + [config_word(0x00, 8), config_word(0x01, 2)] + idle(10)
    words += frame_words(small, large)[:-1]
    for address, data in ((0x04, 0xF000), (0x05, 0x8000), (0x06, 0x0010), (0x07, 0)):
        words.append(config_word(address, data))
    words += idle(33) + frame_words(small, large) + idle(600)
    model = m.Model()
    model.run(words)
    first, second = model.frames

    # Frame start 5 cycles into the last row: beat 0 leaves, beats 1 to 3 may,
    # and each is merged with the first frame's noise registers
    assert second.start - first.last_row_start == 5
    row = [b for b in model.beats if (b.frame, b.row) == (0, 1)]
    assert [b.optional for b in row] == [False, True, True, True]
    assert [b.pixels[0] for b in row] == [3998] * 4
    assert first.last_row_state == "cut" and not second.swapped
    assert second.config.noise_l_offset == 0x8000


def short_line_stimulus(gain, large):
    small = [[62] * 8 for y in range(130)]
    small[128] = small[128][:1]
    large = [list(row) for row in large]
    large[128] = large[128][:1]
    words = start() + idle(4)
    for address, data in ((0x00, 8), (0x01, 130), (0x02, 4095), (0x1A, gain)):
        words.append(config_word(address, data))
    words += idle(10) + frame_words(small, large) + idle(600)
    return words + [config_word(0x02, 0)] + idle(40) + frame_words([[62] * 8] * 130,
                                                                   [[1000] * 8] * 130)


def test_short_line():
    columns = [[100 + x for x in range(8)] for y in range(130)]

    # Rows 127 to 129 hold the short line in their windows. Their beats are
    # optional and their sums free, so the half may or may not become valid.
    model = m.Model()
    model.run(short_line_stimulus(0, columns))
    first, second = model.frames
    free = [b for b in model.beats if b.frame == 0 and b.optional]
    assert sorted(set(b.row for b in free)) == [127, 128, 129] and len(free) == 24
    assert [b.pixels[0] for b in free[:8]] == [400 + 4 * x for x in range(8)]
    assert first.free_tile_rows == {0, 1} and first.next_valid is None
    assert not second.swapped and not second.grid_valid

    # A value that depends on the line that the buffers hold is refused
    varied = [list(row) for row in columns]
    varied[100][3] = 140
    try:
        m.Model().run(short_line_stimulus(0, varied))
    except m.ModelError:
        pass
    else:
        assert False, "a spoiled pixel with more than one possible value must raise"

    # Spoiled sums at a gain above zero leave the half unknown
    try:
        m.Model().run(short_line_stimulus(64, columns))
    except m.ModelError:
        pass
    else:
        assert False, "a frame start after spoiled sums at a gain above zero must raise"


def test_border_mirroring():
    small = [[10 * x + 100 * y + 1 for x in range(8)] for y in range(2)]
    large = [[1000] * 8 for y in range(2)]
    words = start() + idle(4)
    for address, data in ((0x00, 8), (0x01, 2), (0x08, 0), (0x09, 0x400),
                          (0x0E, 0x400), (0x10, 0)):
        words.append(config_word(address, data))
    words += idle(10) + frame_words(small, large) + idle(600)
    model = m.Model(trace=True)
    model.run(words)
    pixels = {(p.x, p.y): p for p in model.frames[0].pixels}
    assert pixels[(0, 0)].sc == 56
    assert pixels[(7, 1)].sc == 61


def test_reset_release():
    words = start() + [word(), config_word(0x00, 8), config_word(0x01, 2)] + idle(8)
    model = m.Model()
    model.run(words)
    assert model.shadow["WIDTH"] == 1920 and model.shadow["HEIGHT"] == 2

    small = [[62] * 8, [62] * 8]
    large = [[1000] * 8, [1000] * 8]
    words = start() + [word(), word(), config_word(0x00, 8), config_word(0x01, 2)]
    words += frame_words(small, large) + idle(600)
    model = m.Model()
    model.run(words)
    assert model.frames[0].width == 8 and len(model.beats) == 16 // m.LANES


def test_bypass_release():
    small = [[62] * 8, [62] * 8]
    large = [[1000] * 8, [1000] * 8]
    words = start() + idle(4) + idle(4, test=1)
    words += [word(rst_n=0, test=1), config_word(0x00, 8, test=1), config_word(0x01, 2, test=1)]
    words += frame_words(small, large, test=1) + idle(600, test=1)
    model = m.Model()
    model.run(words)
    assert model.resets[1:] == [12]
    assert model.frames[0].width == 8 and len(model.beats) == 16 // m.LANES

    words = start() + idle(4) + [word(rst_n=0), config_word(0x00, 8), config_word(0x01, 2)]
    words += frame_words(small, large) + idle(600)
    try:
        m.Model().run(words)
    except m.ModelError:
        pass
    else:
        assert False, "a one-cycle reset outside test mode must raise"


def test_bypass_change():
    for words in (start() + [word(rst_n=0, test=1)] + idle(8, test=1),
                  start() + idle(4) + [word(rst_n=0, test=1)] + idle(1, test=1) + idle(8),
                  start() + idle(4) + [word(rst_n=0), word(rst_n=0)] + idle(1, test=1)):
        try:
            m.Model().run(words)
        except m.ModelError:
            pass
        else:
            assert False, "test_mode may not move in a reset or just after it"


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, item in tests:
        try:
            item()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
        else:
            print("pass %s" % name)
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
