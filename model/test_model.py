import random

import pytest

import make_cases
import sagaing_pre_model as model

ZERO_TABLE = [0] * model.TABLE_WORDS


# HELPERS

def uniform_table(dx, dy):
    return [make_cases.table_word(dx, dy, dx, dy)] * model.TABLE_WORDS


def single_count(element, count):
    counts = [0] * model.ELEMENTS
    counts[element] = count
    return counts


def images_of(beats, width, height):
    pixels = []
    for beat in beats:
        pixels += [beat.data & 0xFFFFFFFF, beat.data >> 32]
    frame_size = width * height
    assert len(pixels) % frame_size == 0
    images = []
    for start in range(0, len(pixels), frame_size):
        frame = pixels[start:start + frame_size]
        images.append([frame[row * width:(row + 1) * width] for row in range(height)])
    return images


def labelled_run(width, height, marks):
    # Beat n carries the count n + 1 on element 0 and every offset is zero, so
    # each pixel shows which beat was taken at its position.
    beats = [(mark, single_count(0, index + 1)) for index, mark in enumerate(marks)]
    engine = model.Engine(width, height, ZERO_TABLE)
    for tuser, counts in beats:
        engine.accept(tuser, counts)
    labels = [[[pixel // 256 for pixel in row] for row in image]
              for image in images_of(engine.beats, width, height)]
    return engine, labels


def frame_marks(line_lengths, line_mark=model.MARK_LINE):
    marks = []
    for line, length in enumerate(line_lengths):
        first = model.MARK_FRAME if line == 0 else line_mark
        marks += [first] + [0] * (length - 1)
    return marks


def label_grid(width, rows, first_label):
    grid = []
    label = first_label
    for length in rows:
        grid.append(list(range(label, label + length)) + [0] * (width - length))
        label += length
    return grid


# WEIGHTS AND OFFSETS

def test_weights_sum_to_256():
    for fx in range(16):
        for fy in range(16):
            assert sum(model.weights(fx, fy)) == 256


def test_offset_split_floors():
    assert model.split_offset(-48) == (-3, 0)
    assert model.split_offset(-47) == (-3, 1)
    assert model.split_offset(-1) == (-1, 15)
    assert model.split_offset(0) == (0, 0)
    assert model.split_offset(47) == (2, 15)
    assert model.split_offset(48) == (3, 0)
    for offset in range(-48, 49):
        step, fraction = model.split_offset(offset)
        assert step * 16 + fraction == offset and 0 <= fraction < 16


def test_table_layout():
    table = list(ZERO_TABLE)
    table[5 * 16 + 3] = make_cases.table_word(-48, 48, 17, -1)
    assert model.element_offsets(table, 5, 6) == (-48, 48)
    assert model.element_offsets(table, 5, 7) == (17, -1)
    assert model.element_offsets(table, 5, 5) == (0, 0)
    assert model.element_offsets(table, 4, 6) == (0, 0)


def test_table_rejects_offsets_over_48():
    table = list(ZERO_TABLE)
    table[9] = make_cases.table_word(0, 0, 49, 0)
    with pytest.raises(ValueError):
        model.Engine(16, 8, table)
    table[9] = make_cases.table_word(0, -49, 0, 0)
    with pytest.raises(ValueError):
        model.Engine(16, 8, table)


# ZONES

def check_zone_examples():
    columns = [model.zone(x, 0, 18, 9) for x in range(18)]
    assert columns == [0] * 5 + [1] * 4 + [2] * 5 + [3] * 4
    assert model.zone(200, 100, 512, 512) == 1
    assert model.zone(17, 0, 18, 9) == 3
    assert model.zone(0, 8, 18, 9) == 12
    assert model.zone(17, 8, 18, 9) == 15


def test_zone_examples():
    check_zone_examples()


def test_position_reads_its_zone_word():
    # zone 6 is columns 8..11 of lines 2..3 at 16 x 8
    table = list(ZERO_TABLE)
    table[6 * 16 + 1] = make_cases.table_word(0, 0, 16, -16)
    beats = [(model.MARK_FRAME if index == 0 else 0,
              single_count(3, 200) if index == 3 * 16 + 9 else [0] * model.ELEMENTS)
             for index in range(16 * 8)]
    result = model.run(16, 8, table, beats)
    image = images_of(result.beats, 16, 8)[0]
    assert image[2][10] == 200 * 256
    assert sum(map(sum, image)) == 200 * 256


# PIXEL VALUES

@pytest.mark.parametrize("dx, dy, position, expected", [
    (0, 0, (8, 4), {(8, 4): 256}),
    (-48, -48, (8, 4), {(5, 1): 256}),
    (48, 48, (8, 4), {(11, 7): 256}),
    (-40, 24, (8, 4), {(5, 5): 64, (6, 5): 64, (5, 6): 64, (6, 6): 64}),
    (-1, 1, (8, 4), {(7, 4): 15, (8, 4): 225, (7, 5): 1, (8, 5): 15}),
    (-48, -48, (3, 3), {(0, 0): 256}),
    (-48, -48, (2, 5), {}),
    (48, 48, (12, 4), {(15, 7): 256}),
    (48, 48, (13, 4), {}),
    (48, 48, (12, 5), {}),
    (-17, 33, (1, 5), {(0, 7): 225}),
    (-17, 33, (0, 5), {}),
])
def test_single_count_lands(dx, dy, position, expected):
    x, y = position
    beats = [(model.MARK_FRAME if index == 0 else 0,
              single_count(13, 255) if index == y * 16 + x else [0] * model.ELEMENTS)
             for index in range(16 * 8)]
    result = model.run(16, 8, uniform_table(dx, dy), beats)
    image = images_of(result.beats, 16, 8)[0]
    landed = {(column, row): value for row, values in enumerate(image)
              for column, value in enumerate(values) if value}
    assert landed == {pixel: 255 * weight for pixel, weight in expected.items()}


def test_worst_case_sum_fits_32_bits():
    worst = 49 * 32 * 255 * 256
    assert worst == 102_359_040
    assert worst < 2 ** 32

    # full load with zero offsets gives every pixel 32 x 255 x 256
    beats = [(model.MARK_FRAME if index == 0 else 0, [255] * model.ELEMENTS)
             for index in range(16 * 8)]
    result = model.run(16, 8, ZERO_TABLE, beats)
    for image in images_of(result.beats, 16, 8):
        assert all(pixel == 32 * 255 * 256 for row in image for pixel in row)


def test_pixel_over_32_bits_refused():
    frame = model.Frame(16, 8)
    frame.pixels[2][5] = 2 ** 32
    with pytest.raises(OverflowError):
        frame.beats()


# PIXEL STREAM

@pytest.mark.parametrize("width, height", [(16, 8), (18, 9), (24, 10), (512, 8)])
def test_frame_shape(width, height):
    marks = [model.MARK_FRAME] + [0] * (width * height - 1)
    engine = model.Engine(width, height, ZERO_TABLE)
    for mark in marks * 2:
        engine.accept(mark, [0] * model.ELEMENTS)
    beats = engine.beats
    per_frame = width * height // 2
    assert len(beats) == 2 * per_frame
    assert [index for index, beat in enumerate(beats) if beat.last] == \
        list(range(width // 2 - 1, len(beats), width // 2))
    assert [index for index, beat in enumerate(beats) if beat.first] == [0, per_frame]


def test_pixel_order_in_beat():
    beats = [(model.MARK_FRAME if index == 0 else 0, single_count(0, index % 251 + 1))
             for index in range(16 * 8)]
    result = model.run(16, 8, ZERO_TABLE, beats)
    for index, beat in enumerate(result.beats):
        even, odd = 2 * index, 2 * index + 1
        assert beat.data & 0xFFFFFFFF == (even % 251 + 1) * 256
        assert beat.data >> 32 == (odd % 251 + 1) * 256


# MARKS AND DROPS

def test_normal_frame_no_errors():
    engine, labels = labelled_run(16, 8, frame_marks([16] * 8))
    assert labels == [label_grid(16, [16] * 8, 1)]
    assert (engine.errors, engine.dropped, engine.frame) == (0, 0, None)


def test_early_line_mark_pads_line():
    rows = [16, 10] + [16] * 6
    engine, labels = labelled_run(16, 8, frame_marks(rows))
    assert labels == [label_grid(16, rows, 1)]
    assert engine.errors == model.LINE_EARLY
    assert engine.dropped == 0


def test_early_line_mark_on_last_line_ends_frame():
    rows = [16] * 7 + [10]
    marks = frame_marks(rows) + [model.MARK_LINE] + frame_marks([16] * 8)
    engine, labels = labelled_run(16, 8, marks)
    frame_beats = sum(rows)
    assert labels == [label_grid(16, rows, 1), label_grid(16, [16] * 8, frame_beats + 2)]
    assert engine.errors == model.LINE_EARLY | model.BEAT_DROPPED
    assert engine.dropped == 1


def test_early_frame_mark_pads_frame():
    rows = [16, 16, 16, 5]
    marks = frame_marks(rows) + frame_marks([16] * 8)
    engine, labels = labelled_run(16, 8, marks)
    assert labels == [label_grid(16, rows + [0] * 4, 1),
                      label_grid(16, [16] * 8, sum(rows) + 1)]
    assert engine.errors == model.FRAME_EARLY
    assert engine.dropped == 0


def test_frame_mark_overrides_line_mark():
    rows = [16, 7]
    second = frame_marks([16] * 8)
    second[0] = model.MARK_FRAME | model.MARK_LINE
    engine, labels = labelled_run(16, 8, frame_marks(rows) + second)
    assert labels == [label_grid(16, rows + [0] * 6, 1),
                      label_grid(16, [16] * 8, sum(rows) + 1)]
    assert engine.errors == model.FRAME_EARLY


def test_missing_line_mark_takes_counters():
    marks = frame_marks([16] * 8)
    marks[16 * 3] = 0
    engine, labels = labelled_run(16, 8, marks)
    assert labels == [label_grid(16, [16] * 8, 1)]
    assert engine.errors == model.LINE_MISSING


def test_stream_without_line_marks():
    marks = frame_marks([16] * 8, line_mark=0)
    engine, labels = labelled_run(16, 8, marks)
    assert labels == [label_grid(16, [16] * 8, 1)]
    assert engine.errors == model.LINE_MISSING


def test_drops_without_open_frame():
    marks = [0, model.MARK_LINE, 0] + frame_marks([16] * 8) + [model.MARK_LINE, 0]
    engine, labels = labelled_run(16, 8, marks)
    assert labels == [label_grid(16, [16] * 8, 4)]
    assert engine.errors == model.BEAT_DROPPED
    assert engine.dropped == 5
    assert engine.frame is None


def test_dropped_counter_wraps():
    engine = model.Engine(16, 8, ZERO_TABLE)
    engine.dropped = 2 ** 32 - 1
    engine.accept(0, [0] * model.ELEMENTS)
    assert engine.dropped == 0


def test_padding_visits_own_positions(monkeypatch):
    visited = []
    real_zone = model.zone

    def recording_zone(x, y, width, height):
        visited.append((x, y))
        return real_zone(x, y, width, height)

    monkeypatch.setattr(model, "zone", recording_zone)
    labelled_run(16, 8, frame_marks([16, 10, 16, 3]) + [model.MARK_FRAME])
    assert visited == [(x, y) for y in range(8) for x in range(16)] + [(0, 0)]


# SETTINGS

def test_settings_taken_at_frame_start():
    engine = model.Engine(16, 8, ZERO_TABLE)
    first = frame_marks([16] * 8)
    engine.accept(first[0], [0] * model.ELEMENTS)
    engine.width = 18
    engine.height = 9
    for mark in first[1:]:
        engine.accept(mark, [0] * model.ELEMENTS)
    assert len(engine.beats) == 16 * 8 // 2
    for mark in frame_marks([18] * 9):
        engine.accept(mark, [0] * model.ELEMENTS)
    assert len(engine.beats) == 16 * 8 // 2 + 18 * 9 // 2
    assert engine.errors == 0


@pytest.mark.parametrize("width, height", [(15, 8), (17, 8), (514, 8), (16, 7), (16, 4097)])
def test_settings_out_of_range_refused(width, height):
    engine = model.Engine(width, height, ZERO_TABLE)
    with pytest.raises(ValueError):
        engine.accept(model.MARK_FRAME, [0] * model.ELEMENTS)


# COMMITTED VECTORS

def check_committed_vectors():
    stale = make_cases.stale_files()
    assert not stale, f"vectors differ from the model: {stale}"


def test_committed_vectors_match_model():
    check_committed_vectors()


def test_mixed_case_coverage():
    width, height, table, beats = make_cases.case_mixed(
        random.Random(make_cases.CASES["mixed"][1]))
    offsets = {model.signed_byte((word >> shift) & 0xFF)
               for word in table for shift in (0, 8, 16, 24)}
    assert {-48, 0, 48} <= offsets
    counts = {count for _, beat_counts in beats for count in beat_counts}
    assert {0, 255} <= counts
    assert len(beats) < 1000

    result = model.run(width, height, table, beats)
    assert result.errors == (model.LINE_MISSING | model.LINE_EARLY
                             | model.FRAME_EARLY | model.BEAT_DROPPED)
    assert result.dropped == 5
    assert len(result.beats) == 3 * width * height // 2


# TABLE WRITES AT POSITION BOUNDARIES

def check_write_at_boundary():
    # Zone 5 is columns 4..7 of lines 2..3 at 16 x 8. Element 7 (pair 3, word
    # 5 * 16 + 3) counts 100, 60 and 20 at positions 37, 38 and 39, (5,2) to
    # (7,2). Its offsets are (0, 0) before the write, which lands before
    # position 38, and (+16, +8) after it: step ix = 1 and fraction fy = 8, so
    # w00 = w01 = 16 x 8 = 128 land on (x+1, y) and (x+1, y+1).
    word = 5 * 16 + 3
    counts = {37: 100, 38: 60, 39: 20}
    beats = [(model.MARK_FRAME if index == 0 else 0,
              single_count(7, counts[index]) if index in counts else [0] * model.ELEMENTS)
             for index in range(16 * 8)]
    result = model.run(16, 8, ZERO_TABLE, beats,
                       writes=[(38, word, make_cases.table_word(0, 0, 16, 8))])
    image = images_of(result.beats, 16, 8)[0]
    landed = {(column, row): value for row, values in enumerate(image)
              for column, value in enumerate(values) if value}
    # position 37 on the old word, 38 and 39 on the new one
    assert landed == {(5, 2): 100 * 256,
                      (7, 2): 60 * 128, (7, 3): 60 * 128,
                      (8, 2): 20 * 128, (8, 3): 20 * 128}
    assert image[2][6] == 0


def test_write_applies_from_its_position():
    check_write_at_boundary()


def test_writes_count_positions_across_frames():
    # the second frame's position 0 is position 128 of the engine
    table = list(ZERO_TABLE)
    beats = [(model.MARK_FRAME if index % 128 == 0 else 0, single_count(0, 1)) for index in range(256)]
    result = model.run(16, 8, table, beats, writes=[(128, 0, make_cases.table_word(16, 0, 0, 0))])
    first, second = images_of(result.beats, 16, 8)
    assert first[0][0] == 256 and first[0][1] == 256
    assert second[0][0] == 0 and second[0][1] == 256
    assert table == ZERO_TABLE


@pytest.mark.parametrize("write", [(-1, 0, 0), (0, 256, 0), (0, 3, make_cases.table_word(0, 49, 0, 0))])
def test_bad_write_refused(write):
    with pytest.raises(ValueError):
        model.Engine(16, 8, ZERO_TABLE, writes=[write])


# LINES OF UP TO 1024 PIXELS

def zone_columns(width):
    return [model.zone(x, 0, width, 8) for x in range(width)]


def test_wide_zone_columns():
    assert zone_columns(1024) == [0] * 256 + [1] * 256 + [2] * 256 + [3] * 256
    assert zone_columns(1022) == [0] * 256 + [1] * 255 + [2] * 256 + [3] * 255
    assert model.zone(511, 7, 1022, 8) == 14
    assert model.zone(1023, 7, 1024, 8) == 15


@pytest.mark.parametrize("width, taken", [(1024, True), (1022, True), (514, True), (16, True),
                                          (1026, False), (1023, False), (14, False), (2048, False)])
def test_wide_width_range(width, taken):
    engine = model.Engine(width, 8, ZERO_TABLE, width_range=model.WIDE_WIDTH_RANGE)
    if taken:
        engine.accept(model.MARK_FRAME, [0] * model.ELEMENTS)
        assert engine.frame.width == width
    else:
        with pytest.raises(ValueError):
            engine.accept(model.MARK_FRAME, [0] * model.ELEMENTS)


def test_releases_1_refuse_1024():
    engine = model.Engine(1024, 8, ZERO_TABLE)
    with pytest.raises(ValueError):
        engine.accept(model.MARK_FRAME, [0] * model.ELEMENTS)


def plain_frame(width, height, table, counts):
    # The same sums as a scatter over a dictionary, with floor division for
    # the step and the zone quotients computed by comparison.
    pixels = {}
    for y in range(height):
        zone_row = max(row for row in range(4) if row * height <= 4 * y)
        for x in range(width):
            zone_column = max(column for column in range(4) if column * width <= 4 * x)
            zone_index = 4 * zone_row + zone_column
            for element in range(model.ELEMENTS):
                word = table[16 * zone_index + element // 2]
                if element % 2:
                    word >>= 16
                dx = word & 0xFF
                dy = word >> 8 & 0xFF
                dx -= 256 if dx >= 128 else 0
                dy -= 256 if dy >= 128 else 0
                for right in (0, 1):
                    for down in (0, 1):
                        weight_x = dx % 16 if right else 16 - dx % 16
                        weight_y = dy % 16 if down else 16 - dy % 16
                        column = x + dx // 16 + right
                        row = y + dy // 16 + down
                        if 0 <= column < width and 0 <= row < height:
                            pixels[column, row] = pixels.get((column, row), 0) + \
                                counts[y * width + x][element] * weight_x * weight_y
    beats = []
    for row in range(height):
        for column in range(0, width, 2):
            beats.append(model.OutputBeat(
                data=pixels.get((column, row), 0) | pixels.get((column + 1, row), 0) << 32,
                last=column == width - 2,
                first=row == 0 and column == 0))
    return beats


def check_wide_frame():
    rng = random.Random(1024)
    width, height = 1024, 8
    table = make_cases.random_table(rng)
    counts = [make_cases.random_counts(rng) for _ in range(width * height)]
    beats = [(model.MARK_FRAME if index == 0 else (model.MARK_LINE if index % width == 0 else 0), position)
             for index, position in enumerate(counts)]
    result = model.run(width, height, table, beats, width_range=model.WIDE_WIDTH_RANGE)
    assert result.errors == 0 and not result.frame_open
    assert result.beats == plain_frame(width, height, table, counts)


def test_wide_frame_against_plain_loop():
    check_wide_frame()


# WRONG MODEL

def test_column_major_zones_caught(monkeypatch):
    def column_major_zone(x, y, width, height):
        return 4 * (4 * x // width) + 4 * y // height

    monkeypatch.setattr(model, "zone", column_major_zone)
    for check in (check_zone_examples, check_committed_vectors):
        with pytest.raises(AssertionError):
            check()


def test_write_within_position_caught(monkeypatch):
    # Release 1.0 could give the write's slot to any pair: here pairs 0 to 7
    # of the position still read the old words.
    boundary_table = model.Engine.position_table

    def write_after_eight_pairs(self):
        old = list(self.table)
        new = boundary_table(self)
        return [old[word] if word % 16 < 8 else new[word] for word in range(model.TABLE_WORDS)]

    monkeypatch.setattr(model.Engine, "position_table", write_after_eight_pairs)
    with pytest.raises(AssertionError):
        check_write_at_boundary()


def test_nine_bit_column_caught(monkeypatch):
    # a column count of nine bits, which wraps at 512
    def nine_bit_zone(x, y, width, height):
        return 4 * (4 * y // height) + 4 * (x % 512) // width

    monkeypatch.setattr(model, "zone", nine_bit_zone)
    with pytest.raises(AssertionError):
        check_wide_frame()
