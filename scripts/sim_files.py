#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys

THRESHOLDS = ("R", "L", "SL")


def fail(message):
    print(f"sim_files: {message}", file=sys.stderr)
    sys.exit(1)


# The kit ships regular-threshold models only. The low and super-low
# threshold cells behave alike, so each model is copied under their names,
# with the primitives kept in the first copy alone.
def write_cell_models(kit_folder, target):
    sources = sorted(kit_folder.glob("asap7sc7p5t_*.v")) + [kit_folder / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        fail(f"the cell models in {kit_folder} are incomplete {missing}")

    text = "".join(path.read_text() for path in sources)
    if "module SDFHx1_ASAP7_75t_R" not in text or "module ICGx1_ASAP7_75t_R" not in text:
        fail(f"{kit_folder} has no scan flop or clock gate model")

    # Flops get 10 ps from clock to output. Behind a clock gate or a clock
    # buffer the clock arrives a delta later, and a zero-delay flop upstream
    # would already have changed the data.
    text = re.sub(r"^(module (?:DFF|SDF)\w+ .*?^endmodule)",
                  lambda module: re.sub(r"^(\s+)buf \((QN?),", r"\1buf #(0.01) (\2,", module.group(1), flags=re.M),
                  text, flags=re.S | re.M)
    without_primitives = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)

    copies = [text]
    for threshold in THRESHOLDS[1:]:
        copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", without_primitives))
    target.write_text("\n".join(copies))


def rtl_files(design_file):
    design = json.loads(design_file.read_text())
    files = design["files"]
    folders = design.get("inc", [])
    return files, folders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path, help="design.json whose RTL is simulated")
    parser.add_argument("--netlist", type=pathlib.Path, action="append", default=[],
                        help="netlist file, top level first")
    parser.add_argument("--include", action="append", default=[], help="include folder of a netlist's testbench")
    parser.add_argument("--memory-models", type=pathlib.Path, default=pathlib.Path("rtl/models"))
    parser.add_argument("--kit-models", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    if bool(arguments.design) == bool(arguments.netlist):
        fail("give either --design or --netlist")

    if arguments.design:
        files, folders = rtl_files(arguments.design)
    else:
        files, folders = [str(path) for path in arguments.netlist], arguments.include

    memories = sorted(str(path) for path in arguments.memory_models.glob("*.v"))
    if not memories:
        fail(f"no memory models in {arguments.memory_models}")
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    cells = arguments.output.with_name("cells.v")
    write_cell_models(arguments.kit_models, cells)

    lines = [f"+incdir+{folder}" for folder in folders]
    lines += [str(pathlib.Path(name).resolve()) for name in files + memories]
    lines.append(str(cells.resolve()))
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"sim_files: {len(files)} design files, {len(memories)} memory models, cells for {' '.join(THRESHOLDS)}"
          f" in {arguments.output}")


if __name__ == "__main__":
    main()
