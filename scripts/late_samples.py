#!/usr/bin/env python3
"""Bench runs with synchronizers that can take a bit one edge late"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

import simulation

NAME = "late_samples"
TOP = "tb_blowhole_duc"
EXTRA_TESTS = ["power_up"]
RANDOM_START = ("reset_together", "blowhole_duc")
PLUSARGS = ["+period_ns=0.941176"]
MODEL_DEFINE = "+define+LATE_SAMPLE_MODEL"
WRAPPERS = {"duc_sync.sv", "duc_reset_sync.sv"}
MODELS = ["duc_late_sample.sv", "duc_sync.sv", "duc_reset_sync.sv"]

LATE = re.compile(r"^LATE_SAMPLES (\S+) (data|release) (\d+) late of (\d+) in the window$")
CLASSES = [
    ("reset release", re.compile(r"\.u_\w+_reset_sync$")),
    ("reset notice", re.compile(r"\.u_\w+_far_reset$")),
    ("Gray pointer", re.compile(r"\.u_(entry_buffer|output_fifo)\.u_\w+_pointer_sync$")),
    ("settings handshake", re.compile(r"\.u_\w+_settings_(tx|rx)\.u_(req|ack)_sync$")),
    ("status handshake", re.compile(r"\.u_\w+_status_(tx|rx)\.u_(req|ack)_sync$")),
]
INSTANCES = 24


def seed_list(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds += range(int(low), int(high or low) + 1)
    return seeds


def bench_tests(design):
    """Tests of the design description's bench runs, each once with its other plusargs, and the extra tests"""
    with open(design) as stream:
        plusargs = json.load(stream)["bench"]["plusargs"]
    tests = []
    for run in plusargs:
        words = run.split()
        names = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(names) != 1:
            raise ValueError(f"bench run '{run}' in {design} names {len(names)} tests, not one")
        others = tuple(word for word in words if not word.startswith(("+test=", "+seed=")))
        if (names[0], others) not in tests:
            tests.append((names[0], others))
    if not tests:
        raise ValueError(f"no bench runs in {design}")
    for name in EXTRA_TESTS:
        if name in [test for test, _ in tests]:
            raise ValueError(f"{design} holds {name} already, which the late-sample runs add")
        tests.append((name, ()))
    return tests


def bench_sources(design):
    """Bench files named by the design description, and the late-sample models in models/ beside them"""
    with open(design) as stream:
        bench = json.load(stream)["bench"]["files"]
    if not bench:
        raise ValueError(f"no bench files in {design}")
    models = [os.path.join(os.path.dirname(bench[0]), "models", name) for name in MODELS]
    missing = [path for path in [*bench, *models] if not os.path.isfile(path)]
    if missing:
        raise ValueError(f"missing {', '.join(missing)}")
    return bench, models


def classify(instance):
    for name, pattern in CLASSES:
        if pattern.search(instance):
            return name
    raise ValueError(f"synchronizer {instance} belongs to no class")


def simulate(args, file_list, log, plusargs, random_start=None):
    command = [args.simulate]
    if random_start:
        command += ["--random-start", str(random_start[0]), random_start[1]]
    command += [file_list, TOP, log, str(args.timeout), *plusargs]
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start


def judge(args, run, log, status):
    """Problems of one run, and its late samples by class"""
    problems = []
    late = {name: 0 for name, _ in CLASSES}
    try:
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError:
        return [f"no log {log}"], late
    verdicts = [line for line in lines if line.startswith("BENCH")]
    if status == 124:
        problems.append(f"timed out after {args.timeout} s")
    elif status != 0:
        problems.append(f"simulator exited with {status}")
    if any(line.startswith("BENCH FAIL") for line in verdicts) or verdicts[-1:] != ["BENCH PASS"]:
        first = next((line for line in lines if "ERROR" in line), "no BENCH PASS line")
        problems.append(first.strip()[:160])
    seen = 0
    for line in lines:
        match = LATE.match(line.strip())
        if match:
            seen += 1
            late[classify(match.group(1))] += int(match.group(3))
    if seen != INSTANCES:
        problems.append(f"{seen} synchronizers reported late samples, not {INSTANCES}")
    elif sum(late.values()) == 0:
        problems.append("the model took no late sample")
    return problems, late


def check(args):
    root = os.getcwd()
    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    sources = simulation.rtl_sources(args.design)
    bench, models = bench_sources(args.design)
    simulation.say(NAME, f"sources from {args.design}: {len(sources)} RTL files, bench {', '.join(bench)}")
    cells = os.path.join(work, "cells.v")
    simulation.write_models(sources, cells)
    sources = [path for path in sources if os.path.basename(path) not in WRAPPERS] + models
    file_list = os.path.join(work, f"{TOP}.f")
    with open(file_list, "w") as stream:
        for path in [*sources, *simulation.MACRO_MODELS, cells, *bench]:
            stream.write(os.path.join(root, path) + "\n")

    # One run per test and seed, and the random start state per seed
    seeds = seed_list(args.seeds)
    known = bench_tests(args.design)
    simulation.say(NAME, f"tests of the bench runs in {args.design}, and {', '.join(EXTRA_TESTS)}: "
                         f"{', '.join(test for test, _ in known)}")
    tests = known
    if args.tests:
        names = args.tests.split(",")
        unknown = [name for name in names if name not in [test for test, _ in known]]
        if unknown:
            raise ValueError(f"no bench test named {', '.join(unknown)}")
        tests = [(test, others) for test, others in known if test in names]
    runs = [(test, others, seed, None) for seed in seeds for test, others in tests]
    if not args.tests:
        runs += [(RANDOM_START[0], (), seed, (seed, RANDOM_START[1])) for seed in seeds]
    simulation.say(NAME, f"{len(runs)} runs with late samples: {len(tests)} tests"
                         f"{'' if args.tests else ' and a random start'} over seeds {args.seeds}, "
                         f"{args.jobs} at a time, logs in {work}")

    def one(run):
        test, others, seed, random_start = run
        label = " ".join([f"test={test}", *others, f"seed={seed}"]) + (" random start" if random_start else "")
        tag = "".join(f"_{word.lstrip('+').replace('=', '-')}" for word in others)
        log = os.path.join(work, f"{test}{tag}_{seed}{'_random' if random_start else ''}.log")
        plusargs = [f"+test={test}", *others, f"+seed={seed}", *PLUSARGS, MODEL_DEFINE]
        status, seconds = simulate(args, file_list, log, plusargs, random_start)
        problems, late = judge(args, run, log, status)
        return label, seconds, problems, late

    failed = []
    totals = {name: 0 for name, _ in CLASSES}
    quiet = {name: 0 for name, _ in CLASSES}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for label, seconds, problems, late in pool.map(one, runs):
            counts = ", ".join(f"{name} {count}" for name, count in late.items())
            for name, count in late.items():
                totals[name] += count
                quiet[name] += count == 0
            missing = [name for name, count in late.items() if count == 0]
            if missing:
                counts += f"; none in {', '.join(missing)}"
            verdict = "FAIL" if problems else "PASS"
            simulation.say(NAME, f"{verdict} {label} in {seconds:.1f} s, late samples: {counts}"
                                 + (f"; {'; '.join(problems)}" if problems else ""))
            if problems:
                failed.append(label)

    # Late samples by class over all runs
    for name, _ in CLASSES:
        simulation.say(NAME, f"{name}: {totals[name]} late samples, none in {quiet[name]} of {len(runs)} runs")
    if any(total == 0 for total in totals.values()):
        failed.append("a class of synchronizers took no late sample in any run")
    figure = f"{len(runs) - len(failed)} of {len(runs)} runs passed with late samples, seeds {args.seeds}"
    if failed:
        figure += f"; failed: {', '.join(failed[:12])}" + (" and more" if len(failed) > 12 else "")
    return simulation.finish(NAME, not failed, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description, which names the RTL and bench files")
    parser.add_argument("--work", default="build/checks/late_samples")
    parser.add_argument("--seeds", default="1-8", help="seeds as 1-8 or 1,5,9")
    parser.add_argument("--tests", default="", help="only these tests of the bench runs, as carrier,registers (no random start)")
    parser.add_argument("--jobs", type=int, default=2, help="runs at a time")
    parser.add_argument("--simulate", default=simulation.SIMULATE, help="simulation script")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    args = parser.parse_args()
    return simulation.guarded(NAME, lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
