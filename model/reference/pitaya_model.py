#!/usr/bin/env python3

import argparse
import os
import sys

# CONSTANTS

CTU_SIZE = 128
BIT_DEPTH = 10
SAMPLE_MAX = (1 << BIT_DEPTH) - 1
MID_VALUE = 1 << (BIT_DEPTH - 1)
DIV_SIG_TABLE = (0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0)

ENGINES = 4
PORT_LANES = 16                 # rec and ref samples a beat
WORD_SAMPLES = 12               # line-buffer word
LINE_WORDS = 1280
CHROMA_WORD_BASE = 640
MAX_WIDTH_CTUS = 60

OP_NOP = 0
OP_PICTURE = 1
OP_CTU = 2
OP_BLOCK = 3

CHROMA_420 = 0
CHROMA_422 = 1


class ModelError(Exception):
    pass


# PICTURE CONFIGURATION

class PictureConfig:
    def __init__(self, chroma_format, collocated, width, height):
        self.chroma_format = chroma_format
        self.collocated = collocated
        self.width = width
        self.height = height

    @classmethod
    def from_register(cls, value):
        return cls(value & 1, (value >> 1) & 1, (value >> 8) & 0x3F, (value >> 16) & 0xFF)

    def register_value(self):
        return self.chroma_format | (self.collocated << 1) | (self.width << 8) | (self.height << 16)

    def is_valid(self):
        return 1 <= self.width <= MAX_WIDTH_CTUS and self.height >= 1

    def chroma_rows_per_luma_row(self):
        return 1 if self.chroma_format == CHROMA_422 else 2


class Picture:
    """Sample planes of one picture; None marks a sample not yet reconstructed."""

    def __init__(self, config):
        self.config = config
        luma_width = CTU_SIZE * config.width
        luma_height = CTU_SIZE * config.height
        chroma_height = luma_height // config.chroma_rows_per_luma_row()
        self.luma = [[None] * luma_width for _ in range(luma_height)]
        self.cb = [[None] * (luma_width // 2) for _ in range(chroma_height)]
        self.cr = [[None] * (luma_width // 2) for _ in range(chroma_height)]

    def luma_at(self, x, y):
        value = self.luma[y][x]
        if value is None:
            raise ModelError("luma (%d, %d) read before it was reconstructed" % (x, y))
        return value

    def chroma_at(self, plane, x, y):
        value = plane[y][x]
        if value is None:
            raise ModelError("chroma (%d, %d) read before it was reconstructed" % (x, y))
        return value


# COMMANDS

def encode_picture():
    return OP_PICTURE << 60


def encode_ctu(row, column, size_code):
    return (OP_CTU << 60) | (size_code << 14) | (column << 8) | row


def encode_block(line, filter_on, cclm_on):
    return (OP_BLOCK << 60) | (cclm_on << 3) | (filter_on << 2) | line


def command_op(word):
    return (word >> 60) & 0xF


def block_size(size_code):
    return 4 << size_code


class Block:
    def __init__(self, engine, picture, picture_index, global_row, row, column, size, index,
                 raw_line, filter_on, cclm_on):
        self.engine = engine
        self.picture = picture
        self.picture_index = picture_index
        self.global_row = global_row
        self.row = row
        self.column = column
        self.size = size
        self.index = index
        per_row = CTU_SIZE // size
        self.x = size * (index % per_row)
        self.y = size * (index // per_row)
        self.raw_line = raw_line
        self.line = effective_line(raw_line, self.y)
        self.filter_on = filter_on
        self.cclm_on = int(cclm_on and size >= 8)
        self.luma_x = CTU_SIZE * column + self.x
        self.luma_y = CTU_SIZE * row + self.y
        config = picture.config
        self.chroma_width = size // 2
        self.chroma_height = size if config.chroma_format == CHROMA_422 else size // 2
        self.chroma_x = self.luma_x // 2
        self.chroma_y = self.luma_y // config.chroma_rows_per_luma_row()

    @property
    def config(self):
        return self.picture.config

    def last_in_ctu(self):
        return self.index == (CTU_SIZE // self.size) ** 2 - 1

    def describe(self):
        return "g %d r %d c %d x %d y %d S %d" % (self.global_row, self.row, self.column,
                                                  self.x, self.y, self.size)


def effective_line(line, y):
    return 0 if y == 0 else line


class DispatchResult:
    def __init__(self):
        self.engine_blocks = [[] for _ in range(ENGINES)]
        self.blocks = []
        self.pictures = []
        self.commands = 0
        self.error = 0
        self.pictures_completed = 0


def dispatch(commands, config_values, first_row=0):
    """Route the command stream as dispatch does: global rows, engine g mod 4, shadow configuration.

    first_row is the global row of the first picture, 0 after a core reset.
    """
    result = DispatchResult()
    row_base = first_row & 0xFFFF
    previous_height = 0
    picture_commands = 0
    shadow = None
    picture = None
    current = None
    blocks_left = 0

    for word in commands:
        result.commands += 1
        op = command_op(word)

        if op == OP_NOP:
            continue

        if op == OP_PICTURE:
            if blocks_left:
                raise ModelError("PICTURE inside a CTU")
            index = picture_commands
            if index >= len(config_values):
                raise ModelError("no CONFIG value for picture %d" % index)
            config = PictureConfig.from_register(config_values[index])
            picture_commands += 1
            if not config.is_valid():
                result.error |= 2
                picture = None
                continue
            shadow = config
            row_base = (row_base + previous_height) & 0xFFFF
            previous_height = shadow.height
            picture = Picture(shadow)
            result.pictures.append(picture)
            continue

        if op == OP_CTU:
            if picture is None or blocks_left:
                raise ModelError("CTU command out of place (no valid PICTURE before it, or inside a CTU)")
            row = word & 0xFF
            column = (word >> 8) & 0x3F
            size_code = (word >> 14) & 0x7
            if row >= shadow.height or column >= shadow.width or size_code > 4:
                raise ModelError("CTU command outside the picture")
            global_row = (row_base + row) & 0xFFFF
            current = (global_row % ENGINES, global_row, row, column, block_size(size_code), 0)
            blocks_left = (CTU_SIZE // block_size(size_code)) ** 2
            continue

        if op == OP_BLOCK:
            if not blocks_left:
                raise ModelError("BLOCK command without a CTU")
            engine, global_row, row, column, size, index = current
            block = Block(engine, picture, len(result.pictures) - 1, global_row, row, column, size,
                          index, word & 3, (word >> 2) & 1, (word >> 3) & 1)
            result.engine_blocks[engine].append(block)
            result.blocks.append(block)
            current = (engine, global_row, row, column, size, index + 1)
            blocks_left -= 1
            if blocks_left == 0 and row == shadow.height - 1 and column == shadow.width - 1:
                result.pictures_completed += 1
            continue

        result.error |= 1

    if blocks_left:
        raise ModelError("command stream ends inside a CTU")
    return result


def check_wavefront(commands, config_values, first_row=0):
    """Return the contract violations of a command stream (empty when it is legal).

    Rows are counted on from first_row without the wrap, and rows before it count as ended.
    """
    violations = []
    finished = set()
    row_commands_done = {}
    row_base = first_row
    previous_height = 0
    picture_index = -1
    open_ctu = None
    blocks_left = 0
    width = height = 0
    after_bad_picture = False

    for position, word in enumerate(commands):
        op = command_op(word)
        if op == OP_PICTURE:
            picture_index += 1
            if open_ctu is not None:
                violations.append("%d: PICTURE inside a CTU" % position)
            config = PictureConfig.from_register(config_values[picture_index])
            if not config.is_valid():
                after_bad_picture = True
                continue
            after_bad_picture = False
            for row in range(height):
                for column in range(width):
                    if (row_base + row, column) not in finished:
                        violations.append("%d: PICTURE before CTU (%d, %d) of the previous picture"
                                          % (position, row_base + row, column))
            row_base += previous_height
            previous_height = config.height
            width = config.width
            height = config.height
        elif op == OP_CTU:
            row = word & 0xFF
            column = (word >> 8) & 0x3F
            global_row = row_base + row
            if open_ctu is not None:
                violations.append("%d: CTU inside a CTU" % position)
            if after_bad_picture:
                violations.append("%d: CTU after a PICTURE with a bad configuration" % position)
            above_right = min(column + 1, width - 1)
            if row > 0 and (global_row - 1, above_right) not in finished:
                violations.append("%d: CTU (%d, %d) before CTU (%d, %d)"
                                  % (position, global_row, column, global_row - 1, above_right))
            if column > 0 and (global_row, column - 1) not in finished:
                violations.append("%d: CTU (%d, %d) out of column order" % (position, global_row, column))
            if global_row - ENGINES >= first_row and not row_commands_done.get(global_row - ENGINES, False):
                violations.append("%d: row %d before the end of row %d" % (position, global_row, global_row - ENGINES))
            open_ctu = (global_row, column)
            blocks_left = (CTU_SIZE // block_size((word >> 14) & 7)) ** 2
        elif op == OP_BLOCK:
            blocks_left -= 1
            if blocks_left == 0:
                finished.add(open_ctu)
                if open_ctu[1] == width - 1:
                    row_commands_done[open_ctu[0]] = True
                open_ctu = None
    return violations


# REFERENCE ARRAY

def above_available(block):
    """Availability of above[0..S-1] and above[S..2S-1]."""
    width = block.config.width
    if block.y > 0:
        return True, block.x + block.size < CTU_SIZE
    near = block.row > 0
    far = block.row > 0 and (block.x + block.size < CTU_SIZE or block.column + 1 < width)
    return near, far


def left_available(block):
    """Availability of left[0..S-1] and left[S..2S-1]."""
    if block.x > 0:
        return True, False
    near = block.column > 0
    far = block.column > 0 and block.y + block.size < CTU_SIZE
    return near, far


def corner_available(block):
    return (block.y > 0 or block.row > 0) and (block.x > 0 or block.column > 0)


def reference_availability(block):
    size = block.size
    above_near, above_far = above_available(block)
    left_near, left_far = left_available(block)
    available = [False] * (4 * size + 1)
    for j in range(2 * size):
        i = 2 * size - 1 - j
        available[j] = left_near if i < size else left_far
    available[2 * size] = corner_available(block)
    for i in range(2 * size):
        available[2 * size + 1 + i] = above_near if i < size else above_far
    return available


def reference_raw(block, available):
    """Samples of the array where available, None elsewhere."""
    size = block.size
    line = block.line
    x0 = block.luma_x
    y0 = block.luma_y
    samples = [None] * (4 * size + 1)
    for j in range(2 * size):
        if available[j]:
            samples[j] = held_luma(block, x0 - 1 - line, y0 + 2 * size - 1 - j)
    if available[2 * size]:
        samples[2 * size] = held_luma(block, x0 - 1 - line, y0 - 1 - line)
    for i in range(2 * size):
        if available[2 * size + 1 + i]:
            samples[2 * size + 1 + i] = held_luma(block, x0 + i, y0 - 1 - line)
    return samples


def substitute_reference(samples, available):
    if not any(available):
        return [MID_VALUE] * len(samples)
    out = list(samples)
    if not available[0]:
        out[0] = samples[available.index(True)]
    for j in range(1, len(out)):
        if not available[j]:
            out[j] = out[j - 1]
    return out


def filter_reference(samples):
    out = list(samples)
    for j in range(1, len(samples) - 1):
        out[j] = (samples[j - 1] + 2 * samples[j] + samples[j + 1] + 2) >> 2
    return out


def reference_array(block):
    available = reference_availability(block)
    samples = substitute_reference(reference_raw(block, available), available)
    if block.filter_on:
        samples = filter_reference(samples)
    return samples


# LUMA DOWN-SAMPLING

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def held_luma(block, x, y):
    """Luma at picture (x, y) from what the engine holds for the block.

    Above a CTU only the line-buffer row exists, so a read of any other row above the CTU is a model
    error, as is a read right of the CTU or beyond the four left columns and rows that the store keeps.
    """
    ctu_x = CTU_SIZE * block.column
    ctu_y = CTU_SIZE * block.row
    if y < ctu_y:
        held = y == ctu_y - 1 and ctu_x - 1 <= x < ctu_x + 2 * CTU_SIZE
    else:
        held = (block.luma_x - 4 <= x < ctu_x + CTU_SIZE and block.luma_y - 4 <= y < ctu_y + CTU_SIZE)
    if not held:
        raise ModelError("%s reads luma (%d, %d), which the engine does not hold" % (block.describe(), x, y))
    return block.picture.luma_at(x, y)


def held_chroma(block, plane, x, y):
    ctu_y = block.chroma_y - block.y // block.config.chroma_rows_per_luma_row()
    if y < ctu_y - 1 or x < block.chroma_x - 1:
        raise ModelError("%s reads chroma (%d, %d), which the engine does not hold" % (block.describe(), x, y))
    return block.picture.chroma_at(plane, x, y)


def block_luma_reader(block):
    """Y[col][row] for down-sampling the block's own luma.

    Column -1 is the reconstructed column left of the block when availL holds and row -1 the row above
    when availT holds, as in Versatile Video Coding (ITU-T H.266), clause 8.4.5.2.14. Where a side is not
    available, the block's own column 0 or row 0 stands in for it.
    """
    left = left_available(block)[0]
    top = above_available(block)[0]
    last = block.size - 1

    def read(column, row):
        if column < 0 and row < 0:
            raise ModelError("%s: no down-sampling tap reads the corner" % block.describe())
        x = block.luma_x + (-1 if column < 0 and left else clamp(column, 0, last))
        y = block.luma_y + (-1 if row < 0 and top else clamp(row, 0, last))
        return held_luma(block, x, y)
    return read


def downsample_six_tap(luma, xc, yc):
    return (luma(2 * xc - 1, 2 * yc) + luma(2 * xc - 1, 2 * yc + 1)
            + 2 * luma(2 * xc, 2 * yc) + 2 * luma(2 * xc, 2 * yc + 1)
            + luma(2 * xc + 1, 2 * yc) + luma(2 * xc + 1, 2 * yc + 1) + 4) >> 3


def downsample_five_tap(luma, xc, yc):
    return (luma(2 * xc, 2 * yc - 1) + luma(2 * xc - 1, 2 * yc) + 4 * luma(2 * xc, 2 * yc)
            + luma(2 * xc + 1, 2 * yc) + luma(2 * xc, 2 * yc + 1) + 4) >> 3


def downsample_three_tap(luma, xc, yc):
    return (luma(2 * xc - 1, yc) + 2 * luma(2 * xc, yc) + luma(2 * xc + 1, yc) + 2) >> 2


def downsample_filter(config):
    if config.chroma_format == CHROMA_422:
        return downsample_three_tap
    if config.collocated:
        return downsample_five_tap
    return downsample_six_tap


def downsample_block(block):
    luma = block_luma_reader(block)
    taps = downsample_filter(block.config)
    return [[taps(luma, xc, yc) for xc in range(block.chroma_width)]
            for yc in range(block.chroma_height)]


# CCLM NEIGHBOURS

def cclm_pick_positions(count_above, count_left):
    def picks(count, wanted):
        if wanted == 2:
            start = count >> 2
            step = max(1, count >> 1)
        else:
            start = count >> 3
            step = max(1, count >> 2)
        return [start + i * step for i in range(wanted)]

    if count_above and count_left:
        return picks(count_above, 2), picks(count_left, 2)
    if count_above:
        return picks(count_above, 4), []
    if count_left:
        return [], picks(count_left, 4)
    return [], []


def neighbour_luma_above(block, xc):
    """Down-sampled luma above the block at chroma column xc."""
    x0 = block.luma_x
    y0 = block.luma_y

    def luma(column, row):
        return held_luma(block, x0 + max(column, 0), y0 + row)

    config = block.config
    single_row = config.chroma_format == CHROMA_422 or block.y == 0
    if single_row:
        return (luma(2 * xc - 1, -1) + 2 * luma(2 * xc, -1) + luma(2 * xc + 1, -1) + 2) >> 2
    if config.collocated:
        return (luma(2 * xc, -3) + luma(2 * xc - 1, -2) + 4 * luma(2 * xc, -2)
                + luma(2 * xc + 1, -2) + luma(2 * xc, -1) + 4) >> 3
    return (luma(2 * xc - 1, -2) + luma(2 * xc - 1, -1) + 2 * luma(2 * xc, -2) + 2 * luma(2 * xc, -1)
            + luma(2 * xc + 1, -2) + luma(2 * xc + 1, -1) + 4) >> 3


def neighbour_luma_left(block, yc):
    """Down-sampled luma left of the block at chroma row yc."""
    x0 = block.luma_x
    y0 = block.luma_y

    def luma(column, row):
        return held_luma(block, x0 + column, y0 + max(row, 0))

    config = block.config
    if config.chroma_format == CHROMA_422:
        return (luma(-3, yc) + 2 * luma(-2, yc) + luma(-1, yc) + 2) >> 2
    if config.collocated:
        return (luma(-2, 2 * yc - 1) + luma(-3, 2 * yc) + 4 * luma(-2, 2 * yc) + luma(-1, 2 * yc)
                + luma(-2, 2 * yc + 1) + 4) >> 3
    return (luma(-3, 2 * yc) + luma(-3, 2 * yc + 1) + 2 * luma(-2, 2 * yc) + 2 * luma(-2, 2 * yc + 1)
            + luma(-1, 2 * yc) + luma(-1, 2 * yc + 1) + 4) >> 3


def cclm_neighbours(block):
    """The selected (luma, Cb, Cr) triples in pSel order, above picks first."""
    above_near = above_available(block)[0]
    left_near = left_available(block)[0]
    count_above = block.chroma_width if above_near else 0
    count_left = block.chroma_height if left_near else 0
    above_positions, left_positions = cclm_pick_positions(count_above, count_left)
    picture = block.picture
    xc0 = block.chroma_x
    yc0 = block.chroma_y
    picks = []
    for xc in above_positions:
        picks.append((neighbour_luma_above(block, xc),
                      held_chroma(block, picture.cb, xc0 + xc, yc0 - 1),
                      held_chroma(block, picture.cr, xc0 + xc, yc0 - 1)))
    for yc in left_positions:
        picks.append((neighbour_luma_left(block, yc),
                      held_chroma(block, picture.cb, xc0 - 1, yc0 + yc),
                      held_chroma(block, picture.cr, xc0 - 1, yc0 + yc)))
    return picks


# CCLM MODEL

def cclm_groups(luma):
    """The standard's four swaps: index pairs of the two smaller and the two larger luma values."""
    min_group = [0, 2]
    max_group = [1, 3]
    if luma[min_group[0]] > luma[min_group[1]]:
        min_group[0], min_group[1] = min_group[1], min_group[0]
    if luma[max_group[0]] > luma[max_group[1]]:
        max_group[0], max_group[1] = max_group[1], max_group[0]
    if luma[min_group[0]] > luma[max_group[1]]:
        min_group, max_group = max_group, min_group
    if luma[min_group[1]] > luma[max_group[0]]:
        min_group[1], max_group[0] = max_group[0], min_group[1]
    return min_group, max_group


def rounded_average(first, second):
    return (first + second + 1) >> 1


def floor_log2(value):
    return value.bit_length() - 1


def sign(value):
    return (value > 0) - (value < 0)


def cclm_parameters(min_luma, max_luma, min_chroma, max_chroma):
    """Return (a, k, b) from the averaged extremes."""
    diff = max_luma - min_luma
    if diff <= 0:
        return 0, 0, min_chroma
    diff_chroma = max_chroma - min_chroma
    x = floor_log2(diff)
    norm_diff = ((diff << 4) >> x) & 15
    x += 1 if norm_diff != 0 else 0
    y = floor_log2(abs(diff_chroma)) + 1 if diff_chroma != 0 else 0
    rounding = (1 << (y - 1)) if y > 0 else 0
    a = (diff_chroma * (DIV_SIG_TABLE[norm_diff] | 8) + rounding) >> y
    if 3 + x - y < 1:
        k = 1
        a = sign(a) * 15
    else:
        k = 3 + x - y
    b = min_chroma - ((a * min_luma) >> k)
    return a, k, b


def cclm_model(picks):
    """Return ((a, k, b) for Cb, (a, k, b) for Cr); None when no neighbour is available."""
    if not picks:
        return None
    luma = [pick[0] for pick in picks]
    min_group, max_group = cclm_groups(luma)
    min_luma = rounded_average(luma[min_group[0]], luma[min_group[1]])
    max_luma = rounded_average(luma[max_group[0]], luma[max_group[1]])
    models = []
    for component in (1, 2):
        chroma = [pick[component] for pick in picks]
        min_chroma = rounded_average(chroma[min_group[0]], chroma[min_group[1]])
        max_chroma = rounded_average(chroma[max_group[0]], chroma[max_group[1]])
        models.append(cclm_parameters(min_luma, max_luma, min_chroma, max_chroma))
    return tuple(models)


# CHROMA PREDICTION

def predict_sample(ds_luma, a, k, b):
    return clamp(((ds_luma * a) >> k) + b, 0, SAMPLE_MAX)


def predict_chroma(block):
    """Predicted chroma in raster order of positions, Cb then Cr; also the model for debug."""
    model = cclm_model(cclm_neighbours(block))
    positions = block.chroma_width * block.chroma_height
    if model is None:
        return [MID_VALUE] * (2 * positions), None
    ds = downsample_block(block)
    model_cb, model_cr = model
    out = []
    for row in ds:
        for value in row:
            out.append(predict_sample(value, *model_cb))
            out.append(predict_sample(value, *model_cr))
    return out, model


# RECONSTRUCTION STREAM

def block_rec_luma(block, picture):
    return [picture.luma[block.luma_y + row][block.luma_x + column]
            for row in range(block.size) for column in range(block.size)]


def block_rec_chroma(block, picture):
    out = []
    for row in range(block.chroma_height):
        for column in range(block.chroma_width):
            out.append(picture.cb[block.chroma_y + row][block.chroma_x + column])
            out.append(picture.cr[block.chroma_y + row][block.chroma_x + column])
    return out


def store_rec_luma(block, samples):
    picture = block.picture
    size = block.size
    for row in range(size):
        picture.luma[block.luma_y + row][block.luma_x:block.luma_x + size] = samples[row * size:(row + 1) * size]


def store_rec_chroma(block, samples):
    picture = block.picture
    width = block.chroma_width
    for row in range(block.chroma_height):
        line = samples[2 * row * width:2 * (row + 1) * width]
        picture.cb[block.chroma_y + row][block.chroma_x:block.chroma_x + width] = line[0::2]
        picture.cr[block.chroma_y + row][block.chroma_x:block.chroma_x + width] = line[1::2]


# BEATS

def pack_beats(samples, lanes):
    """Beats as (data, last): lane i in bits [10i+9:10i], unused lanes 0, last on the final beat."""
    beats = []
    for start in range(0, len(samples), lanes):
        data = 0
        for lane, value in enumerate(samples[start:start + lanes]):
            if not 0 <= value <= SAMPLE_MAX:
                raise ModelError("sample %d out of range" % value)
            data |= value << (BIT_DEPTH * lane)
        beats.append([data, False])
    beats[-1][1] = True
    return [tuple(beat) for beat in beats]


def unpack_beats(beats, lanes):
    samples = []
    for data, _ in beats:
        for lane in range(lanes):
            samples.append((data >> (BIT_DEPTH * lane)) & SAMPLE_MAX)
    return samples


def beat_count(samples, lanes):
    return -(-samples // lanes)


def rec_beats_for_block(block, picture):
    return (pack_beats(block_rec_luma(block, picture), PORT_LANES)
            + pack_beats(block_rec_chroma(block, picture), PORT_LANES))


class RecReader:
    """Takes one engine's rec beats block by block and checks the last flags."""

    def __init__(self, beats, engine):
        self.beats = beats
        self.engine = engine
        self.position = 0

    def take(self, sample_count, what, block):
        count = beat_count(sample_count, PORT_LANES)
        segment = self.beats[self.position:self.position + count]
        if len(segment) != count:
            raise ModelError("engine %d: rec stream ends in %s of %s" % (self.engine, what, block.describe()))
        lasts = [last for _, last in segment]
        if lasts != [False] * (count - 1) + [True]:
            raise ModelError("engine %d: rec last flags wrong in %s of %s" % (self.engine, what, block.describe()))
        self.position += count
        return unpack_beats(segment, PORT_LANES)[:sample_count]


# LINE BUFFER

def writeback_row_samples(picture, row, column):
    """Bottom luma row and interleaved bottom chroma row of CTU (row, column), 128 samples each."""
    luma_row = CTU_SIZE * row + CTU_SIZE - 1
    luma = [picture.luma_at(CTU_SIZE * column + i, luma_row) for i in range(CTU_SIZE)]
    chroma_row = (CTU_SIZE * (row + 1)) // picture.config.chroma_rows_per_luma_row() - 1
    chroma = []
    for i in range(CTU_SIZE // 2):
        chroma.append(picture.chroma_at(picture.cb, CTU_SIZE // 2 * column + i, chroma_row))
        chroma.append(picture.chroma_at(picture.cr, CTU_SIZE // 2 * column + i, chroma_row))
    return luma, chroma


def writeback_words(global_row, block, own_rows, previous_own_rows, above_rows):
    """Line-buffer writes after CTU (row, column): (g, c, word, mask, samples), luma words then chroma.

    own_rows and previous_own_rows are this row's samples of ranges c and c-1; above_rows holds row g-1's
    samples of range c+1 when the engine gathered them, else None.
    """
    column = block.column
    first = CTU_SIZE * column
    writes = []
    for part, base in ((0, 0), (1, CHROMA_WORD_BASE)):
        for word in range(first // WORD_SAMPLES, (first + CTU_SIZE - 1) // WORD_SAMPLES + 1):
            mask = 0
            samples = []
            for lane in range(WORD_SAMPLES):
                position = WORD_SAMPLES * word + lane
                value = None
                if first <= position < first + CTU_SIZE:
                    value = own_rows[part][position - first]
                elif position < first:
                    value = previous_own_rows[part][position - first + CTU_SIZE]
                elif above_rows is not None:
                    value = above_rows[part][position - first - CTU_SIZE]
                if value is not None:
                    mask |= 1 << lane
                samples.append(0 if value is None else value)
            writes.append((global_row, column, base + word, mask, samples))
    return writes


class LineBuffer:
    """Word contents with a defined flag per sample, to check what a gather would read."""

    def __init__(self):
        self.words = [[None] * WORD_SAMPLES for _ in range(LINE_WORDS)]

    def write(self, word, mask, samples):
        self.words[word] = [samples[lane] if (mask >> lane) & 1 else None for lane in range(WORD_SAMPLES)]

    def range_samples(self, part, column):
        base = CHROMA_WORD_BASE * WORD_SAMPLES if part else 0
        first = base + CTU_SIZE * column
        return [self.words[position // WORD_SAMPLES][position % WORD_SAMPLES]
                for position in range(first, first + CTU_SIZE)]


def check_gathered_ranges(line_buffer, block):
    """The ranges gathered before CTU c must hold row g-1's bottom rows in a command-order schedule."""
    wanted = [block.column + 1] if block.column + 1 < block.config.width else []
    if block.column == 0:
        wanted.append(0)
    for column in wanted:
        expected = writeback_row_samples(block.picture, block.row - 1, column)
        for part in (0, 1):
            if line_buffer.range_samples(part, column) != expected[part]:
                raise ModelError("line buffer range %d (%s) wrong when %s gathers it"
                                 % (column, "chroma" if part else "luma", block.describe()))


# CASE MODEL

class BlockResult:
    def __init__(self, block):
        self.block = block
        self.reference = []
        self.chroma = None
        self.model = None


class ModelResult:
    def __init__(self, lanes):
        self.lanes = lanes
        self.blocks = [[] for _ in range(ENGINES)]
        self.order = []
        self.ref_beats = [[] for _ in range(ENGINES)]
        self.chr_beats = [[] for _ in range(ENGINES)]
        self.writes = [[] for _ in range(ENGINES)]
        self.registers = {}
        self.pictures = []


def run_model(commands, config_values, rec_beats, lanes, first_row=0):
    """Expected port outputs of a case from its port inputs (commands, CONFIG values, rec beats)."""
    if lanes % 2 or not 6 <= lanes <= 12:
        raise ModelError("CCLM_LANES must be even and 6..12")
    dispatched = dispatch(commands, config_values, first_row)
    result = ModelResult(lanes)
    result.pictures = dispatched.pictures
    readers = [RecReader(rec_beats[engine], engine) for engine in range(ENGINES)]
    previous_rows = {}
    line_buffer = LineBuffer()

    for block in dispatched.blocks:
        item = BlockResult(block)
        engine = block.engine
        picture = block.picture
        config = block.config

        if block.index == 0 and block.row > 0:
            check_gathered_ranges(line_buffer, block)

        item.reference = reference_array(block)
        result.ref_beats[engine] += pack_beats(item.reference, PORT_LANES)

        reader = readers[engine]
        store_rec_luma(block, reader.take(block.size * block.size, "luma", block))

        if block.cclm_on:
            item.chroma, item.model = predict_chroma(block)
            result.chr_beats[engine] += pack_beats(item.chroma, lanes)

        store_rec_chroma(block, reader.take(2 * block.chroma_width * block.chroma_height, "chroma", block))
        result.blocks[engine].append(item)
        result.order.append(item)

        if block.last_in_ctu() and block.row < config.height - 1:
            own = writeback_row_samples(picture, block.row, block.column)
            previous = previous_rows.get((block.global_row, block.column - 1))
            above = None
            if block.row > 0 and block.column + 1 < config.width:
                above = writeback_row_samples(picture, block.row - 1, block.column + 1)
            writes = writeback_words(block.global_row, block, own, previous, above)
            for _, _, word, mask, samples in writes:
                line_buffer.write(word, mask, samples)
            result.writes[engine] += writes
            previous_rows[(block.global_row, block.column)] = own

    for engine in range(ENGINES):
        if readers[engine].position != len(rec_beats[engine]):
            raise ModelError("engine %d: %d rec beats left over" %
                             (engine, len(rec_beats[engine]) - readers[engine].position))

    result.registers = {
        "PICTURES": dispatched.pictures_completed,
        "COMMANDS": dispatched.commands,
        "ERROR": dispatched.error,
    }
    for engine in range(ENGINES):
        result.registers["BLOCKS%d" % engine] = len(dispatched.engine_blocks[engine])
    return result


# SELF-TEST

def self_test_cases():
    checks = []

    def check(name, got, expected):
        checks.append((name, got == expected, got, expected))

    # division table and model
    check("model a, k, b for diff 100, diffC 50", cclm_parameters(300, 400, 200, 250), (8, 4, 50))
    check("model negative slope", cclm_parameters(100, 164, 500, 468), (-4, 3, 550))
    check("model slope limited to 15", cclm_parameters(200, 201, 100, 700), (15, 1, -1400))
    check("model flat luma", cclm_parameters(300, 300, 123, 456), (0, 0, 123))
    check("prediction on the model line", predict_sample(400, 8, 4, 50), 250)
    check("prediction clipped high", predict_sample(1000, 15, 1, 100), SAMPLE_MAX)
    check("prediction clipped low", predict_sample(1000, -15, 1, 100), 0)

    # four swaps
    check("swaps", cclm_groups([400, 100, 300, 200]), ([1, 3], [2, 0]))
    check("swaps, sorted input", cclm_groups([10, 20, 30, 40]), ([0, 1], [2, 3]))

    # neighbour positions
    check("picks both sides 16x16", cclm_pick_positions(16, 16), ([4, 12], [4, 12]))
    check("picks above only 16", cclm_pick_positions(16, 0), ([2, 6, 10, 14], []))
    check("picks left only 4", cclm_pick_positions(0, 4), ([], [0, 1, 2, 3]))
    check("picks both sides 4x8", cclm_pick_positions(4, 8), ([1, 3], [2, 6]))

    # substitution and filter
    available = [False] * 9 + [True] * 4 + [False] * 4
    samples = [None] * 9 + [10, 20, 30, 40] + [None] * 4
    check("substitution with leading unavailable segments", substitute_reference(samples, available),
          [10] * 9 + [10, 20, 30, 40] + [40] * 4)
    check("substitution with nothing available", substitute_reference([None] * 17, [False] * 17), [512] * 17)
    check("filter [1 2 1]", filter_reference([10, 20, 40, 40, 100]), [10, 23, 35, 55, 100])

    # down-sampling taps with edge replication
    ramp = lambda column, row: 10 * clamp(column, 0, 7) + clamp(row, 0, 7)
    check("six-tap at the left edge", downsample_six_tap(ramp, 0, 0), (0 + 1 + 0 + 2 + 10 + 11 + 4) >> 3)
    check("five-tap at the top edge", downsample_five_tap(ramp, 1, 0), (20 + 10 + 80 + 30 + 21 + 4) >> 3)
    check("three-tap", downsample_three_tap(ramp, 2, 5), (35 + 90 + 55 + 2) >> 2)

    # block edge taps from the neighbours
    check("worked example, block (8, 0), first chr beat", edge_example_chroma(8, 0)[:6],
          [375, 625, 400, 600, 400, 600])
    check("worked example, block (0, 0) padded", edge_example_chroma(0, 0)[:2], [MID_VALUE, MID_VALUE])
    check("six-tap, left column taken", edge_example_downsampled(CHROMA_420, 0, 8, 0), 520)
    check("six-tap, no left neighbour", edge_example_downsampled(CHROMA_420, 0, 0, 0), 220)
    check("five-tap, left column and row above", edge_example_downsampled(CHROMA_420, 1, 8, 8), 590)
    check("five-tap, row above only", edge_example_downsampled(CHROMA_420, 1, 0, 8), 240)
    check("five-tap, left column only", edge_example_downsampled(CHROMA_420, 1, 8, 0), 555)
    check("five-tap, 64x64 block at (0, 64), row 63 above", edge_example_downsampled(CHROMA_420, 1, 0, 64, 4), 240)
    check("three-tap, left column taken", edge_example_downsampled(CHROMA_422, 0, 8, 0), 500)

    # line-buffer words shared by two ranges
    config = PictureConfig(CHROMA_420, 0, 3, 2)
    picture = Picture(config)
    block = Block(0, picture, 0, 0, 0, 1, 64, 3, 0, 0, 0)
    own = ([1000 + i for i in range(128)], [2000 % 1024 + i for i in range(128)])
    previous = ([500 + i for i in range(128)], [600 + i for i in range(128)])
    above = ([100 + i for i in range(128)], [200 + i for i in range(128)])
    writes = writeback_words(7, block, own, previous, above)
    luma = [write for write in writes if write[2] < CHROMA_WORD_BASE]
    check("CTU 1 luma words", [write[2] for write in luma], list(range(10, 22)))
    check("CTU 1 first word", (luma[0][3], luma[0][4]), (0xFFF, [620, 621, 622, 623, 624, 625, 626, 627,
                                                                 1000, 1001, 1002, 1003]))
    check("CTU 1 last word", (luma[-1][3], luma[-1][4]), (0xFFF, [1124, 1125, 1126, 1127,
                                                                  100, 101, 102, 103, 104, 105, 106, 107]))
    writes = writeback_words(7, block, own, previous, None)
    check("CTU 1 last word, first row", writes[11][3], 0x00F)

    # routing: rows of a 3-row picture, then a 2-row one
    configs = [PictureConfig(CHROMA_420, 0, 1, 3).register_value(),
               PictureConfig(CHROMA_422, 0, 1, 2).register_value()]
    commands = []
    for height in (3, 2):
        commands.append(encode_picture())
        for row in range(height):
            commands.append(encode_ctu(row, 0, 4))
            commands += [encode_block(0, 1, 1)] * 4
    routed = dispatch(commands, configs)
    check("routing by global row", [len(blocks) for blocks in routed.engine_blocks], [8, 4, 4, 4])
    check("second picture on engines 3 and 0",
          [(block.engine, block.global_row) for block in routed.blocks[12::4]], [(3, 3), (0, 4)])
    check("wavefront check accepts", check_wavefront(commands, configs), [])
    swapped = commands[:6] + commands[11:16] + commands[6:11] + commands[16:]
    check("wavefront check refuses", len(check_wavefront(swapped, configs)) > 0, True)

    # routing across the wrap of the global row at 2^16
    routed = dispatch(commands, configs, 65534)
    check("rows across the wrap",
          [(block.engine, block.global_row) for block in routed.blocks[::4]],
          [(2, 65534), (3, 65535), (0, 0), (1, 1), (2, 2)])
    check("wavefront check accepts from row 65534", check_wavefront(commands, configs, 65534), [])

    # whole path on a linear picture: chroma a linear function of luma is predicted closely
    for chroma_format, collocated in ((CHROMA_420, 0), (CHROMA_420, 1), (CHROMA_422, 0)):
        try:
            worst = linear_picture_error(chroma_format, collocated)
        except ModelError as error:
            worst = str(error)
        checks.append(("linear picture, format %d collocated %d" % (chroma_format, collocated),
                       isinstance(worst, int) and worst <= 4, worst, "an error of at most 4"))

    return checks


def edge_example_stream(chroma_format, collocated, size_code):
    """One CTU of CCLM blocks on luma 200 + 40Y left of column 8 and 600 + 40Y from it.

    The rows repeat every eight luma rows and four chroma rows to stay within 10 bits.
    """
    config = PictureConfig(chroma_format, collocated, 1, 1)
    source = Picture(config)
    for y in range(CTU_SIZE):
        source.luma[y] = [(200 if x < 8 else 600) + 40 * (y % 8) for x in range(CTU_SIZE)]
    for yc in range(len(source.cb)):
        source.cb[yc] = [300 + 20 * (yc % 4)] * (CTU_SIZE // 2)
        source.cr[yc] = [700 - 20 * (yc % 4)] * (CTU_SIZE // 2)
    commands = [encode_picture(), encode_ctu(0, 0, size_code)]
    commands += [encode_block(0, 0, 1)] * (CTU_SIZE // block_size(size_code)) ** 2
    values = [config.register_value()]
    rec_beats = [[] for _ in range(ENGINES)]
    for block in dispatch(commands, values).blocks:
        rec_beats[block.engine] += rec_beats_for_block(block, source)
    return run_model(commands, values, rec_beats, 6)


def edge_example_item(chroma_format, collocated, x, y, size_code=1):
    for item in edge_example_stream(chroma_format, collocated, size_code).blocks[0]:
        if (item.block.x, item.block.y) == (x, y):
            return item
    raise ModelError("no block at (%d, %d)" % (x, y))


def edge_example_chroma(x, y):
    return edge_example_item(CHROMA_420, 0, x, y).chroma


def edge_example_downsampled(chroma_format, collocated, x, y, size_code=1):
    return downsample_block(edge_example_item(chroma_format, collocated, x, y, size_code).block)[0][0]


def linear_picture_error(chroma_format, collocated):
    """Largest prediction error on a 2x2-CTU picture whose chroma is a linear function of luma."""
    config = PictureConfig(chroma_format, collocated, 2, 2)
    source = Picture(config)
    rows_per_chroma = config.chroma_rows_per_luma_row()
    for y in range(2 * CTU_SIZE):
        source.luma[y] = [100 + x + y // 2 for x in range(2 * CTU_SIZE)]
    for yc in range(len(source.cb)):
        y = rows_per_chroma * yc + (0.5 if rows_per_chroma == 2 and not collocated else 0)
        for xc in range(CTU_SIZE):
            luma = 100 + 2 * xc + y / 2
            source.cb[yc][xc] = int(round(0.5 * luma + 200))
            source.cr[yc][xc] = int(round(-0.75 * luma + 900))
    commands = [encode_picture()]
    for row, column in ((0, 0), (0, 1), (1, 0), (1, 1)):
        commands.append(encode_ctu(row, column, 3))
        commands += [encode_block(1, 0, 1)] * 16
    values = [config.register_value()]
    rec_beats = [[] for _ in range(ENGINES)]
    for block in dispatch(commands, values).blocks:
        rec_beats[block.engine] += rec_beats_for_block(block, source)
    result = run_model(commands, values, rec_beats, 8)
    worst = 0
    for items in result.blocks:
        for item in items:
            if item.model is not None:
                actual = block_rec_chroma(item.block, source)
                worst = max(worst, max(abs(a - b) for a, b in zip(actual, item.chroma)))
    return worst


def self_test():
    checks = self_test_cases()
    failed = 0
    for name, passed, got, expected in checks:
        if not passed:
            failed += 1
            print("FAIL %s: got %r, expected %r" % (name, got, expected))
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0


# CASE FOLDERS

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def beats_from_words(words, data_bits):
    return [(word & ((1 << data_bits) - 1), bool((word >> data_bits) & 1)) for word in words]


def run_case_folder(folder):
    """Run the model on a case folder's inputs; return the result and the expected files' beats."""
    summary = read_words(os.path.join(folder, "summary.hex"))
    lanes = summary[1]
    first_row = summary[29] if len(summary) > 29 else 0
    commands = read_words(os.path.join(folder, "commands.hex"))
    config_values = read_words(os.path.join(folder, "pictures.hex"))
    rec_beats = [beats_from_words(read_words(os.path.join(folder, "rec%d.hex" % engine)), 160)
                 for engine in range(ENGINES)]
    result = run_model(commands, config_values, rec_beats, lanes, first_row)
    expected = {}
    for engine in range(ENGINES):
        expected[("ref", engine)] = beats_from_words(read_words(os.path.join(folder, "ref%d.hex" % engine)), 160)
        expected[("chr", engine)] = beats_from_words(read_words(os.path.join(folder, "chr%d.hex" % engine)),
                                                     BIT_DEPTH * lanes)
    return result, expected


def check_case_folder(folder):
    result, expected = run_case_folder(folder)
    failed = 0
    for engine in range(ENGINES):
        for name, beats in (("ref", result.ref_beats[engine]), ("chr", result.chr_beats[engine])):
            if expected[(name, engine)] != beats:
                failed += 1
                print("FAIL %s%d: the file differs from the model" % (name, engine))
    print("%d passed, %d failed" % (2 * ENGINES - failed, failed))
    return 1 if failed else 0


def explain_block(folder, engine, index):
    """Print the intermediate values of one block, for debugging a mismatch."""
    result, _ = run_case_folder(folder)
    block = result.blocks[engine][index].block
    print("block %d of engine %d: %s, line %d (raw %d), filter %d, cclm %d"
          % (index, engine, block.describe(), block.line, block.raw_line, block.filter_on, block.cclm_on))
    available = reference_availability(block)
    raw = reference_raw(block, available)
    print("available  ", "".join("1" if flag else "0" for flag in available))
    print("raw        ", raw)
    print("substituted", substitute_reference(raw, available))
    print("reference  ", result.blocks[engine][index].reference)
    if block.cclm_on:
        picks = cclm_neighbours(block)
        print("picks (luma, Cb, Cr)", picks)
        if picks:
            print("groups min, max", cclm_groups([pick[0] for pick in picks]))
        print("model (a, k, b) Cb, Cr", cclm_model(picks))
        print("down-sampled row 0", downsample_block(block)[0])
        print("prediction, first 16", result.blocks[engine][index].chroma[:16])


def main():
    parser = argparse.ArgumentParser(description="Pitaya-IPR reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-checked cases")
    parser.add_argument("--case", metavar="FOLDER", help="check a generated case folder against the model")
    parser.add_argument("--engine", type=int, help="with --case and --block: explain one block")
    parser.add_argument("--block", type=int, help="block index within the engine's stream")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.case and arguments.block is not None:
        explain_block(arguments.case, arguments.engine or 0, arguments.block)
        return 0
    if arguments.case:
        return check_case_folder(arguments.case)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
