from collections import namedtuple

ELEMENTS = 32
TABLE_WORDS = 256
OFFSET_LIMIT = 48
WORD_LIMIT = 1 << 32
WIDTH_RANGE = (16, 512)
WIDE_WIDTH_RANGE = (16, 1024)   # release 2.0, the wide-line derivative
HEIGHT_RANGE = (8, 4096)

# sample stream marks (s_axis_tuser)
MARK_FRAME = 1
MARK_LINE = 2

# ERRORS register bits
LINE_MISSING = 1
LINE_EARLY = 2
FRAME_EARLY = 4
BEAT_DROPPED = 8

OutputBeat = namedtuple("OutputBeat", "data last first")
Result = namedtuple("Result", "beats errors dropped frame_open")


# ZONES AND OFFSETS

def zone(x, y, width, height):
    return 4 * (4 * y // height) + 4 * x // width


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def element_offsets(table, zone_index, element):
    word = table[zone_index * 16 + element // 2]
    field = word >> (16 * (element % 2))
    return signed_byte(field & 0xFF), signed_byte((field >> 8) & 0xFF)


def split_offset(offset):
    return offset >> 4, offset & 15


def weights(fx, fy):
    return (
        (16 - fx) * (16 - fy),
        fx * (16 - fy),
        (16 - fx) * fy,
        fx * fy,
    )


def check_word(index, word):
    if not 0 <= index < TABLE_WORDS:
        raise ValueError(f"table word {index} is not in the table")
    if not 0 <= word < WORD_LIMIT:
        raise ValueError(f"table word {index} is not a 32-bit value")
    for shift in (0, 8, 16, 24):
        offset = signed_byte((word >> shift) & 0xFF)
        if abs(offset) > OFFSET_LIMIT:
            raise ValueError(f"table word {index} holds offset {offset}")


def check_table(table):
    if len(table) != TABLE_WORDS:
        raise ValueError(f"table has {len(table)} words, not {TABLE_WORDS}")
    for index, word in enumerate(table):
        check_word(index, word)
    return list(table)


def check_writes(writes):
    # (position, word, value) -> {position: [(word, value), ...]} in the given order
    due = {}
    for position, word, value in writes:
        if position < 0:
            raise ValueError(f"table write of word {word} at position {position}, before the first")
        check_word(word, value)
        due.setdefault(position, []).append((word, value))
    return due


def check_settings(width, height, width_range=WIDTH_RANGE):
    if width % 2 or not width_range[0] <= width <= width_range[1]:
        raise ValueError(f"width {width} is not an even value in {width_range}")
    if not HEIGHT_RANGE[0] <= height <= HEIGHT_RANGE[1]:
        raise ValueError(f"height {height} is outside {HEIGHT_RANGE}")


# FRAME ACCUMULATION

class Frame:
    def __init__(self, width, height, width_range=WIDTH_RANGE):
        check_settings(width, height, width_range)
        self.width = width
        self.height = height
        self.pixels = [[0] * width for _ in range(height)]

    def add_position(self, x, y, counts, table):
        zone_index = zone(x, y, self.width, self.height)
        for element, count in enumerate(counts):
            dx, dy = element_offsets(table, zone_index, element)
            ix, fx = split_offset(dx)
            iy, fy = split_offset(dy)
            w00, w10, w01, w11 = weights(fx, fy)
            targets = (
                (x + ix, y + iy, w00),
                (x + ix + 1, y + iy, w10),
                (x + ix, y + iy + 1, w01),
                (x + ix + 1, y + iy + 1, w11),
            )
            for column, row, weight in targets:
                if 0 <= column < self.width and 0 <= row < self.height:
                    self.pixels[row][column] += count * weight

    def beats(self):
        beats = []
        for row_index, row in enumerate(self.pixels):
            for column in range(0, self.width, 2):
                low, high = row[column], row[column + 1]
                if low >= WORD_LIMIT or high >= WORD_LIMIT:
                    raise OverflowError(f"pixel sum over 32 bits in row {row_index}")
                beats.append(OutputBeat(
                    data=low | high << 32,
                    last=column == self.width - 2,
                    first=row_index == 0 and column == 0,
                ))
        return beats


# SAMPLE SEQUENCER

class Engine:
    # A table write applies at a position boundary: from the first position
    # that enters the lanes after it, so every position reads the table wholly
    # before or wholly after the write. Writes are given as (position, word,
    # value), applied before the position of that index, counted from 0 over
    # every position placed since the engine started (taken or padded, across
    # frames; dropped beats are no positions). For a run of one frame it is
    # the raster index y * width + x.
    def __init__(self, width, height, table, writes=(), width_range=WIDTH_RANGE):
        # settings registers, copied when a frame opens
        self.width = width
        self.height = height
        self.width_range = width_range
        self.table = check_table(table)
        self.writes = check_writes(writes)
        self.positions = 0

        self.frame = None
        self.x = 0
        self.y = 0
        self.errors = 0
        self.dropped = 0
        self.beats = []
        self.images = []

    def accept(self, tuser, counts):
        if len(counts) != ELEMENTS or not all(0 <= count < 256 for count in counts):
            raise ValueError("a beat carries 32 counts of 8 bits")

        # mark checks against the counters
        # A frame opens with its first position already taken, so an open frame
        # is never at (0, 0) and every frame mark seen here is early. Likewise
        # x = 0 implies y > 0.
        if self.frame is not None and tuser & MARK_FRAME:
            self.errors |= FRAME_EARLY
            self.pad_frame()
        elif self.frame is not None and tuser & MARK_LINE and self.x > 0:
            self.errors |= LINE_EARLY
            self.pad_line()
        elif self.frame is not None and not tuser & MARK_LINE and self.x == 0:
            self.errors |= LINE_MISSING

        # no frame open
        # An early line mark that padded out the last line lands here with
        # tuser[0] = 0, so it is dropped and counted like any other beat.
        if self.frame is None:
            if not tuser & MARK_FRAME:
                self.errors |= BEAT_DROPPED
                self.dropped = (self.dropped + 1) % WORD_LIMIT
                return
            self.frame = Frame(self.width, self.height, self.width_range)
            self.x = 0
            self.y = 0

        self.place(counts)

    # the table that the next position reads, with the writes due before it
    def position_table(self):
        for word, value in self.writes.pop(self.positions, ()):
            self.table[word] = value
        self.positions += 1
        return self.table

    def place(self, counts):
        self.frame.add_position(self.x, self.y, counts, self.position_table())
        self.x += 1
        if self.x == self.frame.width:
            self.x = 0
            self.y += 1
        if self.y == self.frame.height:
            self.close_frame()

    def pad_line(self):
        while self.frame is not None and self.x != 0:
            self.place([0] * ELEMENTS)

    def pad_frame(self):
        while self.frame is not None:
            self.place([0] * ELEMENTS)

    def close_frame(self):
        self.beats.extend(self.frame.beats())
        self.images.append(self.frame.pixels)
        self.frame = None
        self.x = 0
        self.y = 0


def run(width, height, table, beats, writes=(), width_range=WIDTH_RANGE):
    engine = Engine(width, height, table, writes, width_range)
    for tuser, counts in beats:
        engine.accept(tuser, counts)
    return Result(engine.beats, engine.errors, engine.dropped, engine.frame is not None)
