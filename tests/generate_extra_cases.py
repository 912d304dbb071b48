#!/usr/bin/env python3

import argparse
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(REPOSITORY, "tests"))

import generate_cases as cases  # noqa: E402

model = cases.model
GENERATOR = "tests/generate_extra_cases.py"
LUMA_MEAN = 520


# PICTURE CONTENT
# The drawn pictures keep their shape, and luma is moved as a whole so that its mean is LUMA_MEAN. The rows
# above the CTU rows then lie on both sides of 512. Chroma is left as drawn.
synthesize_drawn = cases.synthesize_picture


def synthesize_shifted(config, rng, flat_ctus=()):
    picture = synthesize_drawn(config, rng, flat_ctus)
    samples = [value for line in picture.luma for value in line]
    shift = LUMA_MEAN - round(sum(samples) / len(samples))
    for line in picture.luma:
        for x, value in enumerate(line):
            line[x] = cases.clip_sample(value + shift)
    synthesize_shifted.pictures.append(picture)
    return picture


synthesize_shifted.pictures = []


# CASES
# Rows 1 to 4 run on engines 1, 2, 3 and 0. Each holds a CTU of 4x4 blocks, one of 8x8 and one of 16x16,
# below a row of 64x64 blocks.
def case_ctu_top():
    return [cases.PicturePlan(model.CHROMA_420, 0, 3, 5, [4, 4, 4] + [0, 1, 2] * 4, cclm_share=0.5,
                              filter_share=0.5)]


EXTRA_CASES = {
    "ctu_top": case_ctu_top,
}


# CASE CHECKS

def descriptors(files, engine):
    for line in files["blocks%d.hex" % engine].splitlines():
        if line.startswith("//"):
            continue
        value = int(line, 16)
        yield {"g": value >> 112, "c": (value >> 104) & 0xFF, "r": (value >> 96) & 0xFF,
               "x": (value >> 88) & 0xFF, "y": (value >> 80) & 0xFF, "S": (value >> 72) & 0xFF}


def top_row_corners(files, picture):
    """(engine, size of the block before, corner sample) for every block in the top block row of a CTU below
    the first CTU row that follows another block of that row. Its corner is the last above sample of the
    block before, at luma (x-1, y-1)."""
    corners = []
    for engine in range(model.ENGINES):
        before = None
        for block in descriptors(files, engine):
            if block["y"] > 0:
                continue
            x = model.CTU_SIZE * block["c"] + block["x"]
            if before is not None and before[0] == block["g"] and before[1] == x and block["r"] > 0:
                corners.append((engine, before[2], picture.luma[model.CTU_SIZE * block["r"] - 1][x - 1]))
            before = (block["g"], x + block["S"], block["S"])
    return corners


def check_ctu_top(files, picture):
    corners = top_row_corners(files, picture)
    for size in (4, 8):
        samples = [sample for _, before, sample in corners if before == size]
        for bit in range(model.BIT_DEPTH):
            missing = sorted({0, 1} - {(sample >> bit) & 1 for sample in samples})
            if missing:
                return "bit %d of the %d corners after %dx%d blocks is never %s" % (
                    bit, len(samples), size, size, " or ".join(map(str, missing)))
    high = 1 << (model.BIT_DEPTH - 1)
    for engine in range(model.ENGINES):
        if not any(taker == engine and before == 4 and sample >= high for taker, before, sample in corners):
            return "engine %d takes no corner of %d or more after a 4x4 block" % (engine, high)
    return None


CASE_CHECKS = {
    "ctu_top": check_ctu_top,
}


# FILES

def build(name, seed, lanes):
    cases.CASES[name] = (EXTRA_CASES[name], None)
    cases.synthesize_picture = synthesize_shifted
    synthesize_shifted.pictures.clear()
    try:
        files, counts = cases.case_files(name, seed, lanes)
    finally:
        cases.synthesize_picture = synthesize_drawn
        del cases.CASES[name]
    files = {file_name: text.replace(cases.GENERATOR, GENERATOR, 1) for file_name, text in files.items()}
    failure = CASE_CHECKS[name](files, synthesize_shifted.pictures[0])
    if failure:
        raise SystemExit("%s: case %s: %s" % (GENERATOR, name, failure))
    return files, counts


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases that the sign-off runs leave out")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--lanes", type=int, default=cases.design_lanes(),
                        help="CCLM_LANES of the chr files (default: rtl/pitaya_params.vh)")
    parser.add_argument("--seed", type=int, default=cases.DEFAULT_SEED)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "extra_cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    arguments = parser.parse_args()

    names = arguments.cases or list(EXTRA_CASES)
    for name in names:
        if name not in EXTRA_CASES:
            parser.error("unknown case %s (known: %s)" % (name, ", ".join(EXTRA_CASES)))

    stale = 0
    for name in names:
        files, counts = build(name, arguments.seed, arguments.lanes)
        folder = os.path.join(arguments.out, name)
        if arguments.check:
            for file_name, text in sorted(files.items()):
                path = os.path.join(folder, file_name)
                on_disk = open(path).read() if os.path.exists(path) else None
                if on_disk != text:
                    stale += 1
                    print("stale: %s" % path)
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, text in sorted(files.items()):
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)
        size = sum(len(text) for text in files.values())
        print("%-10s %8d bytes  %s" % (name, size, " ".join("%s %d" % item for item in counts.items())))
    if arguments.check:
        print("%d files stale" % stale)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
