"""Exact edits of built files"""

import os
import sys

FINAL_DEF = "build/flow/blowhole_duc_final.def"
FINAL_NETLIST = "build/flow/blowhole_duc_final.v"
BASE_DEF = "build/base/flow/blowhole_duc_final.def"


def fail(message):
    print(f"{os.path.basename(sys.argv[0])}: FAIL {message}", flush=True)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Write beside the file and rename it over, so that a copy sharing the file's
# data with the build it came from is never written through
def write_lines(path, lines):
    with open(path + ".new", "w") as stream:
        stream.writelines(lines)
    os.replace(path + ".new", path)


def find_line(lines, text):
    found = [index for index, line in enumerate(lines) if line.rstrip("\n") == text]
    if len(found) != 1:
        fail(f"{len(found)} lines read '{text.strip()}', not exactly one")
    return found[0]


def edit_lines(path, edits):
    """Replace lines, each given as (anchor, offset, old, new) with the old
    line at offset from the single line that reads the anchor"""
    lines = read_lines(path)
    for anchor, offset, old, new in edits:
        index = find_line(lines, anchor) + offset
        if lines[index].rstrip("\n") != old:
            fail(f"line {index + 1} of {path} reads '{lines[index].strip()}', not '{old.strip()}'")
        lines[index] = new + "\n"
        print(f"{path}:{index + 1}: {new.strip()}", flush=True)
    write_lines(path, lines)


def swap_masters(path, changes):
    """Give placed instances other masters, each change as (instance, old, new)"""
    prefixes = {f"    - {instance} {old} ": f"    - {instance} {new} " for instance, old, new in changes}
    lines = read_lines(path)
    found = {}
    for index, line in enumerate(lines):
        if line.startswith("    - "):
            prefix = line[:line.find(" ", line.find(" ", 6) + 1) + 1]
            if prefix in prefixes:
                found.setdefault(prefix, []).append(index)
    for prefix, new in prefixes.items():
        indices = found.get(prefix, [])
        if len(indices) != 1:
            fail(f"{len(indices)} components read '{prefix.strip()}' in {path}, not exactly one")
        lines[indices[0]] = new + lines[indices[0]][len(prefix):]
        print(f"{path}:{indices[0] + 1}: {new.strip()}", flush=True)
    write_lines(path, lines)
