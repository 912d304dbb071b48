#!/usr/bin/env python3
"""Account for every placed cell of each level: logic by unit, then what layout adds by kind.

Reads, for each level named on the command line:
  build/flow/units/LEVEL/synth/cell_usage.txt      the synthesis run that keeps the units apart
                                                    (make unit-counts)
  build/flow/LEVEL/results/asap7/LEVEL/base/1_2_yosys.v     the synthesised netlist
  build/flow/LEVEL/results/asap7/LEVEL/base/3_3_place_gp.v  the netlist after global placement
  build/flow/LEVEL/results/asap7/LEVEL/base/6_final.v       the routed netlist
and the kit's cell LEF files for each cell's area. It prints reStructuredText tables.

Every standard cell of the routed netlist falls into exactly one kind, by where it first
appears and by the name that the flow's step gave it. A cell that fits no kind, a missing
file or an unparsed line ends the script with exit status 1: the account is then not made.
Taps, fill and decap cells, SRAMs and partitions are not placed cells and are left out, as
sign-off's placed_cells leaves them out.
"""
import argparse
import collections
import os
import pathlib
import re
import sys

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
NOT_PLACED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile|pitaya_)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")

# Kinds of cells that layout adds, by the instance names the flow's steps give them.
# Order matters: the first match wins.
KINDS = [
    ("port buffers", r"^(input\d+|output\d+|input_port_buffer\d*|scan_out_(buffer|gate)_?\d*)$"),
    ("clock tree", r"^(clkbuf_\S+|clock_\S+|sram_clock_root\d*|register_clock_\S+)$"),
    ("hold buffers", r"^hold\d+$"),
    ("electrical repair (slew, capacitance, length)", r"^(load_slew\d+|wire\d+|max_cap\d+|max_length\d+)$"),
    ("timing repair after placement", r"^(rebuffer\d+|split\d+|clone\d+|remap\d+|gate_clone\d+)$"),
]
ORDER = ["synthesis, kept", "timing-driven placement", "tie cells"] + [k for k, _ in KINDS]


def fail(message):
    print(f"cell_account: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Instance name -> master, for every instance in the netlist's modules."""
    if not path.is_file():
        fail(f"missing {path}")
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
                "supply1", "tri"}
    text = path.read_text()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        master, name = match.group(1), match.group(2)
        if master in keywords:
            continue
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name.lstrip("\\")] = master
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_areas():
    areas = {}
    for name in CELL_LEFS:
        path = FLOW_HOME / "platforms" / "asap7" / "lef" / name
        if not path.is_file():
            fail(f"missing {path}")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not areas:
        fail("no cell sizes in the kit's LEF files")
    return areas


def read_units(path):
    """Per module: cells, area, registers, macros, from a synthesis cell usage report."""
    if not path.is_file():
        fail(f"missing {path} (make unit-counts)")
    units = collections.OrderedDict()
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"^=== (\S+) ===$", line)
        if header:
            current = header.group(1)
            units[current] = {"cells": 0, "area": 0.0, "registers": 0, "macros": 0, "children": {}}
            continue
        if line.startswith("=== design hierarchy"):
            current = None
            continue
        if current is None:
            continue
        words = line.split()
        if len(words) == 3 and re.match(r"^\d+$", words[0]) and re.match(r"^[\d.]+$", words[1]):
            count, area, cell = int(words[0]), float(words[1]), words[2]
            if cell == "cells":
                continue
            if MACRO.match(cell):
                units[current]["macros"] += count
                continue
            units[current]["cells"] += count
            units[current]["area"] += area
            if REGISTER.match(cell):
                units[current]["registers"] += count
        elif len(words) == 3 and words[1] == "-" and re.match(r"^\d+$", words[0]) \
                and words[2] not in ("ports", "submodules"):
            units[current]["children"][words[2]] = int(words[0])
        elif len(words) >= 3 and words[1] == "-":
            pass                          # ports, port bits, the count of submodules
        elif line.strip() and not line.strip().startswith(("Chip area", "of which")):
            fail(f"{path}: unparsed line: {line.strip()}")
    if not units:
        fail(f"{path}: no modules")
    return units


def instance_counts(units, top):
    """How many times each module is instantiated below the top module."""
    if top not in units:
        fail(f"no module {top} in the unit counts")
    counts = collections.Counter({top: 1})

    def walk(module, times):
        for child, number in units[module]["children"].items():
            if child not in units:
                fail(f"submodule {child} of {module} has no counts")
            counts[child] += times * number
            walk(child, times * number)
    walk(top, 1)
    return counts


def classify(level, base):
    synth = read_netlist(base / "1_2_yosys.v")
    placed = read_netlist(base / "3_3_place_gp.v")
    final = read_netlist(base / "6_final.v")
    kinds = collections.OrderedDict((k, collections.Counter()) for k in ORDER)
    unknown = []
    for name, master in final.items():
        if NOT_PLACED.match(master) or MACRO.match(master):
            continue
        if name in synth:
            kind = "synthesis, kept"     # also where resized, moved to another threshold or scan-swapped
        elif master.startswith(("TIEHI", "TIELO")):
            kind = "tie cells"
        elif name in placed and name.startswith("rebuffer"):
            kind = "timing-driven placement"
        else:
            kind = None
            for label, pattern in KINDS:
                if re.match(pattern, name):
                    kind = label
                    break
            if kind is None:
                unknown.append(f"{name} ({master})")
                continue
        kinds[kind][master] += 1
    if unknown:
        fail(f"{level}: {len(unknown)} cells fit no kind, first {unknown[:10]}")
    synth_placed = sum(1 for n, m in synth.items() if not MACRO.match(m) and not NOT_PLACED.match(m))
    gone = sum(1 for n, m in synth.items()
               if n not in final and not MACRO.match(m) and not NOT_PLACED.match(m))
    return kinds, synth_placed, gone


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--label", default="", help="the run that the figures come from")
    arguments = parser.parse_args()
    areas = read_areas()
    build = pathlib.Path(arguments.build)

    print(".. Generated by scripts/cell_account.py" + (f" ({arguments.label})" if arguments.label else "")
          + "; do not edit by hand.\n")
    for level in arguments.levels:
        units = read_units(build / "units" / level / "synth" / "cell_usage.txt")
        base = build / level / "results" / "asap7" / level / "base"
        kinds, synth_cells, gone = classify(level, base)

        print(f"{level}: logic by unit\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - module (own cells)\n     - instances\n     - cells\n     - cell area (um2)\n"
              "     - registers\n     - macros")
        counts = instance_counts(units, level)
        total = [0, 0.0, 0, 0]
        for name, unit in units.items():
            n = counts[name]
            if n == 0:
                fail(f"{level}: module {name} is not below {level}")
            print(f"   * - {name}\n     - {n}\n     - {n * unit['cells']:,}\n     - {n * unit['area']:,.1f}\n"
                  f"     - {n * unit['registers']:,}\n     - {n * unit['macros']}")
            total = [total[0] + n * unit["cells"], total[1] + n * unit["area"],
                     total[2] + n * unit["registers"], total[3] + n * unit["macros"]]
        print(f"   * - {level}, all\n     -\n     - {total[0]:,}\n     - {total[1]:,.1f}\n     - {total[2]:,}\n"
              f"     - {total[3]}\n")

        print(f"{level}: placed cells by kind\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - kind\n     - cells\n     - cell area (um2)\n     - registers")
        all_cells, all_area = 0, 0.0
        for kind, masters in kinds.items():
            cells = sum(masters.values())
            missing = [m for m in masters if m not in areas]
            if missing:
                fail(f"{level}: no size for {missing[:5]}")
            area = sum(areas[m] * n for m, n in masters.items())
            registers = sum(n for m, n in masters.items() if REGISTER.match(m))
            all_cells += cells
            all_area += area
            print(f"   * - {kind}\n     - {cells:,}\n     - {area:,.1f}\n     - {registers:,}")
        print(f"   * - placed, all\n     - {all_cells:,}\n     - {all_area:,.1f}\n     -\n")
        print(f"The synthesised netlist has {synth_cells:,} standard cells; {gone:,} of them are gone from"
              f" the routed netlist (removed or rebuilt by repair).\n")


if __name__ == "__main__":
    main()
