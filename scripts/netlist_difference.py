#!/usr/bin/env python3
# Netlist difference for a functional ECO

import argparse
import fnmatch
import glob
import gzip
import hashlib
import re
import sys
import threading

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeregfile")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
WIDTH = 16384
ALL_ONES = (1 << WIDTH) - 1


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    return plain(name).split("$")[0]


def random_word(name):
    seed = hashlib.sha256(name.encode()).digest()
    return int.from_bytes(hashlib.shake_256(seed).digest(WIDTH // 8), "big")


def read_functions(library_dir):
    """Output functions of every cell, from the slow-corner Liberty files"""
    functions = {}
    for path in sorted(glob.glob(f"{library_dir}/asap7sc7p5t_*_SS_*.lib*")):
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        cell = pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
    return functions


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = []
        for direction, width, name in PORT.findall(text):
            bits = [plain(name)]
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits = [f"{plain(name)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs.update if direction == "input" else self.outputs.extend)(bits)
        for cell, name, body in INSTANCE.findall(text):
            if cell in {"module", "input", "output", "wire", "assign"}:
                continue
            name = plain(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    # Split a macro's bus pin into its bits, the first named highest
                    bits = [plain(bit.strip()) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.cells[name] = (cell, pins)
            outputs = self.output_pins(cell, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in ASSIGN.findall(text):
            self.driver.setdefault(plain(left), ("assign", plain(right)))
            self.loads.setdefault(plain(right), []).append(("assign", plain(left)))
        self.values = {}

    def output_pins(self, cell, pins):
        if cell in self.functions:
            return set(self.functions[cell])
        return {pin for pin in pins if pin in OUTPUT_PINS or re.sub(r"\[\d+\]$", "", pin).endswith("_out")}

    def is_leaf(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def value(self, net):
        """Bitwise value of a net over random values of registers, macros and input ports"""
        if net in self.values:
            return self.values[net]
        constant = re.fullmatch(r"\d+'b([01])", net)
        if constant:
            result = ALL_ONES if constant.group(1) == "1" else 0
        elif net in self.inputs or net not in self.driver:
            result = random_word("port:" + net)
        else:
            name, pin = self.driver[net]
            if name == "assign":
                result = self.value(pin)
            elif self.is_leaf(name):
                cell = self.cells[name][0]
                if cell.startswith(("DFF", "SDF")):
                    stored = random_word("register:" + register_name(name))
                    result = (~stored & ALL_ONES) if pin == "QN" else stored
                else:
                    result = random_word(f"leaf:{name}:{pin}")
            else:
                cell, pins = self.cells[name]
                outputs = self.output_pins(cell, pins)
                operands = {key: self.value(input_net) for key, input_net in pins.items() if key not in outputs}
                result = eval(self.functions[cell][pin], {}, operands) & ALL_ONES
        self.values[net] = result
        return result

    def endpoints(self):
        """Input pins of registers, latches, clock gates and macros, and output ports, by names that both share"""
        points = {}
        for name, (cell, pins) in self.cells.items():
            if self.is_leaf(name):
                outputs = self.output_pins(cell, pins)
                for pin, net in pins.items():
                    if pin not in outputs:
                        points[f"{register_name(name)}/{pin}"] = net
        for port in self.outputs:
            points[port] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--compare-only", action="store_true", help="stop after the comparison")
    parser.add_argument("--pins", default="", help="compare only register and macro pins of these names")
    parser.add_argument("--ignore", default="", help="endpoints to leave out, as glob patterns")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    print(f"netlist_difference: reading cell functions from {arguments.liberty}")
    functions = read_functions(arguments.liberty)
    print(f"netlist_difference: reading {arguments.old} and {arguments.new}")
    old = Netlist(arguments.old, functions)
    new = Netlist(arguments.new, functions)
    old_points = old.endpoints()
    new_points = new.endpoints()

    # Keep the endpoints that both netlists should share
    pins = set(filter(None, arguments.pins.split(",")))
    ignored = list(filter(None, arguments.ignore.split(",")))
    for points in (old_points, new_points):
        for point in list(points):
            pin = point.split("/")[-1] if "/" in point else None
            if (pins and pin is not None and re.sub(r"\[\d+\]$", "", pin) not in pins
                    or any(fnmatch.fnmatchcase(point, pattern) for pattern in ignored)):
                del points[point]

    # Compare the function of every endpoint that both netlists have
    changed = [point for point in sorted(set(old_points) & set(new_points))
               if old.value(old_points[point]) != new.value(new_points[point])]
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))

    print(f"netlist_difference: {len(old.cells)} cells before, {len(new.cells)} after")
    print(f"netlist_difference: {len(changed)} endpoints with changed function")
    if not changed and not only_old and not only_new:
        print(f"netlist_difference: PASS, {len(old_points)} endpoints compared, none differs")
        return 0

    for point in changed:
        print(f"  changed   {point}")
    for point in only_old + only_new:
        print(f"  only one  {point}")
    if arguments.compare_only:
        print(f"netlist_difference: FAIL, {len(changed)} endpoints differ, "
              f"{len(only_old) + len(only_new)} in one netlist only")
        return 1

    # Group the changed endpoints by register, and name the signals of the
    # released netlist that every endpoint of a group reads, nearest first
    groups = {}
    for point in changed:
        groups.setdefault(re.sub(r"\[\d+\]", "", point.split("/")[0]), []).append(point)
    for group, points in sorted(groups.items()):
        print(f"netlist_difference: {group}, {len(points)} endpoints changed")
        shared = None
        for point in points:
            cone = fanin_depths(old, old_points[point])
            shared = cone if shared is None else {net: min(depth, cone[net]) for net, depth in shared.items() if net in cone}
        for net in sorted(shared, key=lambda net: (shared[net], net))[:4]:
            name, pin = old.driver[net]
            print(f"  shared    {net}, driven by {name}/{pin} ({old.cells[name][0]}), {shared[net]} gates back")
    print(f"netlist_difference: {len(changed)} endpoints in {len(groups)} registers differ, "
          f"{len(only_old) + len(only_new)} endpoints in one netlist only")
    return 1 if only_old or only_new else 0


def fanin_depths(netlist, net):
    """Gate outputs in the cone of a net, down to registers, macros and ports, with their depth"""
    depths = {}
    frontier = [net]
    depth = 0
    while frontier:
        following = []
        for signal in frontier:
            driver = netlist.driver.get(signal)
            if signal in depths or driver is None:
                continue
            name, pin = driver
            if name == "assign":
                following.append(pin)
                continue
            if netlist.is_leaf(name):
                continue
            depths[signal] = depth
            cell, pins = netlist.cells[name]
            outputs = netlist.output_pins(cell, pins)
            following.extend(value for key, value in pins.items() if key not in outputs)
        frontier = following
        depth += 1
    return depths


if __name__ == "__main__":
    # Deep adder chains need a deep stack
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=lambda: setattr(worker, "status", main()))
    worker.start()
    worker.join()
    sys.exit(getattr(worker, "status", 1))
