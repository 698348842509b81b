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


def update(stored, depth, revision, config=m.RESET_CONFIG):
    return m.update_word(stored, m.unpack_pixel(m.pack_pixel(1, 2, 3, depth, False)), config, revision)


class InsertMargin(unittest.TestCase):

    def test_three_and_four_above(self):
        stored = m.pack_word(m.pack_rgb(100, 500, 1000), 1000, 1)
        self.assertIsNone(update(stored, 1003, 1))
        self.assertEqual(update(stored, 1004, 1), m.pack_word(m.pack_rgb(75, 375, 750), 1004, 2))
        # the base inserts at any depth from the stored one on
        self.assertEqual(update(stored, 1000, 0), m.pack_word(m.pack_rgb(75, 375, 750), 1000, 2))
        self.assertIsNone(update(stored, 1000, 1))
        self.assertEqual(update(stored, 1003, 2), update(stored, 1003, 1))
        self.assertEqual(update(stored, 1004, 2), update(stored, 1004, 1))

    def test_stored_confidence_zero_and_one(self):
        for depth in (0, 999, 1003, 1004):
            empty = m.pack_word(m.pack_rgb(9, 9, 9), 1000, 0)
            self.assertEqual(update(empty, depth, 1), m.pack_word(m.pack_rgb(1, 2, 3), depth, 1))
        one = m.pack_word(m.pack_rgb(9, 9, 9), 1000, 1)
        self.assertIsNone(update(one, 999, 1))
        self.assertEqual(m.unpack_word(update(one, 1004, 1)).confidence, 2)
        full = m.pack_word(m.pack_rgb(9, 9, 9), 1000, 15)
        self.assertIsNone(update(full, 1003, 1))
        self.assertEqual(m.unpack_word(update(full, 1004, 1)).confidence, 15)

    def test_top_and_bottom_of_the_range(self):
        def word(depth, confidence=1):
            return m.pack_word(m.pack_rgb(9, 9, 9), depth, confidence)

        self.assertEqual(m.unpack_word(update(word(65531), 65535, 1)).depth, 65535)
        for stored in (65532, 65533, 65534, 65535):
            for depth in (0, 1, 2, 3, 65535):
                self.assertIsNone(update(word(stored), depth, 1), (stored, depth))
        # only confidence zero replaces a word above 65531
        self.assertEqual(update(word(65535, 0), 0, 1), m.pack_word(m.pack_rgb(1, 2, 3), 0, 1))
        # depth - 4 below zero is no insertion
        for depth in range(4):
            self.assertIsNone(update(word(0), depth, 1))
        self.assertEqual(m.unpack_word(update(word(0), 4, 1)).depth, 4)

    def test_replace_rule_unchanged(self):
        stored = m.pack_word(m.pack_rgb(100, 100, 100), 1000, 3)
        at_four = m.Config(blend_shift=1, replace_threshold=4)
        self.assertEqual(m.unpack_word(update(stored, 1004, 1, at_four)).confidence, 4)
        self.assertEqual(update(stored, 1005, 1, at_four), m.pack_word(m.pack_rgb(1, 2, 3), 1005, 1))
        at_three = m.Config(replace_threshold=3)
        self.assertEqual(update(stored, 1004, 1, at_three), m.pack_word(m.pack_rgb(1, 2, 3), 1004, 1))
        self.assertIsNone(update(stored, 1003, 1, at_three))

    def test_forwarded_word_at_a_tile_boundary(self):
        # the words of TileBoundary: beat 127 inserts depth 900 over confidence 0, beat 0 follows
        def background(view, y, x):
            if y == 87 and x in (176, 177):
                return m.pack_word(m.pack_rgb(1, 1, 1), 50, 0)
            return confident_background(view, y, x)

        far = m.pack_pixel(900, 10, 20, 900, False)
        first = make_tile(0, 10, 5, 2, -8, {(14, 15): far, (15, 15): far})
        for depth, revision, expected in ((903, 1, None), (904, 1, 2), (903, 0, 2)):
            near = m.pack_pixel(700, 30, 40, depth, False)
            second = make_tile(0, 11, 5, 0, 7, {(0, 0): near})
            outputs, frame, _ = m.run([first, second], m.RESET_CONFIG, m.FrameBuffer(background), revision)
            word = m.unpack_word(frame.read(0, 87, 176))
            if expected is None:
                self.assertEqual(word, m.Word(m.pack_rgb(900, 10, 20), 900, 1))
            else:
                self.assertEqual((word.depth, word.confidence), (depth, expected))
            self.assertEqual(slot(outputs, 1, 0, 1), (m.TAG_TEMPORAL, m.pack_rgb(900, 10, 20)))


class FillConfidence(unittest.TestCase):

    def test_register(self):
        for revision in (0, 1):
            self.assertNotIn(m.FILL_CONFIDENCE, m.register_map(revision))
            self.assertEqual(m.shadow_registers(revision), list(range(0x02, 0x08)))
        register = m.register_map(2)[0x08]
        self.assertEqual((register.name, register.access, register.reset, register.mask),
                         ("FILL_CONFIDENCE", "RW", 1, 0x07))
        self.assertEqual(m.shadow_registers(2), list(range(0x02, 0x09)))
        self.assertEqual(m.shadow_values(m.Config(fill_confidence=7), 2)[0x08], 7)
        self.assertNotIn(0x08, m.shadow_values(m.Config(fill_confidence=7), 1))
        self.assertEqual(m.RESET_CONFIG.fill_confidence, 1)

    def fill(self, fill_confidence, revision=2):
        # tile (1, 0) with mv (0, -8): rows 0 to 7 read words above the frame, row 8 on reads words
        # of confidence x mod 16 at x = 16 + column, row 9 is a row of holes
        def background(view, y, x):
            return m.pack_word(m.pack_rgb(x & 0x3FF, y, 5), 1000, x % 16)

        pixels = {(0, 9): m.pack_pixel(7, 7, 7, 100, False)}
        tile = make_tile(0, 1, 0, 0, -8, pixels)
        config = m.Config(frame_width=6, frame_height=12, fill_confidence=fill_confidence)
        outputs, _, model = m.run([tile], config, m.FrameBuffer(background), revision)
        return outputs, model

    def test_values_zero_one_and_seven(self):
        # row 9: beat 72 holds columns 0 and 1, beat 75 columns 6 and 7, of confidences 1, 6 and 7
        spatial = (m.TAG_SPATIAL, m.pack_rgb(7, 7, 7))
        for fill_confidence, column_one, column_six, column_seven in (
                (0, m.TAG_TEMPORAL, m.TAG_TEMPORAL, m.TAG_TEMPORAL),
                (1, m.TAG_TEMPORAL, m.TAG_TEMPORAL, m.TAG_TEMPORAL),
                (7, m.TAG_SPATIAL, m.TAG_SPATIAL, m.TAG_TEMPORAL)):
            outputs, _ = self.fill(fill_confidence)
            for beat, lane, column, tag in ((72, 1, 1, column_one), (75, 0, 6, column_six), (75, 1, 7, column_seven)):
                expected = (tag, m.pack_rgb(16 + column, 1, 5)) if tag == m.TAG_TEMPORAL else spatial
                self.assertEqual(slot(outputs, 0, beat, lane), expected, (fill_confidence, column))

            # confidence zero: column 0 of row 10 reads the word at x = 16
            if fill_confidence == 0:
                self.assertEqual(slot(outputs, 0, 80, 0), (m.TAG_TEMPORAL, m.pack_rgb(16, 2, 5)))
            else:
                self.assertEqual(slot(outputs, 0, 80, 0)[0], m.TAG_UNFILLED)

    def test_words_outside_the_frame_and_padding_rows(self):
        outputs, model = self.fill(0)
        self.assertEqual(slot(outputs, 0, 0, 0), (m.TAG_TEMPORAL, m.OUTSIDE_FILL_RGB))
        # rows 12 to 15 lie below the frame, and their holes leave as they came
        self.assertEqual(slot(outputs, 0, 96, 0), (m.TAG_INPUT, 0))
        self.assertEqual(model.counters.temporal, 12 * 16 - 1)
        outputs, model = self.fill(1)
        self.assertEqual(slot(outputs, 0, 0, 0)[0], m.TAG_UNFILLED)
        # rows 0 to 7, and column 0 of the rows of holes 8, 10 and 11
        self.assertEqual(model.counters.unfilled, 8 * 16 + 3)

    def test_field_is_ignored_before_revision_two(self):
        for revision in (0, 1):
            self.assertEqual(self.fill(7, revision)[0], self.fill(1, revision)[0])
        self.assertEqual(self.fill(1, 2)[0], self.fill(1, 1)[0])

    def test_one_value_per_tile(self):
        def background(view, y, x):
            return m.pack_word(m.pack_rgb(1, 2, 3), 1000, 4)

        tiles = [make_tile(0, tile_x, 0, 0, 0) for tile_x in range(3)]
        configs = [m.Config(fill_confidence=value) for value in (4, 5, 0)]
        outputs, _, model = m.run(tiles, configs, m.FrameBuffer(background), 2)
        self.assertEqual([slot(outputs, index, 64, 0)[0] for index in range(3)],
                         [m.TAG_TEMPORAL, m.TAG_UNFILLED, m.TAG_TEMPORAL])
        self.assertEqual(model.counters.temporal, 2 * 256)


if __name__ == "__main__":
    unittest.main()
