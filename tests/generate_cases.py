#!/usr/bin/env python3

import argparse
import concurrent.futures
import math
import os
import random
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "model", "reference"))

import pitaya_model as model  # noqa: E402

DEFAULT_SEED = 20240611
FORMAT_VERSION = 1
GENERATOR = "tests/generate_cases.py"
TILE = 64


# The chr files follow the lane count that the RTL is built with.
def design_lanes():
    with open(os.path.join(REPOSITORY, "rtl", "pitaya_params.vh")) as handle:
        found = re.search(r"CCLM_LANES\s*=\s*(\d+)", handle.read())
    if not found:
        raise SystemExit("rtl/pitaya_params.vh does not set CCLM_LANES")
    return int(found.group(1))


# PICTURE CONTENT

def tile_kinds(rng, tiles_x, tiles_y):
    weights = (("normal", 76), ("steep", 6), ("chroma_noise", 4), ("chroma_flat", 6), ("saturate", 8))
    names = [name for name, weight in weights for _ in range(weight)]
    return [[rng.choice(names) for _ in range(tiles_x)] for _ in range(tiles_y)]


def chroma_field(rng, columns, rows):
    """Control points every CTU of (alpha Cb, alpha Cr, offset Cb, offset Cr)."""
    return [[(rng.uniform(-1.3, 1.3), rng.uniform(-1.3, 1.3), rng.uniform(-150, 150), rng.uniform(-150, 150))
             for _ in range(columns + 1)] for _ in range(rows + 1)]


def field_at(field, x, y):
    """Bilinear interpolation of the control points at luma position (x, y)."""
    column = x / model.CTU_SIZE
    row = y / model.CTU_SIZE
    left = int(column)
    top = int(row)
    fx = column - left
    fy = row - top
    corners = (field[top][left], field[top][left + 1], field[top + 1][left], field[top + 1][left + 1])
    weights = ((1 - fx) * (1 - fy), fx * (1 - fy), (1 - fx) * fy, fx * fy)
    return [sum(weight * corner[index] for weight, corner in zip(weights, corners)) for index in range(4)]


def clip_sample(value):
    return 0 if value < 0 else model.SAMPLE_MAX if value > model.SAMPLE_MAX else int(value)


def synthesize_picture(config, rng, flat_ctus=()):
    """A reconstructed picture: gradients, waves and texture, with chroma a slowly varying map of luma."""
    width = model.CTU_SIZE * config.width
    height = model.CTU_SIZE * config.height
    picture = model.Picture(config)

    # luma
    slope_x = rng.uniform(-1.0, 1.0) * 400.0 / width
    slope_y = rng.uniform(-1.0, 1.0) * 400.0 / height
    level = rng.uniform(380, 640)
    waves = []
    for _ in range(3):
        amplitude = rng.uniform(30, 110)
        period_x = rng.uniform(120, 480)
        period_y = rng.uniform(120, 480)
        phase_x = rng.uniform(0, 2 * math.pi)
        phase_y = rng.uniform(0, 2 * math.pi)
        column_wave = [math.sin(2 * math.pi * x / period_x + phase_x) for x in range(width)]
        row_wave = [math.sin(2 * math.pi * y / period_y + phase_y) for y in range(height)]
        waves.append((amplitude, column_wave, row_wave))
    tiles_x = width // TILE
    tiles_y = height // TILE
    kinds = tile_kinds(rng, tiles_x, tiles_y)
    texture = [[rng.choice((0, 1, 3, 6, 12)) for _ in range(tiles_x)] for _ in range(tiles_y)]
    flat_values = {ctu: (rng.randrange(64, 960), rng.randrange(64, 960), rng.randrange(64, 960))
                   for ctu in flat_ctus}

    for y in range(height):
        line = picture.luma[y]
        tile_row = y // TILE
        for x in range(width):
            ctu = (y // model.CTU_SIZE, x // model.CTU_SIZE)
            if ctu in flat_values:
                line[x] = flat_values[ctu][0]
                continue
            value = level + slope_x * x + slope_y * y
            for amplitude, column_wave, row_wave in waves:
                value += amplitude * column_wave[x] * row_wave[y]
            amount = texture[tile_row][x // TILE]
            if amount:
                value += rng.randint(-amount, amount)
            if kinds[tile_row][x // TILE] == "saturate":
                value = 512 + 2.2 * (value - 400)
            line[x] = clip_sample(value)

    # chroma
    field = chroma_field(rng, config.width, config.height)
    tile_noise = [[rng.choice((0, 1, 3, 6)) for _ in range(tiles_x)] for _ in range(tiles_y)]
    tile_steep = [[rng.choice((-3.0, 3.0)) for _ in range(tiles_x)] for _ in range(tiles_y)]
    tile_flat = [[(rng.randrange(64, 960), rng.randrange(64, 960)) for _ in range(tiles_x)] for _ in range(tiles_y)]
    rows_per_chroma = config.chroma_rows_per_luma_row()
    for yc in range(len(picture.cb)):
        y = yc * rows_per_chroma
        for xc in range(width // 2):
            x = 2 * xc
            ctu = (y // model.CTU_SIZE, x // model.CTU_SIZE)
            if ctu in flat_values:
                picture.cb[yc][xc] = flat_values[ctu][1]
                picture.cr[yc][xc] = flat_values[ctu][2]
                continue
            tile_row = y // TILE
            tile_column = x // TILE
            kind = kinds[tile_row][tile_column]
            if kind == "chroma_noise":
                picture.cb[yc][xc] = rng.randrange(0, 1024)
                picture.cr[yc][xc] = rng.randrange(0, 1024)
                continue
            if kind == "chroma_flat":
                picture.cb[yc][xc], picture.cr[yc][xc] = tile_flat[tile_row][tile_column]
                continue
            if rows_per_chroma == 2:
                luma = (picture.luma[y][x] + picture.luma[y][x + 1] + picture.luma[y + 1][x]
                        + picture.luma[y + 1][x + 1]) / 4.0
            else:
                luma = (picture.luma[y][x] + picture.luma[y][x + 1]) / 2.0
            alpha_cb, alpha_cr, offset_cb, offset_cr = field_at(field, x, y)
            if kind == "steep":
                alpha_cb *= tile_steep[tile_row][tile_column]
                alpha_cr *= tile_steep[tile_row][tile_column]
            noise = tile_noise[tile_row][tile_column]
            picture.cb[yc][xc] = clip_sample(512 + alpha_cb * (luma - 512) + offset_cb
                                             + (rng.randint(-noise, noise) if noise else 0))
            picture.cr[yc][xc] = clip_sample(512 + alpha_cr * (luma - 512) + offset_cr
                                             + (rng.randint(-noise, noise) if noise else 0))
    return picture


# COMMAND STREAM

class PicturePlan:
    """One picture of a case: configuration, size code of every CTU and the block flags."""

    def __init__(self, chroma_format, collocated, width, height, size_codes, cclm_share=0.8,
                 filter_share=0.7, flat_ctus=()):
        self.config = model.PictureConfig(chroma_format, collocated, width, height)
        self.size_codes = size_codes
        self.cclm_share = cclm_share
        self.filter_share = filter_share
        self.flat_ctus = flat_ctus

    def size_code(self, row, column):
        return self.size_codes[(row * self.config.width + column) % len(self.size_codes)]


def wavefront_order(width, height):
    """CTUs of a picture in a wavefront order, rows of a step from the top. Row r starts two steps after
    row r-1, and not before row r-4 has ended, since each engine takes one row at a time."""
    starts = []
    for row in range(height):
        start = 2 * row
        if row >= model.ENGINES:
            start = max(starts[row - 1] + 2, starts[row - model.ENGINES] + width)
        starts.append(start)
    order = []
    for step in range(starts[-1] + width):
        for row in range(height):
            column = step - starts[row]
            if 0 <= column < width:
                order.append((row, column))
    return order


def block_commands(rng, plan, size_code):
    commands = []
    for _ in range((model.CTU_SIZE // model.block_size(size_code)) ** 2):
        line = rng.randrange(4)
        filter_on = 1 if rng.random() < plan.filter_share else 0
        cclm_on = 1 if rng.random() < plan.cclm_share else 0
        commands.append(model.encode_block(line, filter_on, cclm_on))
    return commands


def build_commands(rng, plans):
    commands = []
    for plan in plans:
        commands.append(model.encode_picture())
        for row, column in wavefront_order(plan.config.width, plan.config.height):
            size_code = plan.size_code(row, column)
            commands.append(model.encode_ctu(row, column, size_code))
            commands += block_commands(rng, plan, size_code)
    return commands


# CASES

def case_workload():
    return [PicturePlan(model.CHROMA_420, 0, 4, 4, [4], cclm_share=0.85, filter_share=0.85,
                        flat_ctus=[(2, 1)])]


def case_formats():
    return [PicturePlan(model.CHROMA_422, 0, 1, 2, [1, 4], cclm_share=0.75, filter_share=0.5),
            PicturePlan(model.CHROMA_420, 1, 1, 4, [1, 0, 2, 3], cclm_share=0.6, filter_share=0.5,
                        flat_ctus=[(2, 0)])]


def case_edges():
    return [PicturePlan(model.CHROMA_420, 0, 33, 2, [4], cclm_share=0.2),
            PicturePlan(model.CHROMA_420, 0, 1, 1, [3], cclm_share=0.8),
            PicturePlan(model.CHROMA_420, 0, 2, 2, [2, 3, 4, 2], cclm_share=0.4),
            PicturePlan(model.CHROMA_420, 1, 5, 2, [4, 3, 2, 3, 4, 2, 4, 3, 4, 2], cclm_share=0.3,
                        flat_ctus=[(1, 3)])]


def case_pictures():
    return [PicturePlan(model.CHROMA_420, 0, 4, 3, [4, 4, 3], cclm_share=0.2, flat_ctus=[(1, 1)]),
            PicturePlan(model.CHROMA_422, 0, 6, 2, [4, 3, 4], cclm_share=0.15)]


def case_burst():
    return [PicturePlan(model.CHROMA_420, 0, 1, 2, [4], cclm_share=1.0, filter_share=0.5)]


def case_rows():
    return [PicturePlan(model.CHROMA_420, 0, 1, 9, [4], cclm_share=0.5, filter_share=0.5)]


def case_boundary():
    return [PicturePlan(model.CHROMA_420, 0, 3, 2, [4], cclm_share=0.5, filter_share=0.5),
            PicturePlan(model.CHROMA_420, 0, 3, 3, [4], cclm_share=0.5, filter_share=0.5),
            PicturePlan(model.CHROMA_420, 0, 3, 3, [4], cclm_share=0.5, filter_share=0.5),
            PicturePlan(model.CHROMA_420, 0, 5, 2, [4, 4, 1, 4, 4, 4, 2, 4, 4, 4], cclm_share=1.0,
                        filter_share=0.5)]


def case_errors():
    return [PicturePlan(model.CHROMA_420, 0, 0, 1, [4]),
            PicturePlan(model.CHROMA_420, 0, 1, 1, [4], cclm_share=1.0, filter_share=0.5)]


def full_width_codes(height, small):
    """64x64 CTUs, with the smaller block sizes at the given (row, column, size code) places."""
    codes = [4] * (model.MAX_WIDTH_CTUS * height)
    for row, column, code in small:
        codes[row * model.MAX_WIDTH_CTUS + column] = code
    return codes


def case_wide():
    return [PicturePlan(model.CHROMA_420, 0, model.MAX_WIDTH_CTUS, 5,
                        full_width_codes(5, [(0, 59, 2), (1, 30, 2), (1, 59, 3), (2, 44, 3), (2, 58, 2)]),
                        cclm_share=0.5, filter_share=0.6, flat_ctus=[(1, 45)]),
            PicturePlan(model.CHROMA_420, 1, 1, 3, [4], cclm_share=0.5, filter_share=0.5),
            PicturePlan(model.CHROMA_422, 0, model.MAX_WIDTH_CTUS, 3,
                        full_width_codes(3, [(0, 59, 3), (1, 15, 2), (1, 59, 1), (2, 31, 3), (2, 59, 2)]),
                        cclm_share=0.4, filter_share=0.6)]


def case_small422():
    return [PicturePlan(model.CHROMA_422, 0, 3, 2, [0, 1, 4, 4, 0, 2], cclm_share=1.0, filter_share=0.5)]


def case_cclm_edges():
    return [PicturePlan(model.CHROMA_420, 0, 2, 1, [3, 4], cclm_share=1.0, filter_share=0.5),
            PicturePlan(model.CHROMA_420, 1, 2, 2, [4, 2, 2, 4], cclm_share=1.0, filter_share=0.5),
            PicturePlan(model.CHROMA_422, 0, 2, 1, [4, 3], cclm_share=1.0, filter_share=0.5)]


def case_one_row():
    return [PicturePlan(model.CHROMA_420, 0, 1, 3, [4], cclm_share=0.0),
            PicturePlan(model.CHROMA_420, 0, 1, 1, [4], cclm_share=0.0),
            PicturePlan(model.CHROMA_420, 0, 1, 2, [4], cclm_share=0.0),
            PicturePlan(model.CHROMA_420, 0, 1, 2, [4], cclm_share=0.0)]


def case_wrap_rows():
    return [PicturePlan(model.CHROMA_420, 0, 1, 1, [4], cclm_share=0.0) for _ in range(model.ENGINES)]


def case_wrap():
    return [PicturePlan(model.CHROMA_420, 0, 1, 1, [4], cclm_share=0.0),
            PicturePlan(model.CHROMA_420, 0, 1, 1, [4], cclm_share=0.0),
            PicturePlan(model.CHROMA_420, 0, 3, 4, [4], cclm_share=0.5, filter_share=0.5)]


def case_wrap_boundary():
    return [PicturePlan(model.CHROMA_420, 0, 3, 4, [4], cclm_share=0.5, filter_share=0.5),
            PicturePlan(model.CHROMA_420, 0, 3, 3, [4], cclm_share=0.5, filter_share=0.5)]


def errors_extra_commands(commands):
    """NOP and reserved opcodes around the pictures; the first PICTURE has width 0 and no CTU."""
    second_picture = [position for position, word in enumerate(commands)
                      if model.command_op(word) == model.OP_PICTURE][1]
    return [(second_picture, 0), (second_picture, 0x4 << 60), (second_picture + 1, (0xF << 60) | 0x3),
            (len(commands), 0)]


CASES = {
    "workload": (case_workload, None),
    "formats": (case_formats, None),
    "edges": (case_edges, None),
    "pictures": (case_pictures, None),
    "burst": (case_burst, None),
    "rows": (case_rows, None),
    "boundary": (case_boundary, None),
    "errors": (case_errors, errors_extra_commands),
    "wide": (case_wide, None),
    "small422": (case_small422, None),
    "cclm_edges": (case_cclm_edges, None),
    "one_row": (case_one_row, None),
    "wrap_rows": (case_wrap_rows, None),
    "wrap": (case_wrap, None),
    "wrap_boundary": (case_wrap_boundary, None),
}

# Global row of a case's first picture where it is not 0. The testbench sends wrap_rows (global rows 0 to
# 3) again and again without a core reset up to row 65,532, where wrap and wrap_boundary start. The third
# picture of wrap then has global rows 65,534, 65,535, 0 and 1. The first picture of wrap_boundary ends on
# row 65,535 and the second starts on row 0.
FIRST_ROWS = {
    "wrap": (1 << 16) - model.ENGINES,
    "wrap_boundary": (1 << 16) - model.ENGINES,
}


# CYCLE ESTIMATE

BLOCK_OVERHEAD = 24             # cycles a block beyond its beats
ROW_HANDOVER = 100              # write-back and gather between rows
ENGINE_QUEUE = 10               # dispatch FIFO and input stage


def block_cycles(item, lanes):
    """Beats of one block: ref, then luma overlapped with chr, then chroma."""
    block = item.block
    luma = model.beat_count(block.size * block.size, model.PORT_LANES)
    predicted = model.beat_count(len(item.chroma), lanes) if item.chroma else 0
    beats = model.beat_count(len(item.reference), model.PORT_LANES) + max(luma, predicted)
    beats += model.beat_count(2 * block.chroma_width * block.chroma_height, model.PORT_LANES)
    return beats + BLOCK_OVERHEAD


def cycle_estimate(commands, result):
    """Rough length of the case in cycles with every port always ready, for time-outs.

    Blocks of one engine run one after the other. A CTU of row g starts after row g-1 has finished its
    CTU c+1, and a command is taken only when its engine holds fewer than ENGINE_QUEUE.
    """
    accepted = 0
    engine_free = [0] * model.ENGINES
    queue_starts = [[] for _ in range(model.ENGINES)]
    ctu_finish = {}
    items = iter(result.order)
    for word in commands:
        if model.command_op(word) == model.OP_BLOCK:
            item = next(items)
            block = item.block
            engine = block.engine
            starts = queue_starts[engine]
            room = starts[-ENGINE_QUEUE] if len(starts) >= ENGINE_QUEUE else 0
            accepted = max(accepted + 1, room)
            start = max(engine_free[engine], accepted)
            if block.index == 0 and block.row > 0:
                above = ((block.global_row - 1) & 0xFFFF, min(block.column + 1, block.config.width - 1))
                start = max(start, ctu_finish.get(above, 0) + ROW_HANDOVER)
            starts.append(start)
            engine_free[engine] = start + block_cycles(item, result.lanes)
            ctu_finish[(block.global_row, block.column)] = engine_free[engine]
        else:
            accepted += 1
    return max(engine_free)


# FILES

def header(case, seed, lanes, layout):
    return ["// generated by %s (case %s, seed %d, CCLM_LANES %d)" % (GENERATOR, case, seed, lanes),
            "// " + layout]


def beat_lines(beats, digits):
    return ["%d%0*x" % (1 if last else 0, digits, data) for data, last in beats]


def signed(value, bits):
    return value & ((1 << bits) - 1)


def block_line(item):
    block = item.block
    flags = (block.config.collocated << 3) | (block.config.chroma_format << 2) | (block.cclm_on << 1) \
        | block.filter_on
    fields = (block.global_row << 112) | (block.column << 104) | (block.row << 96) | (block.x << 88) \
        | (block.y << 80) | (block.size << 72) | (flags << 68) | (block.line << 64)
    if item.model:
        (a_cb, k_cb, b_cb), (a_cr, k_cr, b_cr) = item.model
        fields |= (signed(a_cb, 8) << 56) | (k_cb << 48) | (signed(b_cb, 16) << 32) \
            | (signed(a_cr, 8) << 24) | (k_cr << 16) | signed(b_cr, 16)
    return "%032x" % fields


def write_line(write):
    global_row, column, word, mask, samples = write
    data = 0
    for lane, value in enumerate(samples):
        data |= value << (model.BIT_DEPTH * lane)
    return "%04x%02x%03x%03x%030x" % (global_row, column, word, mask, data)


def case_files(case, seed, lanes):
    """Build every file of one case: {name: text} and statistics."""
    build, extra = CASES[case]
    first_row = FIRST_ROWS.get(case, 0)
    rng = random.Random("%s-%d" % (case, seed))
    plans = build()
    config_values = [plan.config.register_value() for plan in plans]
    commands = build_commands(rng, plans)
    if extra:
        for position, word in sorted(extra(commands), reverse=True):
            commands.insert(position, word)

    violations = model.check_wavefront(commands, config_values, first_row)
    if violations:
        raise model.ModelError("case %s breaks the command contract: %s" % (case, violations[:3]))

    sources = [synthesize_picture(plan.config, rng, plan.flat_ctus) for plan in plans if plan.config.is_valid()]
    routed = model.dispatch(commands, config_values, first_row)
    rec_beats = [[] for _ in range(model.ENGINES)]
    for block in routed.blocks:
        rec_beats[block.engine] += model.rec_beats_for_block(block, sources[block.picture_index])

    result = model.run_model(commands, config_values, rec_beats, lanes, first_row)
    registers = result.registers

    chr_digits = 10 * lanes // 4
    files = {}
    files["pictures.hex"] = header(case, seed, lanes, "CONFIG value of picture k") + \
        ["%08x" % value for value in config_values]
    files["commands.hex"] = header(case, seed, lanes, "cmd_data[63:0]") + ["%016x" % word for word in commands]
    for engine in range(model.ENGINES):
        files["rec%d.hex" % engine] = header(case, seed, lanes, "{last, data[159:0]}") + \
            beat_lines(rec_beats[engine], 40)
        files["ref%d.hex" % engine] = header(case, seed, lanes, "{last, data[159:0]}") + \
            beat_lines(result.ref_beats[engine], 40)
        files["chr%d.hex" % engine] = header(case, seed, lanes, "{last, data[%d:0]}" % (10 * lanes - 1)) + \
            beat_lines(result.chr_beats[engine], chr_digits)
        files["lbwrite%d.hex" % engine] = header(
            case, seed, lanes, "{g[15:0], c[7:0], word[11:0], mask[11:0], data[119:0]}") + \
            [write_line(write) for write in result.writes[engine]]
        files["blocks%d.hex" % engine] = header(
            case, seed, lanes, "{g, c, r, x, y, S, flags, d, a_cb, k_cb, b_cb, a_cr, k_cr, b_cr}") + \
            [block_line(item) for item in result.blocks[engine]]

    cycles = cycle_estimate(commands, result)
    summary = [FORMAT_VERSION, lanes, len(config_values), len(commands), registers["PICTURES"],
               registers["COMMANDS"]]
    summary += [registers["BLOCKS%d" % engine] for engine in range(model.ENGINES)]
    summary += [registers["ERROR"]]
    summary += [len(rec_beats[engine]) for engine in range(model.ENGINES)]
    summary += [len(result.ref_beats[engine]) for engine in range(model.ENGINES)]
    summary += [len(result.chr_beats[engine]) for engine in range(model.ENGINES)]
    summary += [len(result.writes[engine]) for engine in range(model.ENGINES)]
    summary += [cycles, seed]
    if first_row:
        summary.append(first_row)
    files["summary.hex"] = header(case, seed, lanes, "see tests/cases/README.rst for the index") + \
        ["%08x" % value for value in summary]

    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, statistics(result, cycles)


def statistics(result, cycles):
    counts = {"blocks": 0, "cclm": 0, "no_neighbours": 0, "flat": 0, "chroma_flat": 0, "slope_limit": 0, "negative": 0,
              "rail_samples": 0, "chroma_samples": 0, "cycles": cycles}
    for engine in range(model.ENGINES):
        for item in result.blocks[engine]:
            counts["blocks"] += 1
            if not item.block.cclm_on:
                continue
            counts["cclm"] += 1
            counts["chroma_samples"] += len(item.chroma)
            counts["rail_samples"] += sum(1 for value in item.chroma if value in (0, model.SAMPLE_MAX))
            if item.model is None:
                counts["no_neighbours"] += 1
                continue
            for a, k, b in item.model:
                if a == 0 and k == 0:
                    counts["flat"] += 1
                if a == 0 and k > 0:
                    counts["chroma_flat"] += 1
                if abs(a) == 15 and k == 1:
                    counts["slope_limit"] += 1
                if a < 0:
                    counts["negative"] += 1
    return counts


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Write the generated test cases of the testbench")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--lanes", type=int, default=design_lanes(),
                        help="CCLM_LANES of the chr files (default: rtl/pitaya_params.vh)")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=4, help="cases built side by side (default: 4)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s (known: %s)" % (name, ", ".join(CASES)))

    # The full-width case takes most of the time, so cases are built side by side.
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        built = list(pool.map(case_files, names, [arguments.seed] * len(names), [arguments.lanes] * len(names)))

    stale_cases = set()
    for name, (files, counts) in zip(names, built):
        folder = os.path.join(arguments.out, name)
        if arguments.check:
            for file_name, text in sorted(files.items()):
                path = os.path.join(folder, file_name)
                on_disk = open(path).read() if os.path.exists(path) else None
                if on_disk != text:
                    stale_cases.add(name)
                    print("stale: %s" % path)
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, text in sorted(files.items()):
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)
        size = sum(len(text) for text in files.values())
        print("%-10s %8d bytes  %s" % (name, size, " ".join("%s %d" % item for item in counts.items())))
    if arguments.check:
        print("%d passed, %d failed" % (len(names) - len(stale_cases), len(stale_cases)))
    return 1 if stale_cases else 0


if __name__ == "__main__":
    sys.exit(main())
