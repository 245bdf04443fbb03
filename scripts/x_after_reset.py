#!/usr/bin/env python3
"""Four-state check of the control outputs after reset"""

import os
import sys

import simulation

NAME = "x_after_reset"
BENCH = "tests/x_after_reset_tb.sv"
TOP = "tb_x_after_reset"

def simulate_view(label, work, sources, timeout, simulate):
    os.makedirs(work, exist_ok=True)
    lines = simulation.run(NAME, work, [*sources, BENCH], TOP, timeout, simulate=simulate)
    results = {}
    finished = False
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[0] == "control":
            results[words[1]] = (int(words[2]), int(words[3]), int(words[4]), float(words[5]))
        elif line.startswith("x_after_reset:"):
            simulation.say(NAME, f"{label}: {line.split(':', 1)[1].strip()}")
        elif line.strip() == "bench done":
            finished = True
    if len(results) != 13:
        raise ValueError(f"{label}: {len(results)} of 13 controls reported")
    problems = []
    for control, (unknown, high, samples, first) in results.items():
        state = f"unknown in {unknown} of {samples} samples from {first:.1f} ns" if unknown else \
            f"known in all {samples} samples"
        state += f", high in {high}"
        simulation.say(NAME, f"{label}: {control} {state}")
        if unknown or not samples:
            problems.append(control)
    if not finished:
        problems.append("traffic (the bench stopped on its watchdog)")
    total = sum(values[0] for values in results.values())
    return problems, total, max(values[2] for values in results.values())


def check(args):
    work = args.work
    sources = simulation.rtl_sources(args.design)
    if not os.path.exists(args.netlist):
        raise FileNotFoundError(f"no netlist at {args.netlist}")

    # Model the kit cells that the RTL instantiates
    os.makedirs(os.path.join(work, "rtl"), exist_ok=True)
    rtl_models = os.path.join(work, "rtl", "cells.v")
    simulation.write_models(sources, rtl_models)
    views = [("RTL", [*sources, rtl_models, *simulation.MACRO_MODELS], os.path.join(work, "rtl"))]

    # Model the cells of the synthesized netlist
    os.makedirs(os.path.join(work, "synth"), exist_ok=True)
    models = os.path.join(work, "synth", "cells.v")
    count = simulation.write_models([args.netlist], models)
    simulation.say(NAME, f"{count} cell models written from Liberty for {args.netlist}")
    views.append(("synthesized netlist", [models, *simulation.MACRO_MODELS, args.netlist],
                  os.path.join(work, "synth")))

    figures = []
    failed = []
    for label, view_sources, view_work in views:
        simulation.say(NAME, f"{label}: simulating from an unknown state")
        problems, total, samples = simulate_view(label, view_work, view_sources, args.timeout, args.simulate)
        figures.append(f"{label} {total} unknown samples of 13 controls in {samples}")
        if problems:
            failed.append(f"{label}: {', '.join(problems)}")
    figure = "; ".join(figures) + (f"; unknown: {'; '.join(failed)}" if failed else "")
    return simulation.finish(NAME, not failed, figure)


def main():
    options = {"--design": "design.json", "--netlist": "build/synth/blowhole_duc.v",
               "--work": "build/checks/x_after_reset"}
    return simulation.main(NAME, __doc__, check, options, 900, timeout_help="seconds a view")


if __name__ == "__main__":
    sys.exit(main())
