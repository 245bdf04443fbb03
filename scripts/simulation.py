"""Simulation helpers for the own sign-off scripts"""

import argparse
import glob
import json
import os
import re
import subprocess
import time

import cell_models

SIMULATE = "tools/simulate_check.sh"
LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"
MACRO_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeregfile_64x64.sv"]
PORT = re.compile(r"^\s*(input|output)\s+(?:logic\s+|wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*[;,]?\s*$", re.M)


def say(name, text):
    print(f"{name}: {text}", flush=True)


def top_ports(path, top):
    """Ports of the top module as {name: (direction, width)}"""
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise ValueError(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    ports = {}
    for match in PORT.finditer(text[start.end():end]):
        direction, _, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports[name] = (direction, width)
    if not ports:
        raise ValueError(f"no ports read from {top} in {path}")
    return ports


def rtl_sources(design):
    """RTL files named by the design description"""
    with open(design) as stream:
        files = json.load(stream)["files"]
    sources = sorted({path for pattern in files for path in glob.glob(pattern)})
    if not sources:
        raise ValueError(f"no RTL sources from {design}")
    return sources


def write_models(netlists, out):
    """Cell models from the kit's Liberty for every cell of the netlists"""
    return cell_models.write_models(netlists, out, [LIBERTY])


def run(name, work, sources, top, seconds, simulate=SIMULATE):
    """Compile and run a bench; returns the log's lines, or raises on a crash or time-out"""
    file_list = os.path.join(work, f"{top}.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    log = os.path.join(work, f"{top}.log")
    say(name, f"simulating {top}, log in {log}")
    start = time.time()
    result = subprocess.run([simulate, file_list, top, log, str(seconds)])
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    say(name, f"simulation ended with status {result.returncode} after {time.time() - start:.1f} s")
    if result.returncode == 124:
        raise RuntimeError(f"simulation timed out after {seconds} s")
    if result.returncode != 0:
        tail = "\n".join(lines[-15:])
        raise RuntimeError(f"simulation exited with {result.returncode}:\n{tail}")
    return lines


def finish(name, passed, figure):
    say(name, f"{'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def guarded(name, body):
    """Run a check's body; a check that cannot run fails"""
    try:
        return body()
    except Exception as error:
        return finish(name, False, f"(could not run: {error})")


def main(name, description, check, options, timeout, timeout_help="seconds"):
    """Read a check's own options (a dict of defaults), then the common ones, and run it"""
    parser = argparse.ArgumentParser(description=description)
    for option, default in options.items():
        parser.add_argument(option, default=default)
    parser.add_argument("--simulate", default=SIMULATE, help="simulation script")
    parser.add_argument("--timeout", type=int, default=timeout, help=timeout_help)
    args = parser.parse_args()
    return guarded(name, lambda: check(args))
