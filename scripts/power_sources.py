#!/usr/bin/env python3
"""Supply feed points on the M7 pins"""

import argparse
import difflib
import sys

NAME = "power_sources"
LAYER = "M7"
STRAP_PITCH_UM = 21.6
FIRST_STRAP_UM = {"VDD": 13.5, "VSS": 2.7}
POINTS_PER_LINE = 6

# DEF orientation of a pin port as a map of its own coordinates
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_pins(path, nets):
    design = None
    units = None
    die = None
    rectangles = {net: [] for net in nets}
    statement = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if statement is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(values[1::2]), max(values[1::2]))
                elif words[0] == "PINS":
                    statement = []
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                net, shapes = pin_shapes(statement, rectangles)
                if net in rectangles:
                    rectangles[net].extend(shapes)
                statement = []
        else:
            raise DefError("no complete PINS section")
    if units is None or die is None:
        raise DefError("no UNITS DISTANCE MICRONS or DIEAREA before PINS")
    return design, units, die, rectangles


def pin_shapes(words, nets):
    net = words[words.index("NET") + 1] if "NET" in words else None
    if net not in nets:
        return net, []
    ports = [[]]
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PORT":
            ports.append([])
        elif word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            numbers = [int(words[start + 1]), int(words[start + 2]), int(words[start + 5]), int(words[start + 6])]
            ports[-1].append((layer, numbers))
            index = start + 8
            continue
        elif word in ("POLYGON", "VIA"):
            raise DefError(f"pin of {net} has a {word} shape, which this script does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin of {net} has an unknown orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in ports[-1]:
                if layer != LAYER:
                    continue
                corners = [turn(x1, y1), turn(x2, y2)]
                shapes.append((min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                               max(c[0] for c in corners) + x, max(c[1] for c in corners) + y))
            ports[-1] = []
        index += 1
    if any(ports):
        raise DefError(f"pin of {net} has shapes with no placement")
    return net, shapes


def covers(shape, x, y):
    return shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]


def feed_points(units, die, rectangles, pitch_um, first_um):
    pitch = round(pitch_um * units)
    points = {}
    problems = []
    for net, first in first_um.items():
        shapes = rectangles[net]
        others = [shape for other, own in rectangles.items() if other != net for shape in own]
        if not shapes:
            problems.append(f"{net} has no {LAYER} pin")
            continue

        # Cross every pin column with every strap of the net
        columns = sorted({(shape[0] + shape[2]) // 2 for shape in shapes})
        rows = list(range(round(first * units), die[1] + 1, pitch))
        if not rows or rows[0] < die[0]:
            problems.append(f"{net} first strap at y = {first} um lies outside the die")
            continue
        points[net] = []
        for y in rows:
            reached = [x for x in columns if any(covers(shape, x, y) for shape in shapes)]
            if not reached:
                problems.append(f"{net} strap at y = {um(y, units)} um finds no {LAYER} pin of {net}")
                continue
            for x in columns:
                if x not in reached:
                    problems.append(f"{net} point ({um(x, units)}, {um(y, units)}) lies on no {LAYER} pin of {net}")
                elif any(covers(shape, x, y) for shape in others):
                    problems.append(f"{net} point ({um(x, units)}, {um(y, units)}) lies on a {LAYER} pin of another net")
            points[net].extend((x, y) for x in reached)
        print(f"{NAME}: {net} {len(columns)} {LAYER} pins, {len(rows)} straps, {len(points[net])} points", flush=True)
    return points, problems


def um(value, units):
    text = f"{value / units:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def toml_text(points, units, pitch_um, first_um):
    starts = " and ".join(f"{net} from y = {first} um" for net, first in first_um.items())
    lines = [
        f"# Written by scripts/{NAME}.py from the final DEF. Do not edit by hand, rewrite",
        "# it with make power-sources WRITE=1.",
        f"# M8 straps of each net every {pitch_um} um, {starts}",
        "[power]",
    ]
    for net, own in points.items():
        lines.append(f"sources.{net} = [")
        entries = [f'["{LAYER}", {um(x, units)}, {um(y, units)}]' for x, y in own]
        rows = [y for _, y in own]

        # Start each strap on a new line
        start = 0
        while start < len(entries):
            end = min(start + POINTS_PER_LINE, rows.index(rows[start]) + rows.count(rows[start]))
            lines.append("  " + ", ".join(entries[start:end]) + ("," if end < len(entries) else ""))
            start = end
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/blowhole_duc_final.def")
    parser.add_argument("--pitch", type=float, default=STRAP_PITCH_UM, help="M8 strap pitch of each net in um")
    parser.add_argument("--first", action="append", default=[], metavar="NET=Y",
                        help="y of the first M8 strap of a net in um")
    parser.add_argument("--out", required=True, help="TOML file to write")
    parser.add_argument("--compare", help="committed TOML file that must equal the one written")
    args = parser.parse_args()

    first_um = dict(FIRST_STRAP_UM)
    for entry in args.first:
        net, _, value = entry.partition("=")
        try:
            first_um[net] = float(value)
        except ValueError:
            parser.error(f"--first takes NET=Y in um, not {entry}")

    print(f"{NAME}: reading {args.def_path}, M8 straps every {args.pitch} um", flush=True)
    try:
        design, units, die, rectangles = read_pins(args.def_path, list(first_um))
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"{NAME}: FAIL (could not read the DEF: {error})", flush=True)
        return 1

    points, problems = feed_points(units, die, rectangles, args.pitch, first_um)
    for problem in problems:
        print(f"{NAME}: {problem}", flush=True)
    if problems:
        count = len(problems)
        print(f"{NAME}: FAIL {count} problem{'' if count == 1 else 's'} with the feed points of {design}", flush=True)
        return 1

    text = toml_text(points, units, args.pitch, first_um)
    with open(args.out, "w") as stream:
        stream.write(text)
    total = sum(len(own) for own in points.values())
    print(f"{NAME}: wrote {total} points to {args.out}", flush=True)
    if not args.compare:
        return 0

    # Compare with the committed points
    try:
        with open(args.compare) as stream:
            committed = stream.read()
    except OSError as error:
        print(f"{NAME}: FAIL (could not read {args.compare}: {error})", flush=True)
        return 1
    if committed == text:
        print(f"{NAME}: PASS {total} points equal {args.compare}", flush=True)
        return 0
    difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), args.compare, args.out,
                                           lineterm="", n=0))
    for line in difference[:20]:
        print(line, flush=True)
    changed = sum(1 for line in difference[2:] if line[:1] in "+-")
    print(f"{NAME}: FAIL {args.out} differs from {args.compare} in {changed} lines; "
          f"check the layout, then rewrite it with make power-sources WRITE=1", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
