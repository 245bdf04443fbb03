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

HEAD = """\
# Reset bounds of blowhole_duc at the top

# The timing model keeps a setup arc at each reset pin, but not these bounds.
# Set duc_instance to the block's instance before reading this file, and
# duc_clock(NAME) where the top names the clock at the block's pin NAME
# otherwise. Times are in ps.
if {![info exists ::duc_instance]} { error "set duc_instance to the instance of blowhole_duc first" }
foreach clock {%s} {
  if {![info exists ::duc_clock($clock)]} { set ::duc_clock($clock) $clock }
}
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
            lines = [line.strip() for line in stream]
    except OSError as error:
        return fail(f"cannot read {args.sdc}: {error}")

    periods = {match.group(1): match.group(2) for match in map(CLOCK.match, lines) if match}
    body = []
    bounds = 0
    holds = 0
    for line in lines:
        if "rst_" not in line or not EXCEPTION.match(line):
            continue
        bound = BOUND.match(line)
        no_hold = NO_HOLD.match(line)
        if bound:
            ignore, ports, clock, value = bound.groups()
            if clock not in periods:
                return fail(f"{args.sdc} bounds the resets into {clock}, which it does not create")
            limit = f"one {clock} period" if float(value) == float(periods[clock]) else f"{value} ps"
            body += [f"# Bound the reset paths into {clock} to {limit}, since the pins are asynchronous",
                     f"set_max_delay {ignore or ''}-through [get_pins $::duc_instance/{ports}] "
                     f"-to [get_clocks $::duc_clock({clock})] {value}"]
            bounds += 1
        elif no_hold:
            body += ["# Drop hold at the reset pins, which have no clock edge to hold against",
                     f"set_false_path -hold -through [get_pins $::duc_instance/{no_hold.group(1)}]"]
            holds += 1
        else:
            return fail(f"cannot carry this exception of {args.sdc} to the top: {line}")
    if not bounds:
        return fail(f"{args.sdc} bounds no reset path")

    with open(args.out, "w") as stream:
        stream.write(HEAD % " ".join(sorted(periods)) + "\n" + "\n".join(body) + "\n")
    print(f"handoff: wrote {args.out.rsplit('/', 1)[-1]}, {bounds} bounds and {holds} hold "
          f"exception{'s' if holds != 1 else ''} from {args.sdc.rsplit('/', 1)[-1]}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
