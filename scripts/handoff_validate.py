#!/usr/bin/env python3
"""Timing views checked against the block: the wrapper, the block's own port timing taken into the view's
arcs, and the comparison of every port's slack"""

import argparse
import bisect
import re
import sys

PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]")
LOAD = re.compile(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]$")
GROUPS = ("fh_", "ifft_tx_", "ifft_rx_", "dac_", "cfg_", "rst_", "scan_", "test_")
RESET_PORT = re.compile(r"\[get_ports \{?rst_\w+_n\}?\]")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class Failure(Exception):
    pass


def fail(message):
    print(f"handoff: FAIL, {message}", flush=True)
    return 1


def read_table(path):
    """Clocks, ports, reset arcs and planted paths of a table written by a timing session"""
    table = {"clock": {}, "port": {}, "reset": {}, "plant": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            slack = lambda word: None if word == "-" else float(word)
            try:
                if words[0] == "clock" and len(words) == 3:
                    table["clock"][words[1]] = float(words[2])
                elif words[0] == "port" and len(words) == 5:
                    table["port"][words[1]] = (words[2], slack(words[3]), slack(words[4]))
                elif words[0] == "reset" and len(words) == 5 and words[3] in ("max", "min"):
                    table["reset"][(words[1], words[2], words[3])] = float(words[4])
                elif words[0] == "plant" and len(words) == 3:
                    table["plant"][words[1]] = slack(words[2])
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number}: cannot read '{line.rstrip()}'")
    if not table["port"]:
        raise Failure(f"{path} holds no port")
    return table


def sdc_commands(path):
    """The commands of an SDC file, continued lines joined"""
    commands, current = [], ""
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not current and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                current += line[:-1] + " "
                continue
            commands.append(" ".join((current + line).split()))
            current = ""
    if current:
        raise Failure(f"{path} ends inside a continued line")
    return commands


def wrapper(args):
    ports = []
    with open(args.netlist) as stream:
        inside = False
        for line in stream:
            if re.match(rf"^module\s+{args.cell}\b", line):
                inside = True
            elif inside:
                match = PORT_DECL.match(line)
                if not match and re.match(r"^\s*(input|output|inout)\b", line):
                    raise Failure(f"{args.netlist}: cannot read the port declaration '{line.strip()}'")
                if match:
                    ports.append((match.group(1), match.group(4), match.group(2), match.group(3)))
                elif ports and not line.strip().startswith(("input", "output", "inout")):
                    break
    if not ports:
        raise Failure(f"{args.netlist} declares no port of {args.cell}")
    lines = [f"// One {args.cell} in a wrapper, for timing its view alone (scripts/handoff_validate.py)",
             f"module {args.cell}_wrapper (", ",\n".join(f"    {name}" for _, name, _, _ in ports), ");"]
    lines += [f"  {direction} {'[' + high + ':' + low + '] ' if high else ''}{name};"
              for direction, name, high, low in ports]
    lines += [f"  {args.cell} {args.instance} (", ",\n".join(f"    .{name}({name})" for _, name, _, _ in ports),
              "  );", "endmodule"]
    with open(args.out_netlist, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    block = read_table(args.block)
    kept, plant, moved, dropped = [], [], 0, 0
    for command in sdc_commands(args.sdc):
        word = command.split()[0]
        if word in ("current_design", "set_timing_derate") or (word in EXCEPTIONS and RESET_PORT.search(command)):
            dropped += 1
            continue
        if "-reference_pin" in command:
            match = DELAY.match(command)
            if not match:
                raise Failure(f"cannot move the reference of '{command[:120]}'")
            kind, value, clock = match.groups()
            if clock not in block["clock"]:
                raise Failure(f"{args.block} gives no mean arrival of {clock}")
            value = float(value) + (1 if kind == "set_input_delay" else -1) * block["clock"][clock]
            command = f"{kind} {value:.3f}" + REFERENCE.sub("", command[match.end(2):])
            moved += 1
            port = re.search(r"\[get_ports \{(rst_\w+)\}\]$", command)
            if port and kind == "set_input_delay" and " -min " not in command:
                setup = block["port"].get(port.group(1), (None, None, None))[1]
                if setup is None:
                    raise Failure(f"{args.block} gives no setup slack of {port.group(1)}")
                plant.append(f"set_input_delay {value + setup + 1:.3f}" +
                             command[len(f"{kind} {value:.3f}"):].replace(" -add_delay", ""))
        kept.append(command)
    if not moved:
        raise Failure(f"{args.sdc} counts no port budget from the clock arrival inside the block")
    head = (f"# Constraints of one {args.cell} in a wrapper, from {args.sdc.rsplit('/', 1)[-1]}\n"
            "# (scripts/handoff_validate.py). The port budgets count from the mean clock arrival inside the\n"
            "# block; the derates and the exceptions of the reset pins are left out.\n")
    with open(args.out_sdc, "w") as stream:
        stream.write(head + "\n".join(kept) + "\n")
    with open(args.out_plant, "w") as stream:
        stream.write("# Each reset pin's path 1 ps past the block's own limit (scripts/handoff_validate.py)\n" +
                     "\n".join(plant) + "\n")
    if not plant:
        raise Failure(f"{args.sdc} gives the reset pins no input delay")
    print(f"handoff: wrapper of {len(ports)} ports; {moved} port budgets from the mean clock arrival, "
          f"{dropped} commands left out, {len(plant)} reset paths planted", flush=True)
    return 0


def group_of(port):
    return next((group for group in GROUPS if port.startswith(group)), "other")


def differences(block, view):
    """(view - block, check, port, block slack, view slack) of each check timed in the block"""
    found, missing = [], []
    for port, (direction, *slacks) in sorted(block["port"].items()):
        if port not in view["port"]:
            missing.append(f"{port} is no port of the view's wrapper")
            continue
        for kind, own, seen in zip(("setup", "hold"), slacks, view["port"][port][1:]):
            if own is None:
                continue
            if seen is None:
                missing.append(f"{kind} at {port} is timed in the block ({own:.1f} ps) and not through the view")
                continue
            found.append((seen - own, kind, port, direction, own, seen))
    return found, missing


def compare(args):
    block, view = read_table(args.block), read_table(args.view)
    title = f"{args.corner} {args.mode}{', ' + args.label if args.label else ''}"
    found, missing = differences(block, view)
    rows = {}
    for difference, kind, port, direction, own, seen in found:
        key = (group_of(port), direction, kind)
        if key not in rows or difference > rows[key][0]:
            rows[key] = (difference, port, own, seen)
    print(f"handoff: {title}: the worst difference of each port group, slack in ps")
    print(f"handoff: {title}: {'group':9} {'side':6} {'check':5} {'port':22} {'block':>8} {'view':>8} {'view-block':>10}")
    for key in sorted(rows):
        difference, port, own, seen = rows[key]
        print(f"handoff: {title}: {key[0]:9} {key[1]:6} {key[2]:5} {port:22} {own:8.1f} {seen:8.1f} {difference:10.1f}")
    for (reset, port, side), delay in sorted(view["reset"].items()):
        print(f"handoff: {title}: the fall of {reset} reaches {port} after {delay:.1f} ps ({side}) through the view")
    optimistic = sorted((entry for entry in found if entry[0] > args.tolerance + 1e-6), reverse=True)
    for difference, kind, port, _, own, seen in optimistic[:args.list]:
        print(f"handoff: {title}: {kind} at {port} is {difference:.1f} ps optimistic: block {own:.1f}, view {seen:.1f}")
    problems = list(missing)
    if optimistic:
        problems.append(f"{title}: the view is more than {args.tolerance:g} ps optimistic at {len(optimistic)} of "
                        f"{len(found)} checks, by up to {optimistic[0][0]:.1f} ps")
    if args.planted:
        if not view["plant"]:
            problems.append(f"{title}: no reset path was planted")
        for reset, slack in sorted(view["plant"].items()):
            if slack is None:
                problems.append(f"{title}: the planted path into {reset} is not timed through the view")
            elif slack >= 0:
                problems.append(f"{title}: a path 1 ps over the block's limit into {reset} meets timing through the "
                                f"view and the reset bounds, with {slack:.1f} ps")
            else:
                print(f"handoff: {title}: a path 1 ps over the block's limit into {reset} fails through the view, "
                      f"{slack:.1f} ps")
    if args.informative:
        for problem in problems:
            print(f"handoff: {problem}", flush=True)
        if not problems:
            print(f"handoff: {title}: every one of {len(found)} checks is within {args.tolerance:g} ps of the block "
                  "or more pessimistic", flush=True)
        return 0
    if not problems:
        print(f"handoff: {title}: every one of {len(found)} checks is within {args.tolerance:g} ps of the block or "
              "more pessimistic", flush=True)
        return 0
    for problem in problems:
        fail(problem)
    return 1


class Liberty:
    """Lines of a Liberty file with its pins, timing groups and tables"""

    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.templates, self.pins, self.timings = {}, {}, []
        stack = []
        for index, line in enumerate(self.lines):
            text = line.strip()
            opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if opened:
                kind, name = opened.groups()
                entry = {"kind": kind, "name": name, "start": index}
                if kind == "timing":
                    entry.update(pin=next(e["name"] for e in reversed(stack) if e["kind"] == "pin"), tables=[],
                                 related=None, type=None, early=False)
                stack.append(entry)
            elif stack and stack[-1]["kind"] == "timing":
                attribute = re.match(r'^(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute:
                    key = {"related_pin": "related", "timing_type": "type", "sdf_cond": "early"}[attribute.group(1)]
                    stack[-1][key] = True if key == "early" else attribute.group(2)
            elif stack and stack[-1]["kind"] == "lu_table_template":
                axis = re.match(r'^index_([12])\s*\(\s*"([^"]*)"\s*\)', text)
                if axis:
                    stack[-1]["index_" + axis.group(1)] = [float(value) for value in axis.group(2).split(",")]
                variable = re.match(r'^variable_([12])\s*:\s*(\w+)\s*;', text)
                if variable:
                    stack[-1]["variable_" + variable.group(1)] = variable.group(2)
            if stack and stack[-1]["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint",
                                                "rise_transition", "fall_transition") and "values" in text:
                stack[-1].setdefault("values", index)
            closes = text.count("}") - (1 if opened else 0)
            for _ in range(max(closes, 0)):
                entry = stack.pop()
                entry["end"] = index
                if entry["kind"] == "lu_table_template":
                    self.templates[entry["name"]] = entry
                elif entry["kind"] == "pin":
                    self.pins[entry["name"]] = entry
                elif entry["kind"] == "timing":
                    self.timings.append(entry)
                elif entry["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint",
                                       "rise_transition", "fall_transition"):
                    timing = next((e for e in reversed(stack) if e["kind"] == "timing"), None)
                    if timing is not None:
                        timing["tables"].append(entry)
        if stack:
            raise Failure(f"{path} ends inside {stack[-1]['kind']} {stack[-1]['name']}")

    def values(self, table):
        """The rows of a table's values"""
        text = " ".join(self.lines[table["values"]:table["end"] + 1])
        text = text[text.index("values"):]
        text = text[:text.index(")")]
        return [[float(number) for number in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', text)]

    def shift(self, table, offset):
        self.change(table, lambda value: value + offset)

    def scale(self, table, factor):
        self.change(table, lambda value: value * factor)

    def change(self, table, function):
        self.rewrite(table, [[function(value) for value in row] for row in self.values(table)])

    def rewrite(self, table, rows):
        """Write rows of the same shape over a table's values"""
        pending = iter(rows)
        start = table["values"]
        for index in range(start, table["end"] + 1):
            line = self.lines[index]
            head, quote, rest = (line.partition("values") if index == start else ("", "", line))
            self.lines[index] = head + quote + re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                f"{value:.2f}" for value in next(pending)) + '"', rest)

    def scale_along(self, table, variable, factor):
        """Scale how a table's values change along one of its axes, from the first point of that axis on.
        False where the table has no such axis."""
        if table["name"] == "scalar":
            return False
        if table["name"] not in self.templates:
            raise Failure(f"{table['kind']} at line {table['start'] + 1} uses the undefined template {table['name']}")
        template = self.templates[table["name"]]
        axes = [template[key] for key in ("variable_1", "variable_2") if key in template]
        if variable not in axes:
            return False
        rows = self.values(table)
        if len(axes) == 1 or axes.index(variable) == 1:
            rows = [[row[0] + factor * (value - row[0]) for value in row] for row in rows]
        else:
            rows = [[first + factor * (value - first) for first, value in zip(rows[0], row)] for row in rows]
        self.rewrite(table, rows)
        return True


CHECK_SIDES = {"setup_": "late", "recovery_": "late", "hold_": "early", "removal_": "early"}


def derate(args):
    factors = {}
    for command in sdc_commands(args.sdc):
        match = re.match(r"^set_timing_derate (-early|-late) ([\d.]+)$", command)
        if match:
            factors[match.group(1)[1:]] = float(match.group(2))
    if set(factors) != {"early", "late"}:
        raise Failure(f"{args.sdc} sets no global early and late derate")
    liberty = Liberty(args.model)
    counts = {"early": 0, "late": 0}
    checks = {"early": 0, "late": 0}
    for timing in liberty.timings:
        kind = timing["type"] or ""
        if kind in ("rising_edge", "falling_edge"):
            side = "early" if timing["early"] else "late"
            for table in timing["tables"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    liberty.scale(table, factors[side])
            counts[side] += 1
            continue

        # Scale each check's change with the input slew as well. The block
        # derates the path from the pin to the register, and the timer looks
        # the view's checks up at slews that differ from the block's own.
        side = next((side for prefix, side in CHECK_SIDES.items() if kind.startswith(prefix)), None)
        if side:
            scaled = [liberty.scale_along(table, "constrained_pin_transition", factors[side])
                      for table in timing["tables"] if table["kind"] in ("rise_constraint", "fall_constraint")]
            checks[side] += any(scaled)
    if not counts["late"]:
        raise Failure(f"{args.model} has no clock-to-output arc")
    if not checks["late"] or not checks["early"]:
        raise Failure(f"{args.model} has no setup or no hold arc that depends on the input slew")
    library = next(index for index, line in enumerate(liberty.lines) if re.match(r"^\s*library\s*\(", line))
    liberty.lines.insert(library, f"/* The clock-to-output arcs are scaled by the block's derates, {factors['late']:g} late "
                         f"and {factors['early']:g} early, and so is the change of the setup and hold arcs with the "
                         "input slew. */")
    with open(args.out, "w") as stream:
        stream.write("\n".join(liberty.lines))
    name = re.sub(r"[.]new$", "", args.out.rsplit("/", 1)[-1])
    print(f"handoff: {name}: {counts['late']} late clock-to-output arcs scaled by {factors['late']:g} and "
          f"{counts['early']} early ones by {factors['early']:g}", flush=True)
    print(f"handoff: {name}: the input slew's share of {checks['late']} setup arcs scaled by {factors['late']:g} and "
          f"of {checks['early']} hold arcs by {factors['early']:g}", flush=True)
    return 0


def interpolate(axis, row, value):
    if len(axis) == 1:
        return row[0]
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[at], axis[at + 1]
    return row[at] + (row[at + 1] - row[at]) * (value - low) / (high - low)


def calibrate(args):
    block = read_table(args.block)
    liberty = Liberty(args.model)

    # Find each check's largest difference over the drives and loads
    worst, checks = {}, None
    for block_path, view_path in [(args.block, args.view)] + args.elsewhere:
        found, missing = differences(read_table(block_path), read_table(view_path))
        for problem in missing:
            raise Failure(f"{view_path.rsplit('/', 1)[-1]}: {problem}")
        timed = {(port, kind) for _, kind, port, *_ in found}
        if checks is not None and timed != checks:
            other = sorted(timed ^ checks)[0]
            raise Failure(f"{block_path.rsplit('/', 1)[-1]} and {args.block.rsplit('/', 1)[-1]} do not time the same "
                          f"checks: {other[1]} at {other[0]} is timed in one only")
        checks = timed
        for difference, kind, port, *_ in found:
            worst[(port, kind)] = max(difference, worst.get((port, kind), difference))

    # Move optimistic and pessimistic arcs alike, so that the view is exact
    # where it is most optimistic, with a small margin to the safe side. The
    # view holds a pin's wire as a lumped capacitance, so the delay and slew
    # of a driver there part from the block's as the drive changes, which no
    # arc of the view can follow.
    offsets = {}
    for key, difference in worst.items():
        if abs(difference) > args.margin:
            offsets[key] = difference + args.margin
    moved = {"setup": 0, "hold": 0}
    for timing in liberty.timings:
        port, kind = timing["pin"], timing["type"] or ""
        if kind.startswith("setup_") or kind.startswith("recovery_"):
            offset, check = offsets.get((port, "setup"), 0.0), "setup"
        elif kind.startswith("hold_") or kind.startswith("removal_"):
            offset, check = offsets.get((port, "hold"), 0.0), "hold"
        elif kind in ("rising_edge", "falling_edge"):
            check = "hold" if timing["early"] else "setup"
            offset = offsets.get((port, check), 0.0) * (-1 if timing["early"] else 1)
        else:
            continue
        if offset:
            for table in timing["tables"]:
                if table["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    liberty.shift(table, offset)
            moved[check] += 1
    # Add each reset pin's path to the outputs that its fall reaches through a clear arc
    loads = {}
    if args.sdc:
        for command in sdc_commands(args.sdc):
            match = LOAD.match(command)
            if match:
                loads[match.group(2)] = float(match.group(1))
    added, templates = [], {}
    arcs = {}
    for (reset, port, side), delay in block["reset"].items():
        arcs.setdefault(port, {}).setdefault(reset, {})[side] = delay
    insertions = []
    for port, resets in sorted(arcs.items()):
        if port not in liberty.pins:
            raise Failure(f"{args.model} has no pin {port}")
        clock_arcs = [t for t in liberty.timings if t["pin"] == port and t["type"] == "rising_edge"]
        if port not in loads:
            raise Failure(f"{args.sdc} sets no load on {port}")
        group = []
        for reset, sides in sorted(resets.items()):
            if set(sides) != {"max", "min"}:
                raise Failure(f"the block table lacks the early or late fall of {port} from {reset}")
            for side in ("max", "min"):
                source = next((t for t in clock_arcs if t["early"] == (side == "min")), None)
                if source is None:
                    raise Failure(f"{args.model} has no {'early' if side == 'min' else 'late'} clock arc at {port}")
                fall = next(t for t in source["tables"] if t["kind"] == "cell_fall")
                template = liberty.templates[liberty.lines[fall["start"]].strip().split("(")[1].split(")")[0]]
                row = liberty.values(fall)[0]
                axis = template["index_2"]
                at_load = interpolate(axis, row, loads[port])
                values = [sides[side] + value - at_load for value in row]
                name = "duc_reset_" + ",".join(f"{value:g}" for value in axis)
                if name not in templates:
                    templates[name] = f"duc_reset_{len(templates) + 1}"
                transition = next(t for t in source["tables"] if t["kind"] == "fall_transition")
                group += ["      timing() {", f'        related_pin : "{reset}";', "        timing_sense : positive_unate;",
                          "        timing_type : combinational;"]
                if side == "min":
                    group.append("        sdf_cond : \"1'b1\";")
                text = ",".join(f"{value:.2f}" for value in values)
                group += [f"        cell_fall({templates[name]}) {{", f'          values("{text}", "{text}");',
                          "        }"]
                group += liberty.lines[transition["start"]:transition["end"] + 1]
                group.append("      }")
                added.append(f"{reset} to {port} {side} {sides[side]:.1f} ps")
        insertions.append((liberty.pins[port]["end"], group))
    header = []
    for key, name in templates.items():
        axis = key[len("duc_reset_"):]
        header += [f"  lu_table_template({name}) {{", "    variable_1 : input_net_transition;",
                   "    variable_2 : total_output_net_capacitance;", '    index_1("0,320");', f'    index_2("{axis}");',
                   "  }"]
    for end, group in sorted(insertions, reverse=True):
        liberty.lines[end:end] = group
    if header:
        first_cell = next(index for index, line in enumerate(liberty.lines) if re.match(r"^\s*cell\s*\(", line))
        liberty.lines[first_cell:first_cell] = header
    note = (f"/* The block's own port timing at this corner, with 5% OCV and the clock arrivals inside the block, "
            f"is taken into the arcs:\n   {moved['setup']} late and {moved['hold']} early arcs moved by the largest "
            f"difference of the model's slack from the block's in a wrapper,\n   at {len(offsets)} checks, over "
            f"{1 + len(args.elsewhere)} port drives and loads, and {len(added)} arcs added "
            "from the reset pins to the outputs that a reset pin's fall reaches through a clear arc. */")
    library = next(index for index, line in enumerate(liberty.lines) if re.match(r"^\s*library\s*\(", line))
    liberty.lines[library:library] = note.split("\n")
    with open(args.out, "w") as stream:
        stream.write("\n".join(liberty.lines))
    largest = max(offsets.values(), default=0.0, key=abs)
    name = re.sub(r"\.new$", "", args.out.rsplit("/", 1)[-1])
    print(f"handoff: {name}: {moved['setup']} late and {moved['hold']} early arcs moved at "
          f"{len(offsets)} checks, by up to {abs(largest):.1f} ps; {len(added)} reset arcs added", flush=True)
    for line in added:
        print(f"handoff: {name}: reset arc {line}", flush=True)
    return 0


def plant(args):
    if args.bounds:
        with open(args.bounds) as stream:
            lines = stream.read().split("\n")
        count = 0
        for index, line in enumerate(lines):
            match = re.match(r"^(\s*set_max_delay\s.*\s)([\d.]+)$", line)
            if match:
                value = f"{float(match.group(2)) + args.by:.6f}".rstrip("0").rstrip(".")
                lines[index] = f"{match.group(1)}{value}"
                count += 1
        if not count:
            raise Failure(f"{args.bounds} bounds nothing")
        what = f"{count} bounds"
    else:
        if not args.port or not args.check:
            raise Failure("plant --model needs --port and --check")
        liberty = Liberty(args.model)
        count = 0
        for timing in liberty.timings:
            if timing["pin"] == args.port and (timing["type"] or "").startswith(args.check + "_"):
                for table in timing["tables"]:
                    if table["kind"] in ("rise_constraint", "fall_constraint"):
                        liberty.shift(table, args.by)
                        count += 1
        if not count:
            raise Failure(f"{args.model} has no {args.check} arc at {args.port}")
        lines = liberty.lines
        what = f"{count} {args.check} tables at {args.port}"
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"handoff: planted {args.out.rsplit('/', 1)[-1]}: {what} moved by {args.by:g} ps", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("wrapper", help="write a wrapper netlist, its constraints and the planted paths")
    making.add_argument("--netlist", required=True)
    making.add_argument("--cell", default="blowhole_duc")
    making.add_argument("--instance", default="u_duc")
    making.add_argument("--sdc", required=True, help="the block's constraints as written on the final layout")
    making.add_argument("--block", required=True, help="the block's port table")
    making.add_argument("--out-netlist", required=True)
    making.add_argument("--out-sdc", required=True)
    making.add_argument("--out-plant", required=True)
    checking = commands.add_parser("compare", help="compare the port slacks of a view with the block's")
    checking.add_argument("--block", required=True)
    checking.add_argument("--view", required=True)
    checking.add_argument("--corner", required=True)
    checking.add_argument("--mode", required=True)
    checking.add_argument("--label", default="")
    checking.add_argument("--tolerance", type=float, default=1.0)
    checking.add_argument("--list", type=int, default=5)
    checking.add_argument("--planted", action="store_true", help="require the planted reset paths to fail")
    checking.add_argument("--informative", action="store_true", help="print what fails, and pass")
    taking = commands.add_parser("calibrate", help="take the block's port timing into a model's arcs")
    taking.add_argument("--model", required=True)
    taking.add_argument("--block", required=True)
    taking.add_argument("--view", required=True, help="the model's port table in the wrapper")
    taking.add_argument("--elsewhere", nargs=2, action="append", default=[], metavar=("BLOCK", "VIEW"),
                        help="the block's and the model's port tables at another drive and load")
    taking.add_argument("--sdc", default="", help="the block's constraints, for the output loads")
    taking.add_argument("--margin", type=float, default=0.05)
    taking.add_argument("--out", required=True)
    derating = commands.add_parser("derate", help="scale the clock-to-output arcs by the constraints' early and "
                                   "late derates")
    derating.add_argument("--model", required=True)
    derating.add_argument("--sdc", required=True, help="the block's constraints, for the derates")
    derating.add_argument("--out", required=True)
    planting = commands.add_parser("plant", help="write a view with one port's check arcs moved, or reset bounds "
                                   "moved, which the check must fail")
    source = planting.add_mutually_exclusive_group(required=True)
    source.add_argument("--model")
    source.add_argument("--bounds")
    planting.add_argument("--port")
    planting.add_argument("--check", choices=("setup", "hold"))
    planting.add_argument("--by", type=float, required=True)
    planting.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"wrapper": wrapper, "compare": compare, "derate": derate, "calibrate": calibrate,
                "plant": plant}[args.command](args)
    except (OSError, Failure, StopIteration, KeyError) as error:
        return fail(f"{args.command}: {error!r}" if not isinstance(error, Failure) else str(error))


if __name__ == "__main__":
    sys.exit(main())
