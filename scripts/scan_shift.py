#!/usr/bin/env python3
"""Scan shift simulation of the final netlist"""

import collections
import os
import re
import sys

import simulation

NAME = "scan_shift"
EXTRA_SHIFTS = 200
WINDOW = 16
DUMPED_SHIFTS = 48
RESET_PINS = ("rst_core_n", "rst_fh_n", "rst_smp_n", "rst_cfg_n")
POLARITIES = {"as_sent": 0, "inverted": 1}

Chain = collections.namedtuple("Chain", "scan_in scan_out flops lockups polarity trees cells")
Cell = collections.namedtuple("Cell", "position instance kind tree polarity pin stage")


def read_chains(lines, source):
    """Chains of a chain list by number, each with its cells in shift order"""
    summaries = {}
    rows = collections.defaultdict(list)
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        where = f"{source}:{number}"
        if words[0] == "chain":
            readable = len(words) == 8 and words[1].isdigit() and words[4].isdigit() and \
                re.fullmatch(r"none|\d+(,\d+)*", words[5]) and words[6] in POLARITIES
            if not readable:
                raise ValueError(f"{where}: cannot read {line.strip()!r}")
            chain = int(words[1])
            if words[2] != f"scan_in[{chain}]" or words[3] != f"scan_out[{chain}]":
                raise ValueError(f"{where}: chain {chain} runs from {words[2]} to {words[3]}")
            if chain in summaries:
                raise ValueError(f"{where}: chain {chain} is summed up twice")
            lockups = [] if words[5] == "none" else [int(word) for word in words[5].split(",")]
            summaries[chain] = (words[2], words[3], int(words[4]), lockups, POLARITIES[words[6]], words[7].split(","))
        else:
            readable = len(words) == 7 and words[0].isdigit() and words[1].isdigit() and \
                words[3] in ("flop", "lockup") and words[5] in POLARITIES and words[6] in ("Q", "QN")
            if not readable:
                raise ValueError(f"{where}: cannot read {line.strip()!r}")
            rows[int(words[0])].append((int(words[1]), words[2], words[3], words[4], POLARITIES[words[5]], words[6]))
    if not summaries or sorted(summaries) != list(range(len(summaries))):
        raise ValueError(f"{source}: chains {sorted(summaries)} summed up, expected 0 to a last one")
    if sorted(rows) != sorted(summaries):
        raise ValueError(f"{source}: cells listed for chains {sorted(rows)}, summed up for {sorted(summaries)}")

    # Count the shift stage of each cell: a lockup takes that of the flop before it
    chains = {}
    seen = set()
    for chain, (scan_in, scan_out, flops, lockups, polarity, trees) in sorted(summaries.items()):
        listed = sorted(rows[chain])
        if [row[0] for row in listed] != list(range(len(listed))):
            raise ValueError(f"{source}: chain {chain} positions do not run from 0 to {len(listed) - 1} once each")
        cells = []
        stage = 0
        for position, instance, kind, tree, cell_polarity, pin in listed:
            if instance in seen:
                raise ValueError(f"{source}: {instance} is listed twice")
            seen.add(instance)
            stage += kind == "flop"
            cells.append(Cell(position, instance, kind, tree, cell_polarity, pin, stage))
        found_lockups = [cell.position for cell in cells if cell.kind == "lockup"]
        if stage != flops or found_lockups != lockups:
            raise ValueError(f"{source}: chain {chain} is summed up as {flops} flops with lockups at {lockups}, "
                             f"its cells give {stage} with lockups at {found_lockups}")
        chains[chain] = Chain(scan_in, scan_out, flops, lockups, polarity, trees, cells)
    return chains


def escaped(name):
    """Verilog reference to a netlist instance"""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def output_polarity(cell):
    return cell.polarity ^ (cell.pin == "QN")


def lockups(chains):
    """Each lockup with the flop that launches into it"""
    found = []
    for chain, entry in chains.items():
        for index, cell in enumerate(entry.cells):
            if cell.kind != "lockup":
                continue
            before = [other for other in entry.cells[:index] if other.kind == "flop"]
            if not before:
                raise ValueError(f"lockup {cell.instance} heads chain {chain}")
            found.append((chain, cell, before[-1]))
    return found


def write_bench(path, ports, shifts, chains, latches):
    width = len(chains)

    # Hold every functional input, with test_mode and scan_en high and the resets released
    connections = []
    for port, (direction, port_width) in sorted(ports.items()):
        if port in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in ("scan_en", "test_mode") or port in RESET_PINS:
            connections.append(f".{port}({port_width}'b1)" if port_width == 1 else f".{port}('1)")
        else:
            connections.append(f".{port}('0)")
    count = max(len(latches), 1)
    lines = [
        "// Generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        "module tb_scan_shift;",
        "  logic scan_clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  int known [{count}];",
        f"  int transparent [{count}];",
        f"  int held [{count}];",
        f"  int moved [{count}];",
        f"  logic launched [{count}];",
        "",
        "  blowhole_duc dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  always #5 scan_clk = ~scan_clk;",
        "",
        "  // Gather the listed output of every cell, chain by chain in list order",
    ]
    for chain, entry in chains.items():
        lines.append(f"  wire [{len(entry.cells) - 1}:0] cells_{chain};")
        lines += [f"  assign cells_{chain}[{index}] = dut.{escaped(cell.instance)}.{cell.pin};"
                  for index, cell in enumerate(entry.cells)]
    lines += [
        "",
        "  // Shift a random pattern, sampling scan_out and the cells while the clock is low",
        "  initial begin",
        "    for (int index = 0; index < $size(held); index++) begin",
        "      known[index] = 0;",
        "      transparent[index] = 0;",
        "      held[index] = 0;",
        "      moved[index] = 0;",
        "    end",
        "    #2;",
        f"    for (int shift = 0; shift < {shifts}; shift++) begin",
        "      scan_in = $urandom;",
        "      $display(\"shift %0d %b %b\", shift, scan_in, scan_out);",
        f"      if (shift >= {shifts - DUMPED_SHIFTS}) begin",
    ]
    lines += [f"        $display(\"cells %0d {chain} %b\", shift, cells_{chain});" for chain in chains]
    lines += ["      end", "      #2.9;"]

    # Check each lockup just before the edge (open) and just after it (holding)
    for index, (_, latch, launch) in enumerate(latches):
        latch_out = f"dut.{escaped(latch.instance)}.{latch.pin}"
        launch_out = f"dut.{escaped(launch.instance)}.{launch.pin}"
        passed = f"(launched[{index}] ^ 1'b{output_polarity(latch) ^ output_polarity(launch)})"
        lines += [
            f"      launched[{index}] = {launch_out};",
            f"      if (!$isunknown(launched[{index}])) known[{index}]++;",
            f"      if (!$isunknown(launched[{index}]) && {latch_out} === {passed}) transparent[{index}]++;",
        ]
    lines.append("      #1.1;")
    for index, (_, latch, launch) in enumerate(latches):
        latch_out = f"dut.{escaped(latch.instance)}.{latch.pin}"
        launch_out = f"dut.{escaped(launch.instance)}.{launch.pin}"
        passed = f"(launched[{index}] ^ 1'b{output_polarity(latch) ^ output_polarity(launch)})"
        lines += [
            f"      if (!$isunknown(launched[{index}]) && {launch_out} !== launched[{index}]) begin",
            f"        moved[{index}]++;",
            f"        if ({latch_out} === {passed}) held[{index}]++;",
            "      end",
        ]
    lines += ["      #6;", "    end"]
    for index, (_, latch, _) in enumerate(latches):
        lines.append(f"    $display(\"lockup {latch.instance} %0d %0d %0d %0d\", known[{index}], transparent[{index}], "
                     f"moved[{index}], held[{index}]);")
    lines += ["    $display(\"bench done\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def write_trace(path, chains, lines, netlist, chain_list):
    """Keep the bench's cell order and the run's samples"""
    with open(path + ".new", "w") as stream:
        stream.write(f"# Scan shift trace of {netlist}, cells in the order of {chain_list}\n")
        for chain, entry in chains.items():
            for index, cell in enumerate(entry.cells):
                stream.write(f"element {chain} {index} {cell.instance} {cell.pin}\n")
        for line in lines:
            words = line.split()
            if words[:1] in (["shift"], ["cells"], ["lockup"]) or line.strip() == "bench done":
                stream.write(line.strip() + "\n")
    os.replace(path + ".new", path)


Trace = collections.namedtuple("Trace", "inputs outputs latches cells elements")


def read_trace(path):
    inputs = []
    outputs = []
    latches = {}
    cells = collections.defaultdict(dict)
    elements = {}
    sizes = collections.Counter()
    done = False
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "element" and len(words) == 5 and words[1].isdigit() and words[2].isdigit():
            chain, index = int(words[1]), int(words[2])
            if index != sizes[chain] or words[3] in elements:
                raise ValueError(f"{path}: element line out of order: {line!r}")
            elements[words[3]] = (chain, index, words[4])
            sizes[chain] += 1
        elif words[0] == "shift" and len(words) == 4:
            if int(words[1]) != len(inputs) or not re.fullmatch(r"[01]+", words[2]) or \
                    not re.fullmatch(r"[01xzXZ]+", words[3]) or len(words[3]) != len(words[2]):
                raise ValueError(f"{path}: unreadable trace line {line!r}")
            inputs.append(words[2])
            outputs.append(words[3].lower())
        elif words[0] == "cells" and len(words) == 4 and words[1].isdigit() and words[2].isdigit():
            chain = int(words[2])
            if len(words[3]) != sizes[chain] or not re.fullmatch(r"[01xzXZ]+", words[3]):
                raise ValueError(f"{path}: cells of chain {chain} at shift {words[1]} are not {sizes[chain]} bits")
            cells[chain][int(words[1])] = words[3].lower()
        elif words[0] == "lockup" and len(words) == 6:
            latches[words[1]] = tuple(int(word) for word in words[2:])
        elif line.strip() == "bench done":
            done = True
        else:
            raise ValueError(f"{path}: unreadable trace line {line!r}")
    if not done or not inputs:
        raise ValueError(f"{path}: the bench stopped after {len(inputs)} shifts")
    if len({len(value) for value in inputs}) != 1:
        raise ValueError(f"{path}: scan_in changes width")
    dumped = {tuple(sorted(samples)) for samples in cells.values()}
    if sorted(cells) != sorted(sizes) or len(dumped) != 1 or not next(iter(dumped)):
        raise ValueError(f"{path}: the cells of chains {sorted(sizes)} are not sampled at the same shifts")
    return Trace(inputs, outputs, latches, cells, elements)


def judge_chain(chain, inputs, outputs, flops, polarity):
    """Arrival of the pattern at scan_out[chain], against the listed length and polarity"""
    bit = len(inputs[0]) - 1 - chain
    sent = [int(value[bit]) for value in inputs]
    seen = [value[bit] for value in outputs]
    unknown = sum(value not in "01" for value in seen[flops:])
    wrong = sum(value in "01" and int(value) != sent[k - flops] ^ polarity
                for k, value in enumerate(seen) if k >= flops)
    arrival = None
    for delay in range(max(0, flops - WINDOW), flops + WINDOW + 1):
        known = [(int(value), sent[k - delay]) for k, value in enumerate(seen) if k >= delay and value in "01"]
        for guess in (0, 1):
            if known and all(got == value ^ guess for got, value in known):
                arrival = (delay, guess)
        if arrival:
            break
    return unknown, wrong, arrival


def judge_cells(chain, entry, trace):
    """Cells of a chain that do not hold the bit of their listed position and
    polarity, and a pair of positions that the sent bits cannot tell apart"""
    bit = len(trace.inputs[0]) - 1 - chain
    shifts = sorted(next(iter(trace.cells.values())))
    mask = (1 << len(shifts)) - 1

    # Bits sent into the chain that each stage holds at the sampled shifts
    windows = {}
    for stage in sorted({cell.stage for cell in entry.cells}):
        if shifts[0] < stage:
            raise ValueError(f"chain {chain} is sampled before stage {stage} is filled")
        windows[stage] = int("".join(trace.inputs[shift - stage][bit] for shift in shifts), 2)

    # Each window must differ from every other one, also when inverted
    undecided = None
    canonical = {}
    for stage, window in windows.items():
        key = min(window, window ^ mask)
        if key in canonical and undecided is None:
            undecided = (canonical[key], stage)
        canonical.setdefault(key, stage)

    wrong = []
    unknown = 0
    for cell in entry.cells:
        if cell.instance not in trace.elements:
            wrong.append(f"{cell.instance} (not in the trace)")
            continue
        traced_chain, index, _ = trace.elements[cell.instance]
        samples = [trace.cells[traced_chain][shift] for shift in shifts]
        bits = "".join(sample[len(sample) - 1 - index] for sample in samples)
        if not re.fullmatch(r"[01]+", bits):
            unknown += 1
            continue
        expected = windows[cell.stage] ^ (mask if output_polarity(cell) else 0)
        if int(bits, 2) != expected:
            wrong.append(f"{cell.instance} at position {cell.position}")
    return wrong, unknown, undecided, len(shifts)


def judge(chains, trace):
    """Judge a trace against a chain list: report lines and failures"""
    width = len(trace.inputs[0])
    if len(chains) != width:
        raise ValueError(f"the list has {len(chains)} chains and the trace {width} scan inputs")
    lines = []
    failures = []
    matched = 0
    shifts = len(trace.inputs)
    for chain, entry in chains.items():
        unknown, wrong, arrival = judge_chain(chain, trace.inputs, trace.outputs, entry.flops, entry.polarity)
        expected = "inverted" if entry.polarity else "as sent"
        if arrival:
            delay, polarity = arrival
            found = f"arrives after {delay} shifts {'inverted' if polarity else 'as sent'}"
        else:
            found = f"no arrival within {WINDOW} shifts of the length"
        off, unknown_cells, undecided, sampled = judge_cells(chain, entry, trace)
        matched += len(entry.cells) - len(off) - unknown_cells
        line = (f"chain {chain}: {entry.flops} flops, expected after {entry.flops} shifts {expected}, {found}, "
                f"{wrong} wrong and {unknown} unknown bits in {shifts - entry.flops}; "
                f"{len(entry.cells) - len(off) - unknown_cells} of {len(entry.cells)} cells hold the bit of their "
                f"listed position and polarity at each of the last {sampled} shifts")
        if off:
            line += f", {len(off)} do not ({', '.join(off[:3])}{', ...' if len(off) > 3 else ''})"
        if unknown_cells:
            line += f", {unknown_cells} unknown"
        if undecided:
            line += f"; undecided, stages {undecided[0]} and {undecided[1]} saw the same sent bits or their inverse"
        lines.append(line)
        if unknown or wrong or arrival != (entry.flops, entry.polarity) or off or unknown_cells or undecided:
            failures.append(f"chain {chain}")

    listed = {cell.instance for entry in chains.values() for cell in entry.cells}
    unlisted = sorted(set(trace.elements) - listed)
    if unlisted:
        lines.append(f"{len(unlisted)} traced cells are not on the list, {unlisted[0]} the first")
        failures.append("unlisted cells")

    latches = lockups(chains)
    for chain, latch, launch in latches:
        counts = trace.latches.get(latch.instance)
        if counts is None:
            failures.append(f"lockup {latch.instance} not reported")
            continue
        known, transparent, moved, held = counts
        lines.append(f"lockup {latch.instance} (chain {chain}): followed {launch.instance} while the clock was low "
                     f"in {transparent} of {known} shifts, held its value over {held} of {moved} launching edges")
        if not (known > 0 and transparent == known and moved > 0 and held == moved):
            failures.append(f"lockup {latch.instance}")

    chains_passed = len(chains) - sum(item.startswith("chain") for item in failures)
    lockups_passed = len(latches) - sum(item.startswith("lockup") for item in failures)
    cells = sum(len(entry.cells) for entry in chains.values())
    figure = (f"{chains_passed} of {len(chains)} chains ({sum(entry.flops for entry in chains.values())} flops) "
              f"shift end to end as listed, {matched} of {cells} cells in their listed position and polarity, "
              f"{lockups_passed} of {len(latches)} lockups hold")
    if failures:
        figure += f"; failing: {', '.join(failures)}"
    return lines, failures, figure


def check(args):
    simulation.say(NAME, f"reading {args.chains}")
    with open(args.chains) as stream:
        chains = read_chains(stream.readlines(), args.chains)
    flops = [entry.flops for entry in chains.values()]
    latches = lockups(chains)
    simulation.say(NAME, f"{sum(flops)} flops on {len(chains)} chains of {min(flops)} to {max(flops)}, "
                         f"{len(latches)} lockup latches, {sum(entry.polarity for entry in chains.values())} "
                         f"chains with scan_out inverted")

    work = args.work
    netlist = args.netlist
    os.makedirs(work, exist_ok=True)
    trace_path = os.path.join(work, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    ports = simulation.top_ports(netlist, "blowhole_duc")
    if ports.get("scan_in", (None, 0))[1] != len(chains):
        raise ValueError(f"the list has {len(chains)} chains and {netlist} {ports.get('scan_in', (None, 0))[1]} "
                         f"scan inputs")
    models = os.path.join(work, "cells.v")
    count = simulation.write_models([netlist], models)
    simulation.say(NAME, f"{count} cell models written from Liberty")

    shifts = max(flops) + EXTRA_SHIFTS
    bench = os.path.join(work, "tb_scan_shift.sv")
    write_bench(bench, ports, shifts, chains, latches)
    log_lines = simulation.run(NAME, work, [models, *simulation.MACRO_MODELS, netlist, bench], "tb_scan_shift",
                               args.timeout, simulate=args.simulate)
    write_trace(trace_path, chains, log_lines, netlist, args.chains)
    trace = read_trace(trace_path)
    if len(trace.inputs) != shifts:
        raise ValueError(f"the bench stopped after {len(trace.inputs)} of {shifts} shifts")
    simulation.say(NAME, f"trace of {shifts} shifts in {trace_path}")

    lines, failures, figure = judge(chains, trace)
    for line in lines:
        simulation.say(NAME, line)
    return simulation.finish(NAME, not failures, figure)


def main():
    options = {"--netlist": "build/flow/blowhole_duc_final.v", "--chains": "build/handoff/blowhole_duc_scan_chains.txt",
               "--work": "build/checks/scan_shift"}
    return simulation.main(NAME, __doc__, check, options, 900)


if __name__ == "__main__":
    sys.exit(main())
