#!/usr/bin/env python3
"""Return port to output FIFO latency on the RTL"""

import os
import re
import shutil
import sys

import simulation

NAME = "return_latency"
BENCH = "tests/return_latency_tb.sv"
TOP = "tb_return_latency"
LIMIT = 26
MINIMUM_WORDS = 500

# The combiner's valid delay made five cycles longer than its data path, for the self-test
SELF_TEST_FILE = "duc_combiner.sv"
SELF_TEST_PATTERN = re.compile(r"(parameter\s+int\s+LATENCY\s*=\s*)(\d+)")


def bad_rtl(sources, work):
    os.makedirs(work, exist_ok=True)
    copies = []
    for path in sources:
        copy = os.path.join(work, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
        if os.path.basename(path) != SELF_TEST_FILE:
            continue
        with open(copy) as stream:
            text = stream.read()
        match = SELF_TEST_PATTERN.search(text)
        if not match:
            raise ValueError(f"self-test: no LATENCY parameter in {path}")
        with open(copy, "w") as stream:
            stream.write(text[:match.start(2)] + str(int(match.group(2)) + 5) + text[match.end(2):])
        simulation.say(NAME, f"self-test: the combiner's word valid comes 5 cycles late ({SELF_TEST_FILE})")
    return copies


def check(args):
    sources = simulation.rtl_sources(args.design)
    work = os.path.join(args.work, "self_test") if args.self_test else args.work
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "cells.v")
    simulation.write_models(sources, models)
    if args.self_test:
        sources = bad_rtl(sources, os.path.join(work, "rtl"))

    lines = simulation.run(NAME, work, [*sources, models, *simulation.MACRO_MODELS, BENCH], TOP, args.timeout,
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
    return simulation.main(NAME, __doc__, check, options, 600, "run on the RTL with the word valid delayed")


if __name__ == "__main__":
    sys.exit(main())
