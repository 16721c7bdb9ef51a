#!/usr/bin/env python3
STAGES = 7

TILES = 8
IMAGE_WIDTH = 512
ROW_BEATS = 8
STRIP_WIDTH = 80
HALO = 8
CENTER_FIRST = HALO
CENTER_LAST = STRIP_WIDTH - HALO - 1
FOREGROUND = 15
HEADER = 0x4D45524C00000003

ENDPOINT = 1
BRANCH = 2
BREAK = 3
NARROW = 4
PLANE = 5
END_OF_FRAME = 7
PLANE_WIDTH = 31

# row and column steps of neighbors 1 to 8, counterclockwise from the east
NEIGHBORS = ((0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1), (1, 0), (1, 1))
NORTH_BIT = 1 << 2
WEST_BIT = 1 << 4

# skeleton neighbors of an inner pixel of the two-pixel staircase that a 45-degree core leaves:
# NW W S SE, E N NW SE, E NE SW S and NE N W SW
STAIRCASE = (0xD8, 0x8D, 0x63, 0x36)


class Config:
    def __init__(self, min_width, pass_count, offsets):
        self.min_width = min_width
        self.pass_count = pass_count
        self.offsets = tuple(offsets)


def default_config():
    return Config(4, STAGES, [16 * tile for tile in range(TILES)])


def crossing(mask):
    bits = [(mask >> i) & 1 for i in range(8)]
    bits.append(bits[0])
    count = 0
    for k in range(4):
        if bits[2 * k] == 0 and (bits[2 * k + 1] or bits[2 * k + 2]):
            count += 1
    return count


def removable(mask, still_foreground, north_removed, west_removed):
    if mask & 0x55 == 0x55:
        return False
    if bin(mask).count("1") < 2:
        return False
    if not still_foreground:
        return False
    if crossing(mask) != 1:
        return False
    if north_removed and crossing(mask & ~NORTH_BIT) != 1:
        return False
    if west_removed and crossing(mask & ~WEST_BIT) != 1:
        return False
    return True


# decision table, index: mask of a, bit 8 any f, bit 9 north removed, bit 10 west removed
REMOVAL = [removable(index & 0xFF, index >> 8 & 1, index >> 9 & 1, index >> 10 & 1)
           for index in range(1 << 11)]


def strip_grid(rows, base):
    # one pad row and column on every side, all background
    grid = [[0] * (STRIP_WIDTH + 2) for _ in range(len(rows) + 2)]
    first = max(0, -base)
    last = min(STRIP_WIDTH, IMAGE_WIDTH - base)
    for index, pixels in enumerate(rows):
        line = grid[index + 1]
        for column in range(first, last):
            if pixels >> (base + column) & 1:
                line[column + 1] = FOREGROUND
    return grid


def thin(grid, pass_count):
    height = len(grid) - 2
    for stage in range(1, min(pass_count, STAGES) + 1):
        for row in range(1, height + 1):
            above = grid[row - 1]
            line = grid[row]
            below = grid[row + 1]
            if FOREGROUND not in line:
                continue
            for column in range(1, STRIP_WIDTH + 1):
                if line[column] != FOREGROUND:
                    continue

                # a from the pass start, or removed earlier in this pass
                codes = (line[column + 1], above[column + 1], above[column], above[column - 1],
                         line[column - 1], below[column - 1], below[column], below[column + 1])
                mask = 0
                still = 0
                for bit, code in enumerate(codes):
                    if code == FOREGROUND:
                        mask |= 1 << bit
                        still = 1
                    elif code == stage:
                        mask |= 1 << bit
                index = mask | still << 8
                if above[column] == stage:
                    index |= 1 << 9
                if line[column - 1] == stage:
                    index |= 1 << 10
                if REMOVAL[index]:
                    line[column] = stage


def depth(code):
    return code if 1 <= code <= 7 else 0


def classify(grid, min_width):
    # records as (row, strip column, type, width, run, first column)
    height = len(grid) - 2
    records = []
    for row in range(1, height + 1):
        above = grid[row - 1]
        line = grid[row]
        below = grid[row + 1]
        skeleton = [[code == FOREGROUND for code in grid[row + step]] for step in (-1, 0, 1)]
        if not any(skeleton[0]) and not any(skeleton[1]) and not any(skeleton[2]):
            continue

        narrow = {}
        plane = {}
        point = {}
        for column in range(CENTER_FIRST + 1, CENTER_LAST + 2):
            neighbors = [skeleton[1 + dr][column + dc] for dr, dc in NEIGHBORS]
            if skeleton[1][column]:
                square = False
                for dr in (-1, 0):
                    for dc in (-1, 0):
                        if (skeleton[1 + dr][column + dc] and skeleton[1 + dr][column + dc + 1]
                                and skeleton[2 + dr][column + dc] and skeleton[2 + dr][column + dc + 1]):
                            square = True
                mask = sum(1 << bit for bit, present in enumerate(neighbors) if present)
                if square or mask in STAIRCASE:
                    plane[column] = True
                    continue

                width = 1 + max(depth(line[column + 1]) + depth(line[column - 1]),
                                depth(above[column]) + depth(below[column]),
                                depth(above[column + 1]) + depth(below[column - 1]),
                                depth(above[column - 1]) + depth(below[column + 1]))
                count = sum(neighbors)
                transitions = sum(1 for i in range(8) if not neighbors[i] and neighbors[(i + 1) % 8])
                if count <= 1:
                    point[column] = (ENDPOINT, width)
                elif transitions >= 3:
                    point[column] = (BRANCH, width)
                if width < min_width:
                    narrow[column] = width
            elif line[column] == 0:
                if ((neighbors[0] and neighbors[4]) or (neighbors[2] and neighbors[6])
                        or (neighbors[1] and neighbors[5]) or (neighbors[3] and neighbors[7])):
                    point[column] = (BREAK, 0)

        # runs end at their last pixel, after that pixel's point record
        narrow_first = None
        narrow_width = 0
        plane_first = None
        for column in range(CENTER_FIRST + 1, CENTER_LAST + 2):
            strip_column = column - 1
            if column in point:
                kind, width = point[column]
                records.append((row - 1, strip_column, kind, width, 1, strip_column))
            if column in narrow:
                if narrow_first is None:
                    narrow_first = strip_column
                    narrow_width = narrow[column]
                narrow_width = min(narrow_width, narrow[column])
                if column + 1 not in narrow or strip_column == CENTER_LAST:
                    records.append((row - 1, strip_column, NARROW, narrow_width,
                                    strip_column - narrow_first + 1, narrow_first))
                    narrow_first = None
            if column in plane:
                if plane_first is None:
                    plane_first = strip_column
                if column + 1 not in plane or strip_column == CENTER_LAST:
                    records.append((row - 1, strip_column, PLANE, PLANE_WIDTH,
                                    strip_column - plane_first + 1, plane_first))
                    plane_first = None
    return records


def pack_record(row, column, kind, width, run, truncated, parity):
    return ((row & 0xFFFF) | (column & 0x1FF) << 16 | kind << 25 | (width & 0x1F) << 28
            | (run & 0x7F) << 33 | truncated << 40 | parity << 41)


def pack_end(rows, short_rows, long_rows, pass_count, truncated, parity):
    return ((rows & 0xFFFF) | short_rows << 16 | END_OF_FRAME << 25 | long_rows << 28
            | pass_count << 36 | truncated << 40 | parity << 41)


class Frame:
    def __init__(self, config, parity):
        self.config = config
        self.parity = parity
        self.rows = []
        self.short_rows = 0
        self.long_rows = 0
        self.truncated = 0


def tile_records(frame, tile, rows=None):
    config = frame.config
    base = 4 * config.offsets[tile] - HALO
    grid = strip_grid(frame.rows if rows is None else frame.rows[:rows], base)
    thin(grid, config.pass_count)
    records = []
    for row, strip_column, kind, width, run, first in classify(grid, config.min_width):
        packed = pack_record(row, base + first, kind, width, run, 0, frame.parity)
        records.append((row, strip_column, packed))
    return records


class Model:
    def __init__(self):
        self.output = []
        self.frames = []
        self.reset_state()

    def reset_state(self):
        self.shadow = default_config()
        self.frame = None
        self.parity = 0
        self.packet = None
        self.long_packet = False

    def emit(self, tile, packed):
        self.output.append(("record", tile, packed | tile << 48))

    def close_frame(self, truncated):
        frame = self.frame
        frame.truncated = truncated
        frame.tiles = []
        for tile in range(TILES):
            records = tile_records(frame, tile)
            frame.tiles.append(records)
            for row, strip_column, packed in records:
                self.emit(tile, packed)
            self.emit(tile, pack_end(len(frame.rows), frame.short_rows, frame.long_rows,
                                     frame.config.pass_count, truncated, frame.parity))
        self.frames.append(frame)
        self.frame = None

    def reset(self):
        frame = self.frame
        if frame is None:
            self.output.append(("reset", 0, 0))
        else:
            # only rows far enough above the last whole row are certain
            certain = len(frame.rows) - 1 - STAGES - 3
            for tile in range(TILES):
                for row, strip_column, packed in tile_records(frame, tile):
                    if row <= certain:
                        self.emit(tile, packed)
            self.output.append(("reset", 1, frame.parity))
        self.reset_state()

    def row(self, user, beats):
        pixels = 0
        for index, data in enumerate(beats[:ROW_BEATS]):
            pixels |= data << (64 * index)
        start = user >> 1 & 1
        end = user >> 2 & 1

        if start:
            if self.frame is not None:
                self.close_frame(1)
            self.frame = Frame(self.shadow, self.parity)
            self.parity ^= 1
        if self.frame is None:
            return

        frame = self.frame
        frame.rows.append(pixels)
        if len(beats) < ROW_BEATS:
            frame.short_rows = min(255, frame.short_rows + 1)
        if self.long_packet:
            frame.long_rows = min(255, frame.long_rows + 1)
        if end:
            self.close_frame(0)

    def configure(self, beats):
        if len(beats) != 3 or beats[0] != HEADER:
            return
        min_width = beats[1] & 0x1F
        pass_count = beats[1] >> 8 & 0xF
        if min_width == 0 or pass_count == 0 or pass_count > STAGES:
            return
        offsets = [beats[2] >> (8 * tile) & 0x7F for tile in range(TILES)]
        self.shadow = Config(min_width, pass_count, offsets)

    def beat(self, user, last, data):
        if self.packet is None:
            self.packet = (user, [])
            self.long_packet = False
        user, beats = self.packet
        if user & 1:
            if len(beats) < 4:
                beats.append(data)
        elif len(beats) < ROW_BEATS:
            beats.append(data)
        else:
            self.long_packet = True
        if last:
            self.packet = None
            if user & 1:
                self.configure(beats)
            else:
                self.row(user, beats)

    def step(self, item):
        if item[0] == "beat":
            self.beat(*item[1:])
        elif item[0] == "reset":
            self.reset()
        elif item[0] == "end":
            self.output.append(("end",))

    def run(self, items):
        for item in items:
            self.step(item)
        return self.output
