#!/usr/bin/env python3
"""Reset bounds for the top"""

import argparse
import re
import sys

CLOCK = re.compile(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s")
BOUND = re.compile(r"^set_max_delay\s+(-ignore_clock_latency\s+)?-from\s+\[get_ports\s+(rst_\S+)\]\s+"
                   r"-to\s+\[get_clocks\s+(\w+)\]\s+([\d.]+)$")
NO_HOLD = re.compile(r"^set_false_path\s+-hold\s+-from\s+\[get_ports\s+(rst_\S+)\]$")
EXCEPTION = re.compile(r"^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups)\b")
RESET = re.compile(r"^set_input_delay\s.*\[get_ports\s+(rst_\w+)\]$")

HEAD = """\
# Reset bounds of blowhole_duc at the top, with its timing views

# Each reset pin of the views has a setup arc against every clock that takes
# it up, which counts the capturing tree from the block's clock pin. These
# bounds end at the reset pins, so that paths through a reset pin to an
# output stay timed as the top's clocks give them. Set duc_instance to the
# instance of blowhole_duc before reading this file. Times are in ps.
if {![info exists ::duc_instance]} { error "set duc_instance to the instance of blowhole_duc first" }
"""


def fail(message):
    print(f"handoff: FAIL, {message}", flush=True)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="functional constraints of the block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.sdc) as stream:
            text = stream.read()
    except OSError as error:
        return fail(f"cannot read {args.sdc}: {error}")
    # Join continued lines, so that every command is read whole
    lines = [" ".join(line.split()) for line in re.sub(r"\\\n", " ", text).split("\n")]

    periods = {match.group(1): match.group(2) for match in map(CLOCK.match, lines) if match}
    pins = sorted({match.group(1) for match in map(RESET.match, lines) if match})
    bounds = {}
    holds = 0
    for line in lines:
        if "rst_" not in line or not EXCEPTION.match(line):
            continue
        bound = BOUND.match(line)
        if bound:
            ignore, ports, clock, value = bound.groups()
            if clock not in periods:
                return fail(f"{args.sdc} bounds the resets into {clock}, which it does not create")
            if not ignore:
                return fail(f"{args.sdc} bounds the resets into {clock} with the clock latency counted")
            if clock not in bounds or float(value) < float(bounds[clock]):
                bounds[clock] = value
        elif NO_HOLD.match(line):
            holds += 1
        else:
            return fail(f"cannot carry this exception of {args.sdc} to the top: {line}")
    if not pins:
        return fail(f"{args.sdc} gives no reset pin an input delay")
    if not bounds:
        return fail(f"{args.sdc} bounds no reset path")
    if not holds:
        return fail(f"{args.sdc} keeps hold at the reset pins, which these bounds would drop")

    # A bound on a pin holds for every clock that the pin reaches, so give each
    # pin the tightest of the block's bounds
    clock = min(bounds, key=lambda name: float(bounds[name]))
    tightest = bounds[clock]
    body = [f"# Inside the block every reset path is bounded to one period of the clock that takes it up, with the",
            f"# clock latency ignored: {', '.join(f'{name} {value}' for name, value in sorted(bounds.items()))}.",
            f"# Bound each pin to the tightest of them, one {clock} period.",
            "foreach pin {%s} {" % " ".join(pins),
            f"  set_max_delay -ignore_clock_latency -to [get_pins $::duc_instance/$pin] {tightest}",
            "}",
            "# Drop hold at the reset pins, which have no clock edge to hold against",
            "foreach pin {%s} {" % " ".join(pins),
            "  set_false_path -hold -to [get_pins $::duc_instance/$pin]",
            "}"]
    with open(args.out, "w") as stream:
        stream.write(HEAD + "\n" + "\n".join(body) + "\n")
    print(f"handoff: wrote {args.out.rsplit('/', 1)[-1]}, {len(pins)} reset pins bounded to {tightest} ps from "
          f"{args.sdc.rsplit('/', 1)[-1]}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
