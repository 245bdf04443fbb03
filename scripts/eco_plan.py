#!/usr/bin/env python3
# Metal-only ECO plan on spare cells

import argparse
import re
import sys
import threading

from netlist_difference import ALL_ONES, Netlist, read_functions, register_name

# Spare gates that can mend an endpoint, with the function of their two used
# inputs. Both inputs of these spares sit on one tie net, so each is taken off it.
GATES = {
    "and2": ("A", "B", lambda x, y: x & y),
    "or2": ("A", "B", lambda x, y: x | y),
}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
SPARE = re.compile(r"^(spare_([a-z]+)_\d+)_([a-z0-9]+)_\d+$")


def read_places(def_path):
    """Instance origins in microns, and the master of each, from a DEF"""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y in COMPONENT.findall(text):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def endpoint_pin(netlist, point):
    """Register instance, pin and net of an endpoint of the given name"""
    register, pin = point.rsplit("/", 1)
    for name, (_, pins) in netlist.cells.items():
        if netlist.is_leaf(name) and register_name(name) == register and pin in pins:
            return name, pin, pins[pin]
    raise SystemExit(f"eco_plan: FAIL, no {point} in the layout's netlist")


def forced(netlist, net, pin_owner, pin, value, cache):
    """Value of a net with one input pin of one cell forced to a value"""
    if net in cache:
        return cache[net]
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "assign" or netlist.is_leaf(driver[0]):
        result = netlist.value(net)
    else:
        name, output = driver
        cell, pins = netlist.cells[name]
        outputs = netlist.output_pins(cell, pins)
        operands = {}
        for key, input_net in pins.items():
            if key in outputs:
                continue
            if name == pin_owner and key == pin:
                operands[key] = value
            else:
                operands[key] = forced(netlist, input_net, pin_owner, pin, value, cache)
        result = eval(netlist.functions[cell][output], {}, operands) & ALL_ONES
    cache[net] = result
    return result


def feeds_only(netlist, owner, net):
    """Whether the output of a cell reaches the net alone, through cells of one load each"""
    cell, pins = netlist.cells[owner]
    outputs = [pins[pin] for pin in netlist.output_pins(cell, pins) if pin in pins]
    while outputs != [net]:
        if len(outputs) != 1 or len(netlist.loads.get(outputs[0], [])) != 1:
            return False
        load, _ = netlist.loads[outputs[0]][0]
        if load == "assign" or netlist.is_leaf(load):
            return False
        cell, pins = netlist.cells[load]
        outputs = [pins[pin] for pin in netlist.output_pins(cell, pins) if pin in pins]
    return True


def edit_pins(netlist, net, depth):
    """Input pins of combinational cells in the cone of a net, to the given depth, and the net's own loads"""
    pins = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for signal in frontier:
            driver = netlist.driver.get(signal)
            if driver is None or driver[0] == "assign" or netlist.is_leaf(driver[0]):
                continue
            name = driver[0]
            cell, cell_pins = netlist.cells[name]
            outputs = netlist.output_pins(cell, cell_pins)
            for key, input_net in cell_pins.items():
                if key not in outputs:
                    pins.append((name, key, input_net))
                    following.append(input_net)
        frontier = following
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="final netlist of the released layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the released layout")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--region", required=True, help="spare clusters to take, and the prefix of the logic to tap")
    parser.add_argument("--title", required=True, help="first line of the ECO file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    print("eco_plan: reading cell functions and netlists")
    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.old, functions)
    new = Netlist(arguments.new, functions)
    layout = Netlist(arguments.layout, functions)
    places = read_places(arguments.def_path)

    # Endpoints whose function changes between the two syntheses
    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        print("eco_plan: FAIL, the syntheses differ in their registers or ports, which no spare gate mends")
        return 1
    changed = [point for point in sorted(old_points) if old.value(old_points[point]) != new.value(new_points[point])]
    print(f"eco_plan: {len(changed)} endpoints of {len(old_points)} change")
    if not changed:
        print("eco_plan: FAIL, nothing to change")
        return 1

    # Unused spares of the region by kind, with their tie net
    spares = {}
    for name, (cell, pins) in layout.cells.items():
        match = SPARE.match(name)
        if not match or match.group(2) != arguments.region or match.group(3) not in GATES:
            continue
        if any(net in layout.loads for pin, net in pins.items() if pin in layout.output_pins(cell, pins)):
            continue
        first, second, _ = GATES[match.group(3)]
        if pins.get(first) != pins.get(second) or not pins.get(first, "").startswith(match.group(1)):
            continue
        spares.setdefault(match.group(3), []).append((name, cell, match.group(1), pins[first]))

    # Nets of the region's own logic that a spare may tap, which lie after the
    # port and hold buffers
    taps = [net for net, (name, _) in layout.driver.items()
            if name != "assign" and name.startswith(f"u_{arguments.region}.") and not layout.is_leaf(name)]
    print(f"eco_plan: {sum(len(kind) for kind in spares.values())} unused {arguments.region} spares, "
          f"{len(taps)} nets to tap")

    lines = [f"# {arguments.title}",
             "# Written by scripts/eco_plan.py from the netlist difference of the two syntheses; make eco-plan",
             "# writes it again and compares"]
    used = set()
    for point in changed:
        if "/" not in point:
            print(f"eco_plan: FAIL, output port {point} changes, which this plan does not mend")
            return 1
        register, register_pin, net = endpoint_pin(layout, point)
        target = new.value(new_points[point])
        if layout.value(net) != old.value(old_points[point]):
            print(f"eco_plan: FAIL, {point} of the layout differs from the released synthesis")
            return 1

        # Mend the endpoint with one spare gate at the nearest pin that allows it
        best = None
        for owner, pin, input_net in [(register, register_pin, net)] + edit_pins(layout, net, 3):
            # An edit inside the cone must change no other endpoint
            if owner == register:
                low, high = 0, ALL_ONES
            elif not feeds_only(layout, owner, net):
                continue
            else:
                low = forced(layout, net, owner, pin, 0, {})
                high = forced(layout, net, owner, pin, ALL_ONES, {})

            # Bits that one value of the pin gets right and the other wrong
            if (low ^ target) & (high ^ target):
                continue
            must_one = (low ^ target) & ~(high ^ target) & ALL_ONES
            must_zero = (high ^ target) & ~(low ^ target) & ALL_ONES
            owner_place = places[owner][1:]

            def driver_place(signal):
                name = layout.driver.get(signal, ("",))[0]
                return places[name][1:] if name in places else owner_place

            current = layout.value(input_net)
            for kind, (_, _, function) in GATES.items():
                for tap in taps:
                    value = function(current, layout.value(tap))
                    if value & must_zero or ~value & must_one:
                        continue
                    for spare, cell, cluster, tie in spares.get(kind, []):
                        if spare in used:
                            continue
                        spare_place = places[spare][1:]
                        cost = (distance(spare_place, owner_place) + distance(spare_place, driver_place(input_net))
                                + distance(spare_place, driver_place(tap)))
                        if best is None or cost < best[0]:
                            best = (cost, owner, pin, input_net, kind, tap, spare, cell, cluster, tie)
        if best is None:
            print(f"eco_plan: FAIL, no single spare gate of the {arguments.region} clusters mends {point}")
            return 1
        cost, owner, pin, input_net, kind, tap, spare, cell, cluster, tie = best
        used.add(spare)
        first, second, _ = GATES[kind]
        output = "Y"
        new_net = "eco_" + re.sub(r"\W+", "_", point).strip("_")
        print(f"eco_plan: {point} mended at {owner}/{pin} by {spare} ({kind}) of {input_net} and {tap}, "
              f"{cost:.1f} um of Manhattan wire")
        lines += [f"# {point}: {owner}/{pin} takes {kind}({input_net}, {tap})",
                  f"use {spare} {cell} {cluster}",
                  f"disconnect {spare} {first} {tie}",
                  f"connect {spare} {first} {input_net}",
                  f"disconnect {spare} {second} {tie}",
                  f"connect {spare} {second} {tap}",
                  f"create {new_net}",
                  f"connect {spare} {output} {new_net}",
                  f"disconnect {owner} {pin} {input_net}",
                  f"connect {owner} {pin} {new_net}"]

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_plan: PASS, {len(changed)} endpoints mended with {len(used)} spares, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    # Deep adder chains need a deep stack
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=lambda: setattr(worker, "status", main()))
    worker.start()
    worker.join()
    sys.exit(getattr(worker, "status", 1))
