#!/usr/bin/env python3

import argparse
import hashlib
import pathlib
import re
import sys

SCRIPT_REFERENCE = re.compile(r"\$\(DESIGN_DIR\)/\.\./scripts/([\w.]+\.tcl)")
SOURCED_SCRIPT = re.compile(r"source \[file join \[file dirname \[info script\]\] ([\w.]+\.tcl)\]")


def fail(message):
    print(f"digest: {message}", file=sys.stderr)
    sys.exit(1)


# The flow configuration, the scripts that it names and those that they
# source in turn.
def flow_files(config):
    files = [config]
    scripts = config.parent.parent / "scripts"
    pending = SCRIPT_REFERENCE.findall(config.read_text())
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        path = scripts / name
        if not path.is_file():
            fail(f"{config} names {path}, which does not exist")
        files.append(path)
        pending.extend(SOURCED_SCRIPT.findall(path.read_text()))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--flow-config", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--text", default="", help="settings that the stage also depends on")
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    arguments = parser.parse_intermixed_args()

    files = list(arguments.files)
    for config in arguments.flow_config:
        files.extend(flow_files(config))
    for token in arguments.text.split():
        value = pathlib.Path(token.split("=", 1)[-1])
        if value.is_absolute() and value.is_file():
            files.append(value)

    digest = hashlib.sha256(arguments.text.encode())
    for path in files:
        if not path.is_file():
            fail(f"{path} does not exist")
        digest.update(str(path.name).encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = f"{digest.hexdigest()} {len(files)} files\n"

    if arguments.output.is_file() and arguments.output.read_text() == line:
        return
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(line)
    print(f"digest: {arguments.output.name} changed ({len(files)} files)")


if __name__ == "__main__":
    main()
