"""Hand-worked cases of the Meshwork-THF reference model (python3 -m unittest tests/test_model.py)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import thf_model as m  # noqa: E402

HOLE = m.pack_pixel(0, 0, 0, 0, True)


def make_tile(view, tile_x, tile_y, mv_x, mv_y, pixels=None, tlast=None):
    """Tile of holes with the given pixels {(column, row): packed pixel}."""
    data = []
    pixels = pixels or {}
    for beat in range(m.TILE_BEATS):
        column = 2 * (beat % m.ROW_BEATS)
        row = beat // m.ROW_BEATS
        data.append(m.pack_beat(pixels.get((column, row), HOLE), pixels.get((column + 1, row), HOLE)))
    tuser = [m.pack_tuser(mv_x, mv_y, tile_x, tile_y, view)] * m.TILE_BEATS
    tile = m.Tile(data=data, tuser=tuser)
    if tlast is not None:
        tile.tlast = tlast
    return tile


def slot(outputs, tile_index, beat, lane):
    value = outputs[tile_index * m.TILE_BEATS + beat] >> (32 * lane)
    return (value >> 30) & 3, value & 0x3FFFFFFF


def confident_background(view, y, x):
    return m.pack_word(m.pack_rgb(x & 0x3FF, y & 0x3FF, 7), 2000, 5)


class UpdateRule(unittest.TestCase):

    def test_blend_rounds_toward_minus_infinity(self):
        # 37 - 100 = -63, and -63 >>> 2 = -16
        self.assertEqual(m.blend_channel(100, 37, 2), 84)
        self.assertEqual(m.blend_channel(500, 600, 2), 525)
        self.assertEqual(m.blend_channel(1000, 0, 2), 750)
        self.assertEqual(m.blend_channel(5, 6, 0), 6)

    def test_blend_replace_and_reject(self):
        config = m.Config(blend_shift=2, replace_threshold=256)
        stored = m.pack_word(m.pack_rgb(100, 500, 1000), 1000, 3, upper=0x2ABC)

        blended = m.update_word(stored, m.unpack_pixel(m.pack_pixel(37, 600, 0, 1100, False)), config)
        self.assertEqual(blended, m.pack_word(m.pack_rgb(84, 525, 750), 1100, 4))
        self.assertEqual(blended >> 50, 0)

        replaced = m.update_word(stored, m.unpack_pixel(m.pack_pixel(1, 2, 3, 1257, False)), config)
        self.assertEqual(replaced, m.pack_word(m.pack_rgb(1, 2, 3), 1257, 1))

        at_threshold = m.update_word(stored, m.unpack_pixel(m.pack_pixel(1, 2, 3, 1256, False)), config)
        self.assertEqual(m.unpack_word(at_threshold).confidence, 4)

        self.assertIsNone(m.update_word(stored, m.unpack_pixel(m.pack_pixel(1, 2, 3, 999, False)), config))

        empty = m.pack_word(m.pack_rgb(9, 9, 9), 3000, 0)
        self.assertEqual(m.update_word(empty, m.unpack_pixel(m.pack_pixel(4, 5, 6, 10, False)), config),
                         m.pack_word(m.pack_rgb(4, 5, 6), 10, 1))

        full = m.pack_word(m.pack_rgb(9, 9, 9), 3000, 15)
        self.assertEqual(m.unpack_word(m.update_word(full, m.unpack_pixel(m.pack_pixel(4, 5, 6, 3000, False)),
                                                     config)).confidence, 15)


class TileBoundary(unittest.TestCase):

    def test_same_word_on_consecutive_beats(self):
        # tile (10, 5) mv (+2, -8) then tile (11, 5) mv (0, +7): beat 127 and beat 0 both use the words
        # at x = 176 and 177 of row 87, stored with confidence 0
        self.assertEqual(m.beat_pixels(10, 5, 127), (174, 95))
        self.assertEqual(m.beat_pixels(11, 5, 0), (176, 80))

        def background(view, y, x):
            if y == 87 and x in (176, 177):
                return m.pack_word(m.pack_rgb(1, 1, 1), 50, 0)
            return confident_background(view, y, x)

        far0 = m.pack_pixel(900, 10, 20, 900, False)
        far1 = m.pack_pixel(901, 11, 21, 900, False)
        near = m.pack_pixel(700, 30, 40, 700, False)
        first = make_tile(0, 10, 5, 2, -8, {(14, 15): far0, (15, 15): far1})
        second = make_tile(0, 11, 5, 0, 7, {(0, 0): near})
        outputs, frame, _ = m.run([first, second], m.RESET_CONFIG, m.FrameBuffer(background))

        self.assertEqual(frame.read(0, 87, 176), m.pack_word(m.pack_rgb(900, 10, 20), 900, 1))
        self.assertEqual(frame.read(0, 87, 177), m.pack_word(m.pack_rgb(901, 11, 21), 900, 1))
        self.assertEqual(slot(outputs, 1, 0, 0), (m.TAG_INPUT, m.pack_rgb(700, 30, 40)))
        self.assertEqual(slot(outputs, 1, 0, 1), (m.TAG_TEMPORAL, m.pack_rgb(901, 11, 21)))


class FrameEdges(unittest.TestCase):

    def test_padding_rows_leave_the_background_alone(self):
        # tile (31, 67), beat 80 is row 1082, and mv (0, -5) maps it to row 1077 inside the frame
        self.assertEqual(m.beat_pixels(31, 67, 80), (496, 1082))

        def background(view, y, x):
            return m.pack_word(m.pack_rgb(3, 3, 3), 100, 0)

        # (2, 7) is on row 1079, the last row inside the frame, and does update its word
        zero = m.pack_pixel(0, 0, 0, 0, False)
        tile = make_tile(1, 31, 67, 0, -5, {(0, 10): zero, (2, 7): m.pack_pixel(5, 6, 7, 100, False)})
        outputs, frame, model = m.run([tile], m.RESET_CONFIG, m.FrameBuffer(background))

        self.assertEqual(frame.written, {(1, 1074, 498): m.pack_word(m.pack_rgb(5, 6, 7), 100, 1)})
        self.assertEqual(slot(outputs, 0, 80, 0), (m.TAG_INPUT, 0))
        # a hole in a padding row is not filled either
        self.assertEqual(slot(outputs, 0, 80, 1), (m.TAG_INPUT, 0))
        self.assertEqual(slot(outputs, 0, 95, 1), (m.TAG_INPUT, 0))
        self.assertEqual(model.status, 0)

    def test_words_outside_the_frame(self):
        # tile (0, 0) with mv (-8, -8): the first rows and columns map above and left of the frame
        empty = m.pack_pixel(0, 0, 0, 0, True)
        source = m.pack_pixel(11, 12, 13, 500, False)
        tile = make_tile(2, 0, 0, -8, -8, {(0, 0): source, (1, 0): empty, (15, 15): source})
        outputs, frame, _ = m.run([tile], m.RESET_CONFIG, m.FrameBuffer(confident_background))

        # (0, 0) maps to (-8, -8): inserted by the rule, but never written
        # (15, 15) maps to (7, 7), a confident word at depth 2000: not inserted
        self.assertEqual(frame.written, {})
        self.assertEqual(slot(outputs, 0, 0, 1), (m.TAG_SPATIAL, m.pack_rgb(11, 12, 13)))
        # beat 127 pixel 0 is (14, 15), a hole on the confident word (6, 7)
        self.assertEqual(slot(outputs, 0, 127, 0), (m.TAG_TEMPORAL, confident_background(2, 7, 6) & 0x3FFFFFFF))


class BackgroundStart(unittest.TestCase):

    def test_stale_word_is_never_replaced(self):
        # The depth gate rejects every pixel nearer than a confident word, and confidence never falls,
        # so a stale far word outlives any number of frames. This is why the background starts at zero.
        stale = m.pack_word(m.pack_rgb(700, 10, 10), 60000, 5)
        scene = m.pack_pixel(100, 200, 300, 20000, False)
        frames = [make_tile(0, 0, 0, 0, 0, {(5, 5): scene}) for _ in range(40)]
        holes = make_tile(0, 0, 0, 0, 0)
        # (5, 5) is pixel 1 of beat 42
        self.assertEqual(m.beat_pixels(0, 0, 42), (4, 5))

        def stale_start(view, y, x):
            return stale if (view, y, x) == (0, 5, 5) else 0

        outputs, frame, _ = m.run(frames + [holes], m.RESET_CONFIG, m.FrameBuffer(stale_start))
        self.assertEqual(frame.read(0, 5, 5), stale)
        self.assertEqual(slot(outputs, 40, 42, 1), (m.TAG_TEMPORAL, m.pack_rgb(700, 10, 10)))

        outputs, frame, _ = m.run(frames + [holes], m.RESET_CONFIG, m.FrameBuffer())
        self.assertEqual(frame.read(0, 5, 5), m.pack_word(m.pack_rgb(100, 200, 300), 20000, 15))
        self.assertEqual(slot(outputs, 40, 42, 1), (m.TAG_TEMPORAL, m.pack_rgb(100, 200, 300)))

        # the first frame already inserts over the zeroed word
        _, frame, _ = m.run(frames[:1], m.RESET_CONFIG, m.FrameBuffer())
        self.assertEqual(frame.read(0, 5, 5), m.pack_word(m.pack_rgb(100, 200, 300), 20000, 1))


class SpatialFallback(unittest.TestCase):

    def row(self, candidates):
        row = [m.Pixel(0, 0, 0, 0, True)] * 16
        for index, depth in candidates.items():
            row[index] = m.Pixel(index, 0, 0, depth, False)
        return row

    def test_nearest_on_each_side_within_reach(self):
        row = self.row({0: 5, 12: 5})
        self.assertEqual(m.spatial_fill(row, 6, 8), (m.TAG_SPATIAL, m.pack_rgb(0, 0, 0)))
        self.assertEqual(m.spatial_fill(row, 9, 8), (m.TAG_SPATIAL, m.pack_rgb(12, 0, 0)))
        self.assertEqual(m.spatial_fill(row, 4, 8), (m.TAG_SPATIAL, m.pack_rgb(0, 0, 0)))
        self.assertEqual(m.spatial_fill(row, 15, 8), (m.TAG_SPATIAL, m.pack_rgb(12, 0, 0)))
        self.assertEqual(m.spatial_fill(row, 6, 4), (m.TAG_UNFILLED, 0))

    def test_farther_side_wins_and_left_on_ties(self):
        self.assertEqual(m.spatial_fill(self.row({2: 100, 7: 101}), 5, 8), (m.TAG_SPATIAL, m.pack_rgb(7, 0, 0)))
        self.assertEqual(m.spatial_fill(self.row({2: 101, 7: 100}), 5, 8), (m.TAG_SPATIAL, m.pack_rgb(2, 0, 0)))
        self.assertEqual(m.spatial_fill(self.row({}), 5, 8), (m.TAG_UNFILLED, 0))

    def test_background_before_fallback(self):
        def background(view, y, x):
            confidence = 0 if x == 3 else 2
            return m.pack_word(m.pack_rgb(50, 60, 70), 1000, confidence)

        left = m.pack_pixel(1, 0, 0, 10, False)
        tile = make_tile(0, 0, 1, 0, 0, {(0, 0): left})
        outputs, _, model = m.run([tile], m.RESET_CONFIG, m.FrameBuffer(background))
        self.assertEqual(slot(outputs, 0, 1, 1), (m.TAG_SPATIAL, m.pack_rgb(1, 0, 0)))
        self.assertEqual(slot(outputs, 0, 1, 0), (m.TAG_TEMPORAL, m.pack_rgb(50, 60, 70)))
        self.assertEqual(model.counters.spatial, 1)


class MalformedInput(unittest.TestCase):

    def test_tlast_errors_change_nothing_else(self):
        pixels = {(4, 3): m.pack_pixel(1, 2, 3, 3000, False)}
        good = make_tile(0, 1, 0, 1, 1, pixels)
        missing = make_tile(0, 1, 0, 1, 1, pixels, tlast=[False] * 128)
        reference, reference_frame, _ = m.run([good], m.RESET_CONFIG, m.FrameBuffer(confident_background))
        outputs, frame, model = m.run([missing], m.RESET_CONFIG, m.FrameBuffer(confident_background))
        self.assertEqual(outputs, reference)
        self.assertEqual(frame.written, reference_frame.written)
        self.assertEqual(model.status, m.STATUS_TLAST)

    def test_vector_clamped(self):
        pixels = {(0, 8): m.pack_pixel(1, 2, 3, 3000, False)}
        clamped = make_tile(0, 2, 2, -16, 15, pixels)
        outputs, frame, model = m.run([clamped], m.RESET_CONFIG, m.FrameBuffer(confident_background))
        # (32, 40) + (-8, +8)
        self.assertIn((0, 48, 24), frame.written)
        self.assertEqual(model.status, m.STATUS_VECTOR)

    def test_tile_outside_the_frame(self):
        config = m.Config(frame_width=6, frame_height=40)
        source = m.pack_pixel(1, 2, 3, 3000, False)
        for tile_x, tile_y in ((6, 0), (0, 3), (127, 0)):
            tile = make_tile(0, tile_x, tile_y, 0, 0, {(5, 5): source})
            outputs, frame, model = m.run([tile], config, m.FrameBuffer(confident_background))
            self.assertEqual(frame.written, {})
            self.assertEqual(model.status, m.STATUS_TILE)
            self.assertTrue(all(value & 0xC0000000C0000000 == 0 for value in outputs))
        partial = make_tile(0, 0, 2, 0, 0)
        outputs, _, model = m.run([partial], config, m.FrameBuffer(confident_background))
        self.assertEqual(model.status, 0)
        self.assertEqual(slot(outputs, 0, 63, 0)[0], m.TAG_TEMPORAL)
        self.assertEqual(slot(outputs, 0, 64, 0), (m.TAG_INPUT, 0))


if __name__ == "__main__":
    unittest.main()
