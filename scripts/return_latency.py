#!/usr/bin/env python3
"""Return port to output FIFO latency on the RTL"""

import os
import re
import sys

import simulation

NAME = "return_latency"
BENCH = "tests/return_latency_tb.sv"
TOP = "tb_return_latency"
LIMIT = 26
MINIMUM_WORDS = 500

def check(args):
    sources = simulation.rtl_sources(args.design)
    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")
    simulation.write_models(sources, models)

    lines = simulation.run(NAME, args.work, [*sources, models, *simulation.MACRO_MODELS, BENCH], TOP, args.timeout,
                           simulate=args.simulate)
    impulses = {}
    totals = None
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[0] == "impulse":
            impulses[int(words[1])] = (int(words[2]), words[3].lower(), words[4].lower())
        elif len(words) == 6 and words[0] == "latency":
            totals = tuple(int(word) for word in words[1:])
        elif line.startswith("return_latency:"):
            simulation.say(NAME, line.split(":", 1)[1].strip())
    if totals is None:
        raise ValueError("the bench reported no latency (see its log)")

    count, shortest, longest, unmatched, pending = totals
    simulation.say(NAME, f"{count} words written, each {shortest} to {longest} core edges after its transfer was "
                         f"accepted, {unmatched} writes without a transfer, {pending} transfers without a write")
    problems = []
    if count < MINIMUM_WORDS or unmatched or pending:
        problems.append("words and transfers do not pair up")
    if shortest != longest:
        problems.append("latency not fixed")
    if longest > LIMIT:
        problems.append(f"latency over {LIMIT}")

    # The impulse must arrive in the word of its own transfer, through the first tap
    for carrier, tag in ((0, 1), (1, 2)):
        if tag not in impulses:
            problems.append(f"carrier {carrier} impulse word not written")
            continue
        latency, word, previous = impulses[tag]
        simulation.say(NAME, f"carrier {carrier}: impulse word {word} written {latency} edges after its transfer, "
                             f"the word before it {previous}")
        if not re.fullmatch(r"[0-9a-f]{16}", word) or int(word, 16) == 0 or previous != "0" * 16:
            problems.append(f"carrier {carrier} impulse not in its own word")

    figure = f"{longest} core cycles from return transfer to FIFO write (limit {LIMIT}), half-band group delay " \
             f"excluded, fixed over {count} words"
    if problems:
        figure += f"; {', '.join(problems)}"
    return simulation.finish(NAME, not problems, figure)


def main():
    options = {"--design": "design.json", "--work": "build/checks/return_latency"}
    return simulation.main(NAME, __doc__, check, options, 600)


if __name__ == "__main__":
    sys.exit(main())
