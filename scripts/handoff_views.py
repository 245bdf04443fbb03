#!/usr/bin/env python3
"""Hand-off headers and manifest"""

import argparse
import hashlib
import itertools
import os
import re
import sys

import simulation

# Content of each view, and whether it rests on the register files' typical-only timing
VIEWS = [
    (r"\.gds$", "layout with the standard cells merged, register files as empty references", False),
    (r"\.v$", "routed netlist with the scan chains stitched", False),
    (r"\.lef$", "abstract with the outline, signal pins, M7 supply pins and obstructions on M1 to M7", False),
    (r"_shift_(ss|tt|ff)\.lib$", "timing model of shift mode at {corner}, with the block's own port timing", True),
    (r"_(ss|tt|ff)\.lib$", "timing model of func mode at {corner}, with the block's own port timing", True),
    (r"_(ss|tt|ff)\.spef$", "parasitics extracted from the routed layout, for {corner}", False),
    (r"_func\.sdc$", "func mode constraints, resolved on the final layout", False),
    (r"_shift\.sdc$", "shift mode constraints, resolved on the final layout", False),
    (r"_reset_bounds\.sdc$", "bounds on the reset pins for the top, from the func constraints", False),
    (r"_pins\.csv$", "pin plan as built (port, edge, order, centre x and y, layer, width)", False),
    (r"_spares\.csv$", "spare cells with master, origin, cluster, clock domain, the net of each pin and whether "
     "it is used", False),
    (r"_clocks\.rpt$", "insertion delay per clock at SS, TT and FF, port hold slack at FF", True),
    (r"\.sv$", "simulation model of a register file, as the gate simulations read it", False),
    (r"_scan_chains\.txt$", "scan chains traced on the final layout, each cell with its position, clock tree and "
     "polarity", False),
]
ESTIMATE = "Estimate: the register files have a typical timing view only, which serves every corner."
COMMENTS = {".lib": ("/* ", "   ", " */"), ".lef": ("# ", "# ", ""), ".sdc": ("# ", "# ", ""),
            ".csv": ("# ", "# ", ""), ".rpt": ("# ", "# ", ""), ".txt": ("# ", "# ", ""), ".spef": ("// ", "// ", ""),
            ".v": ("// ", "// ", ""), ".sv": ("// ", "// ", "")}


def describe(name):
    for pattern, text, estimate in VIEWS:
        match = re.search(pattern, name)
        if match:
            corner = match.group(1).upper() if match.groups() else ""
            return text.format(corner=corner), estimate
    raise ValueError(f"{name} is no known view")


def made_by(run, commit):
    return f"Made by run {run} from commit {commit}"


def header(name, run, commit):
    text, estimate = describe(name)
    lines = [f"{name}: {text}", made_by(run, commit)] + ([ESTIMATE] if estimate else [])
    first, middle, last = COMMENTS[os.path.splitext(name)[1]]
    return "".join((first if index == 0 else middle) + line + (last if index == len(lines) - 1 else "") + "\n"
                   for index, line in enumerate(lines))


def stamp(args):
    name = os.path.basename(args.out)
    with open(args.out + ".new", "w") as out:
        out.write(header(name, args.run, args.commit))
        for source in args.sources:
            with open(source) as stream:
                for block in iter(lambda: stream.read(1 << 20), ""):
                    out.write(block)
    os.replace(args.out + ".new", args.out)
    print(f"handoff: handed off {name}, {os.path.getsize(args.out)} bytes", flush=True)
    return 0


def manifest(args):
    rows = []
    for path in args.files:
        name = os.path.basename(path)
        text, estimate = describe(name)
        if os.path.splitext(name)[1] in COMMENTS:
            with open(path) as stream:
                head = [stream.readline() for _ in range(4)]
            if not any(made_by(args.run, args.commit) in line for line in head):
                raise ValueError(f"{name} does not say that run {args.run} made it from commit {args.commit}")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, os.path.getsize(path), digest.hexdigest(), text + (" (estimate)" if estimate else "")))
    width = max(len(row[0]) for row in rows)
    lines = ["# Hand-off of blowhole_duc", f"# {made_by(args.run, args.commit)}",
             f"{'file':{width}} {'bytes':>10} {'sha256':64} content"]
    lines += [f"{name:{width}} {size:10d} {digest} {text}" for name, size, digest, text in rows]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff: {line}" for line in lines[2:]), flush=True)
    print(f"handoff: manifest of {len(rows)} views in {args.out}", flush=True)
    return 0


def body(path):
    """Lines of a view below its stamped header, and the header's length"""
    name = os.path.basename(path)
    first, middle, last = COMMENTS[os.path.splitext(name)[1]]
    with open(path) as stream:
        lines = stream.readlines()
    made = re.compile(re.escape(middle) + r"Made by run .+ from commit \S+(" + re.escape(last) + r")?\n$")
    if len(lines) < 2 or not lines[0].startswith(f"{first}{name}: ") or not made.match(lines[1]):
        raise ValueError(f"{path} has no stamped header")
    start = 3 if len(lines) > 2 and lines[2].startswith(middle + ESTIMATE) else 2
    return lines[start:], start


class Differs(ValueError):
    """A view that differs from the released one"""


class OutsideReferencePins(ValueError):
    """Constraints that differ in more than their reference pins, which no reason excuses"""


REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


# GDSII record types by number, for the message on a difference
RECORDS = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
           0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
           0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
           0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
           0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE",
           0x2D: "BOX", 0x2E: "BOXTYPE"}
STAMPED_RECORDS = (0x01, 0x05)


def gds_records(data, path):
    """Offset, length and type of each record up to ENDLIB"""
    offset = 0
    while offset + 4 <= len(data):
        length = data[offset] << 8 | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            break
        yield offset, length, kind
        offset += length
        if kind == 0x04:
            return
    raise ValueError(f"{path} breaks off or has a bad record at byte {offset}")


def compare_gds(args, name):
    with open(args.view, "rb") as stream:
        new = stream.read()
    with open(args.base, "rb") as stream:
        old = stream.read()

    # Find the creation and access times of the library and its structures
    spans = []
    count = 0
    for offset, length, kind in gds_records(new, args.view):
        if kind in STAMPED_RECORDS:
            spans.append((offset + 4, offset + length))
        count += 1

    # Compare every byte around them. Where all of those agree, the record
    # headers agree too, so the base has its time stamps in the same places.
    edges = [0] + [edge for span in spans for edge in span] + [len(new)]
    differs = len(new) != len(old)
    first = min(len(new), len(old))
    for begin, end in zip(edges[::2], edges[1::2]):
        if new[begin:end] != old[begin:end]:
            stop = min(end, len(old))
            first = next((index for index in range(begin, stop) if new[index] != old[index]), stop)
            differs = True
            break
    if not differs:
        print(f"handoff: {name} identical to {args.release}, {count} records apart from time stamps", flush=True)
        return True

    # Name the record and structure of the first difference
    structure = "(none)"
    for offset, length, kind in gds_records(new, args.view):
        if offset + length > first:
            break
        if kind == 0x06:
            structure = new[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
    shown = RECORDS.get(kind, f"record type 0x{kind:02x}")
    place = "after" if kind == 0x06 else "in"
    print(f"handoff: {name} byte {first} ({shown} {place} structure {structure}) differs from {args.release}, "
          f"{len(new)} against {len(old)} bytes", flush=True)
    raise Differs(f"{name} differs from {args.release} from byte {first}")


def compare(args):
    name = os.path.basename(args.view)
    if args.new:
        if os.path.isfile(args.base):
            raise ValueError(f"{name} is meant to be new, but {args.release} has one")
        print(f"handoff: {name} is new, {args.release} has none: {args.new}", flush=True)
        return tally(args, name, "new")
    if not os.path.isfile(args.base):
        raise ValueError(f"no {args.release} view {args.base}")
    reason = args.changed or args.may_differ
    try:
        same = compare_gds(args, name) if name.endswith(".gds") else compare_text(args, name)
    except Differs:
        if not reason:
            raise
        same = False
    if same:
        if args.changed:
            raise ValueError(f"{name} is meant to change ({args.changed}), but equals {args.release}'s")
        if args.may_differ:
            print(f"handoff: {name} may differ as this release declares ({args.may_differ}), and does not",
                  flush=True)
        return tally(args, name, "identical")
    if not reason:
        raise ValueError(f"{name} differs from {args.release} in its reference pins, which this release "
                         "does not declare")
    print(f"handoff: {name} differs from {args.release} as this release intends: {reason}", flush=True)
    return tally(args, name, "differs")


def tally(args, name, outcome):
    if args.tally:
        with open(args.tally, "a") as stream:
            stream.write(f"{name} {outcome}\n")
    return 0


def compare_text(args, name):
    new, new_start = body(args.view)
    old, old_start = body(args.base)
    shown = lambda line: "(end of file)" if line is None else line.rstrip("\n")
    masked = lambda line: REFERENCE_PIN.sub("-reference_pin *", line)
    moved = []
    for index, (new_line, old_line) in enumerate(itertools.zip_longest(new, old)):
        if new_line == old_line:
            continue

        # Let a port budget take another reference pin, and nothing else
        if args.reference_pins and new_line is not None and old_line is not None \
                and REFERENCE_PIN.search(new_line) and masked(new_line) == masked(old_line):
            moved.append(new_start + index + 1)
            continue
        print(f"handoff: {name} line {new_start + index + 1}: {shown(new_line)[:200]}", flush=True)
        print(f"handoff: {args.release} line {old_start + index + 1}: {shown(old_line)[:200]}", flush=True)
        if args.reference_pins:
            raise OutsideReferencePins(f"{name} differs from {args.release} outside the reference pins "
                                       f"from line {new_start + index + 1}")
        raise Differs(f"{name} differs from {args.release} from line {new_start + index + 1}")
    if moved:
        print(f"handoff: {name} differs from {args.release} in the reference pins of {len(moved)} lines, "
              f"the first at line {moved[0]}, and in no other line", flush=True)
        return False
    print(f"handoff: {name} identical to {args.release}, {len(new)} lines below the header", flush=True)
    return True


def summary(args):
    """Views that differ from a release and views that equal it, as the compares tallied them"""
    outcomes = {}
    with open(args.file) as stream:
        for line in stream:
            name, outcome = line.split()
            outcomes.setdefault(outcome, []).append(name)
    if not outcomes:
        raise ValueError(f"{args.file} tallies no compare")
    for outcome, label in (("differs", "differ from"), ("identical", "identical to"), ("new", "new against")):
        names = outcomes.get(outcome, [])
        if names:
            print(f"handoff: {len(names)} views {label} {args.release}: {', '.join(names)}", flush=True)
    return 0


def models(args):
    """Each handed-off model below its header against the model that the gate simulations read"""
    sources = {os.path.basename(path): path for path in simulation.MACRO_MODELS}
    copies = {os.path.basename(path): path for path in args.copies}
    extra = sorted(set(copies) - set(sources))
    if extra:
        raise ValueError(f"{', '.join(extra)} handed off, but the gate simulations read no such model")
    missing = sorted(sources[name] for name in set(sources) - set(copies))
    if missing:
        raise ValueError(f"the gate simulations read {', '.join(missing)}, not handed off")
    differ = 0
    for name, source in sorted(sources.items()):
        lines, start = body(copies[name])
        with open(source) as stream:
            own = stream.readlines()
        if lines == own:
            print(f"handoff: {name} equals {source} below its header, {len(own)} lines", flush=True)
            continue
        index = next((index for index, pair in enumerate(zip(lines, own)) if pair[0] != pair[1]),
                     min(len(lines), len(own)))
        print(f"handoff: {name} line {start + index + 1} differs from {source} line {index + 1}", flush=True)
        differ += 1
    if differ:
        raise ValueError(f"{differ} handed-off model{'s differ' if differ > 1 else ' differs'} from what the "
                         "gate simulations read")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    stamping = commands.add_parser("stamp", help="write a view with its header")
    stamping.add_argument("--out", required=True)
    stamping.add_argument("sources", nargs="+")
    listing = commands.add_parser("manifest", help="list the views with size and checksum")
    listing.add_argument("--out", required=True)
    listing.add_argument("files", nargs="+")
    comparing = commands.add_parser("compare", help="compare a view with a released one below their headers, "
                                    "a GDS without its time stamps")
    comparing.add_argument("--release", required=True)
    comparing.add_argument("--base", required=True)
    reason = comparing.add_mutually_exclusive_group()
    reason.add_argument("--changed", default="", help="the view is meant to differ, for this reason")
    reason.add_argument("--may-differ", default="", help="the view may differ, for this reason")
    reason.add_argument("--new", default="", help="the view is new, for this reason")
    comparing.add_argument("--reference-pins", action="store_true",
                           help="lines may differ in their -reference_pin alone")
    comparing.add_argument("--tally", help="append the view's name and outcome to this file")
    comparing.add_argument("view")
    tallying = commands.add_parser("summary", help="list the views that differ from a release and those that "
                                   "equal it, from the compares' tally")
    tallying.add_argument("--release", required=True)
    tallying.add_argument("file")
    checking = commands.add_parser("models", help="compare the handed-off simulation models with those that the "
                                   "gate simulations read")
    checking.add_argument("copies", nargs="+")
    args = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{7,}(\+changes)?", args.commit) or not args.run:
        print(f"handoff: FAIL, no run name or commit ({args.run!r}, {args.commit!r})", flush=True)
        return 1
    try:
        handlers = {"stamp": stamp, "manifest": manifest, "compare": compare, "summary": summary, "models": models}
        return handlers[args.command](args)
    except (OSError, ValueError) as error:
        print(f"handoff: FAIL, {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
