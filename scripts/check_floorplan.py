#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import csv
import re
import sys

ENTRY_MACRO = "fakeregfile_128x64"
FIFO_MACRO = "fakeregfile_64x64"
PLAIN_FLOPS = re.compile(r"^(DFFHQNx[123]|DFFHQx4)_ASAP7_75t_")
SCAN_FLOPS = re.compile(r"^SDFHx\d_ASAP7_75t_")
BAND_CELLS = re.compile(r"^(SDFH|DFFH|BUF|INV|HB)")
FIXED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SCAN_CHAINS = 8
SCAN_BALANCE = 0.10
CLOCK_PORTS = {"clk_core", "clk_fh", "clk_smp", "clk_cfg"}
LOCKUPS = re.compile(r"^DLLx\d_ASAP7_75t_")
CLOCK_GATES = re.compile(r"^ICGx\d")
REPEATERS = re.compile(r"^(BUF|INV|HB)")
SYNC_STAGE = "sync_stage"
RESET_SYNC = "sync_release"
# Fan-out above which a net of the scan enable counts as unbuffered
SCAN_ENABLE_FANOUT = 128


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    outputs[name] = set()
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[name].add(pin)
    return sizes, outputs


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    design["rows"] = rows

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        shapes = [(layer, tuple(int(v) / scale for v in box)) for layer, *box in
                  re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layers": sorted({layer for layer, _ in shapes}),
            "shapes": shapes,
        }
    design["pins"] = pins

    regions = {}
    for entry in statements(text, "REGIONS"):
        boxes = [tuple(int(v) / scale for v in box) for box in
                 re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        kind = re.search(r"\+ TYPE (\S+)", entry)
        regions[entry.split()[1]] = {"boxes": boxes, "type": kind.group(1) if kind else None}
    design["regions"] = regions

    groups = {}
    for entry in statements(text, "GROUPS"):
        words = entry.replace("\n", " ").split()
        region = re.search(r"\+ REGION (\S+)", entry)
        members = [word for word in words[2:] if not word.startswith("+")]
        if region:
            members = [word for word in members if word != region.group(1)]
        groups[words[1]] = {"members": set(members), "region": region.group(1) if region else None}
    design["groups"] = groups

    nets = {}
    for entry in statements(text, "NETS"):
        nets[entry.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    design["nets"] = nets

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+ SHAPE \S+)?\s(M\d+)\s", special.group(1))) if special else set()
    return design


class Checker:
    def __init__(self):
        self.failures = 0
        self.figures = []
        self.failed = []

    def expect(self, condition, label, detail=""):
        status = "PASS" if condition else "FAIL"
        print(f"{status} {label}" + (f": {detail}" if detail else ""), flush=True)
        self.figures.append(f"{label}" + (f" {detail}" if detail else ""))
        if not condition:
            self.failures += 1
            self.failed.append(self.figures[-1])


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_range(text):
    match = re.fullmatch(r"(M\d)-(M\d)", text or "")
    return (LAYERS.index(match.group(1)), LAYERS.index(match.group(2))) if match else None


def area_by_kind(design, sizes):
    areas = {"logic": 0.0, "spares": 0.0, "decap": 0.0, "fill": 0.0}
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        if name.startswith("spare_"):
            kind = "spares"
        elif name.startswith("decap_"):
            kind = "decap"
        elif component["master"].startswith("FILLER"):
            kind = "fill"
        else:
            kind = "logic"
        areas[kind] += width * height
    return areas


# Spares and decap are placed after the floorplan, so the floorplan's figure
# counts the synthesized logic alone and they are given on top of it
def report_added_area(floorplan, placed, sizes):
    x1, y1, x2, y2 = core_box(floorplan)
    core = (x2 - x1) * (y2 - y1)
    start = area_by_kind(floorplan, sizes)
    final = area_by_kind(placed, sizes)
    print(f"area at the floorplan: logic {100 * start['logic'] / core:.1f}% of the core, "
          f"with spares +{100 * final['spares'] / core:.2f}% and decap +{100 * final['decap'] / core:.2f}% on top", flush=True)
    print(f"area as placed: logic {100 * final['logic'] / core:.1f}%, spares {100 * final['spares'] / core:.2f}%, "
          f"decap {100 * final['decap'] / core:.2f}%, fill {100 * final['fill'] / core:.1f}% of the core", flush=True)


def check_outline(check, floorplan, placed):
    same = core_box(floorplan) == core_box(placed) and floorplan["die"] == placed["die"]
    die = placed["die"]
    check.expect(same, "outline kept from the floorplan", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")


def check_utilization(check, floorplan, sizes, settings):
    x1, y1, x2, y2 = core_box(floorplan)
    width = float(settings.get("core_width", "nan"))
    height = float(settings.get("core_height", "nan"))
    check.expect(abs(x2 - x1 - width) < 1e-6 and abs(y2 - y1 - height) < 1e-6, "core at the fixed outline",
                 f"{x2 - x1:.2f} x {y2 - y1:.2f} um, set {width:.2f} x {height:.2f} um")
    used = 0.0
    for component in floorplan["components"].values():
        width, height = sizes[component["master"]]
        used += width * height
    utilization = used / ((x2 - x1) * (y2 - y1))
    ceiling = float(settings.get("utilization_ceiling", "nan"))
    check.expect(utilization <= ceiling, "utilization at the floorplan",
                 f"{100 * utilization:.1f}% of a {x2 - x1:.2f} x {y2 - y1:.2f} um core, ceiling {100 * ceiling:.0f}%")
    die = floorplan["die"]
    ratio = (x2 - x1) / (y2 - y1)
    check.expect(abs(ratio - 2.0) < 0.01, "core 2:1 with the long edge north", f"{ratio:.3f}")
    check.expect(all(abs(v / 0.054 - round(v / 0.054)) < 1e-6 for v in (x1 - die[0], x2 - x1)) and
                 all(abs(v / 0.27 - round(v / 0.27)) < 1e-6 for v in (y1 - die[1], y2 - y1)),
                 "core on the site and row grid")


def check_band(check, placed, sizes):
    x1, y1, x2, y2 = core_box(placed)
    region = placed["regions"].get("north_band")
    check.expect(region is not None and region["type"] == "FENCE", "north band is a fence region")
    if region is None:
        return
    bx1, by1, bx2, by2 = region["boxes"][0]
    depth = by2 - by1
    check.expect(abs(by2 - y2) < 1e-3 and abs(bx1 - x1) < 1e-3 and abs(bx2 - x2) < 1e-3 and 4.5 <= depth <= 5.5,
                 "north band spans the core's north edge", f"{depth:.2f} um deep")
    members = set()
    for group in placed["groups"].values():
        if group["region"] == "north_band":
            members |= group["members"]
    strangers = []
    misplaced = []
    for name, component in placed["components"].items():
        master = component["master"]
        if component["x"] is None or FIXED_CELLS.match(master):
            continue
        width, height = sizes[master]
        inside = component["y"] + height > by1 + 1e-3 and component["y"] < by2
        if inside and name not in members:
            strangers.append(name)
        if name in members and (not inside or not BAND_CELLS.match(master)):
            misplaced.append(name)
    check.expect(members and not strangers, "only port cells in the north band",
                 f"{len(members)} port cells, {len(strangers)} others" + (f" such as {strangers[0]}" if strangers else ""))
    check.expect(not misplaced, "port cells are registers or buffers inside the band",
                 f"{len(misplaced)} not" + (f", such as {misplaced[0]}" if misplaced else ""))


def check_pins(check, placed, plan_path):
    die = placed["die"]
    with open(plan_path) as stream:
        plan = list(csv.DictReader(stream))
    pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    planned = {row["port"] for row in plan}
    check.expect(set(pins) == planned, "every port is in the pin plan",
                 f"{len(pins)} ports, {len(planned)} planned; unplanned {sorted(set(pins) - planned)[:3]}, "
                 f"missing {sorted(planned - set(pins))[:3]}")
    for edge in ("north", "south"):
        rows = sorted((row for row in plan if row["edge"] == edge), key=lambda row: int(row["order"]))
        edge_y = die[3] if edge == "north" else die[1]
        wrong_side = []
        wrong_layer = []
        for row in rows:
            pin = pins.get(row["port"])
            if pin is None or pin["y"] is None:
                wrong_side.append(row["port"])
                continue
            tops = [box[3] + pin["y"] for _, box in pin["shapes"]]
            bottoms = [box[1] + pin["y"] for _, box in pin["shapes"]]
            touches = any(abs(v - edge_y) < 1e-3 for v in (tops if edge == "north" else bottoms))
            if not touches:
                wrong_side.append(row["port"])
            if pin["layers"] != [row["layer"]]:
                wrong_layer.append(row["port"])
        check.expect(not wrong_side, f"{edge} pins on the {edge} edge",
                     f"{len(rows)} pins" + (f", {len(wrong_side)} off it such as {wrong_side[0]}" if wrong_side else ""))
        check.expect(not wrong_layer, f"{edge} pins on their planned layer",
                     f"{len(wrong_layer)} not" + (f", such as {wrong_layer[0]}" if wrong_layer else ""))
        placed_order = [name for name in sorted((row["port"] for row in rows if row["port"] in pins),
                                                 key=lambda name: pins[name]["x"])]
        planned_order = [row["port"] for row in rows]
        first = next((i for i, (a, b) in enumerate(zip(placed_order, planned_order)) if a != b), None)
        check.expect(placed_order == planned_order, f"{edge} pin order west to east",
                     "as planned" if first is None else f"position {first}: {placed_order[first]} where "
                     f"{planned_order[first]} is planned")


def check_macros(check, placed, sizes):
    x1, y1, x2, y2 = core_box(placed)
    macros = {name: c for name, c in placed["components"].items() if c["master"] in (ENTRY_MACRO, FIFO_MACRO)}
    bad_orient = [name for name, c in macros.items() if c["orient"] not in ("N", "FN")]
    check.expect(len(macros) == 10 and not bad_orient, "ten macros, unrotated (R0 or MY)",
                 f"{len(macros)} macros" + (f", {bad_orient[0]} turned {macros[bad_orient[0]]['orient']}" if bad_orient else ""))
    check.expect(all(c["status"] == "FIXED" for c in macros.values()), "macros fixed")

    entry = [c for c in macros.values() if c["master"] == ENTRY_MACRO]
    width, height = sizes[ENTRY_MACRO]
    columns = sorted({round(c["x"], 3) for c in entry})
    levels = sorted({round(c["y"], 3) for c in entry})
    check.expect(len(entry) == 8 and len(columns) == 4 and len(levels) == 2,
                 "entry buffer as four columns of two", f"columns at {columns}, rows at {levels}")
    if len(columns) == 4 and len(levels) == 2:
        check.expect(abs(columns[0] - x1) < 1e-3 and abs(levels[0] - y1) < 1e-3,
                     "entry buffer flush with the west and south core edges")
        check.expect(abs(levels[1] - levels[0] - height) < 1e-3, "entry buffer rows abut")
        facing = all(c["orient"] == ("FN" if columns.index(round(c["x"], 3)) in (0, 2) else "N") for c in entry)
        check.expect(facing, "entry buffer pins face across the channels (MY, R0, MY, R0)")
        channels = [columns[1] - columns[0] - width, columns[3] - columns[2] - width]
        check.expect(all(10.0 <= value <= 15.0 for value in channels) and abs(columns[2] - columns[1] - width) < 1e-3,
                     "entry buffer channels", ", ".join(f"{value:.2f} um" for value in channels))

    fifo = [c for c in macros.values() if c["master"] == FIFO_MACRO]
    fifo_width = sizes[FIFO_MACRO][0]
    check.expect(len(fifo) == 2 and all(abs(c["x"] + fifo_width - x2) < 1e-3 and c["orient"] == "N" for c in fifo),
                 "output FIFO against the east core edge, pins facing west")


def check_settings(check, settings, placed):
    signal = layer_range(settings.get("signal_layers"))
    clock = layer_range(settings.get("clock_layers"))
    check.expect(signal is not None and signal[1] <= LAYERS.index("M7"), "signal routing within M1 to M7",
                 settings.get("signal_layers", "not set"))
    check.expect(clock is not None and clock[1] <= LAYERS.index("M7"), "clock routing within M1 to M7",
                 settings.get("clock_layers", "not set"))
    supply = {name: pin for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = {pin["use"] for pin in supply.values()}
    layers = {layer for pin in supply.values() for layer in pin["layers"]}
    check.expect(settings.get("supply_pin_layer") == "M7" and uses == {"POWER", "GROUND"} and layers == {"M7"},
                 "supply pins on M7", f"{sorted(supply)} on {sorted(layers)}")
    above = sorted(layer for layer in placed["special_layers"] if LAYERS.index(layer) > LAYERS.index("M7"))
    check.expect(not above, "no supply wiring above M7", ", ".join(above) or "none")


def check_scan(check, placed):
    masters = [c["master"] for c in placed["components"].values()]
    plain = [m for m in masters if PLAIN_FLOPS.match(m)]
    scan = [m for m in masters if SCAN_FLOPS.match(m)]
    kept = [m for m in masters if m.startswith("DFFASRHQN")]
    check.expect(scan and not plain, "flops swapped for scan flops",
                 f"{len(scan)} scan, {len(plain)} plain, {len(kept)} reset synchronizer flops kept")


class Netlist:
    def __init__(self, design, outputs):
        self.masters = {name: c["master"] for name, c in design["components"].items()}
        self.outputs = outputs
        self.pins = {}
        self.cell_pins = {}
        self.loads = {}
        self.ports = {}
        self.port_net = {}
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                if owner == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                    self.port_net[pin] = net
                else:
                    self.pins[(owner, pin)] = net
                    self.cell_pins.setdefault(owner, {})[pin] = net
                    if pin not in outputs.get(self.masters.get(owner), ()):
                        self.loads.setdefault(net, []).append((owner, pin))
        self.drivers = {}
        for (owner, pin), net in self.pins.items():
            if pin in outputs.get(self.masters[owner], ()):
                self.drivers[net] = (owner, pin)

    def output_net(self, owner):
        for pin in self.outputs.get(self.masters[owner], ()):
            if (owner, pin) in self.pins:
                return self.pins[(owner, pin)]
        return None

    def clock_tree(self, net, cache):
        """Clock port at the mux that heads the tree of a clock net"""
        seen = []
        while net is not None and net not in cache:
            seen.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                net = None
                break
            owner = driver[0]
            master = self.masters[owner]
            if CLOCK_GATES.match(master):
                net = self.pins.get((owner, "CLK"))
            elif REPEATERS.match(master):
                net = self.pins.get((owner, "A"))
            else:
                ports = [port for pin, input_net in self.cell_pins[owner].items()
                         if pin not in self.outputs.get(master, ()) for port in self.ports.get(input_net, [])
                         if port in CLOCK_PORTS]
                cache[net] = ports[0] if len(ports) == 1 else None
        tree = cache.get(net) if net is not None else None
        for name in seen:
            cache[name] = tree
        return tree


def check_scan_chains(check, placed, outputs):
    netlist = Netlist(placed, outputs)
    masters = netlist.masters
    # Spare flops are scan masters that must stay off the chains
    scan_flops = {name for name, master in masters.items() if SCAN_FLOPS.match(master) and not name.startswith("spare_")}
    spare_flops = {name for name, master in masters.items() if SCAN_FLOPS.match(master) and name.startswith("spare_")}

    # Find the gate in front of each scan output
    gates = {}
    gated = []
    for port in (name for name in placed["pins"] if name.startswith("scan_out[")):
        net = netlist.port_net.get(port)
        driver = netlist.drivers.get(net)
        while driver and REPEATERS.match(masters[driver[0]]):
            driver = netlist.drivers.get(netlist.pins.get((driver[0], "A")))
        if driver:
            gates[driver[0]] = port
            inputs = [netlist.pins.get((driver[0], pin)) for pin in ("A", "B")]
            gated.append(any("test_mode" in netlist.ports.get(net, []) for net in inputs))
        else:
            gated.append(False)

    def scan_loads(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in netlist.loads.get(current, []):
                master = masters[owner]
                if pin == "SI" and (owner in scan_flops or owner in spare_flops):
                    found.append(("flop", owner))
                elif pin == "D" and LOCKUPS.match(master):
                    found.append(("lockup", owner))
                elif owner in gates:
                    found.append(("gate", owner))
                elif REPEATERS.match(master):
                    stack.append(netlist.output_net(owner))
        return found

    # Trace each chain from its scan input
    chains = {}
    broken = []
    inputs = sorted((name for name in placed["pins"] if name.startswith("scan_in[")),
                    key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    for port in inputs:
        index = port[len("scan_in"):]
        net = netlist.port_net.get(port)
        cells = []
        visited = set()
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                broken.append(f"{port} after {len(cells)} cells: {len(loads)} scan loads")
                break
            kind, owner = loads[0]
            if kind == "gate":
                if gates[owner] != "scan_out" + index:
                    broken.append(f"{port} ends on {gates[owner]}")
                else:
                    chains[port] = cells
                break
            if owner in visited:
                broken.append(f"{port} loops at {owner}")
                break
            visited.add(owner)
            cells.append((kind, owner))
            net = netlist.pins.get((owner, "QN" if kind == "flop" else "Q"))
    check.expect(len(inputs) == SCAN_CHAINS and len(chains) == SCAN_CHAINS and not broken,
                 f"{SCAN_CHAINS} scan chains from scan_in[i] to scan_out[i]",
                 f"{len(chains)} of {len(inputs)} traced" + (f", {broken[0]}" if broken else ""))
    check.expect(len(gated) == SCAN_CHAINS and all(gated), "scan outputs gated by test_mode",
                 f"{sum(gated)} of {len(gated)}")
    if not chains:
        return

    on_chains = [owner for cells in chains.values() for kind, owner in cells if kind == "flop"]
    check.expect(len(on_chains) == len(set(on_chains)) and set(on_chains) == scan_flops,
                 "every scan flop on exactly one chain",
                 f"{len(set(on_chains))} of {len(scan_flops)} scan flops on chains")
    check.expect(not spare_flops & set(on_chains), "spare flops off the chains",
                 f"{len(spare_flops & set(on_chains))} of {len(spare_flops)} on chains")

    lengths = [sum(kind == "flop" for kind, _ in cells) for cells in chains.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    check.expect(spread <= SCAN_BALANCE, f"chain lengths within {100 * SCAN_BALANCE:.0f}%",
                 f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}%")

    # Each change of tree passes a lockup latch clocked by the launching tree
    cache = {}
    def tree(owner):
        return netlist.clock_tree(netlist.pins.get((owner, "CLK")), cache)
    faults = []
    changes = 0
    for port, cells in chains.items():
        previous = None
        latches = []
        for kind, owner in cells:
            if kind == "lockup":
                latches.append(owner)
                continue
            if tree(owner) is None:
                faults.append(f"{owner} on no clock tree")
            if previous is not None:
                launch, capture = tree(previous), tree(owner)
                if launch != capture:
                    changes += 1
                    if not latches:
                        faults.append(f"{port}: {launch} to {capture} at {owner} without a lockup")
                    elif any(tree(latch) != launch for latch in latches):
                        faults.append(f"{port}: lockup {latches[0]} not on the launching tree {launch}")
                elif latches:
                    faults.append(f"{port}: lockup {latches[0]} within {launch}")
            previous = owner
            latches = []
    lockups = sum(kind == "lockup" for cells in chains.values() for kind, _ in cells)
    check.expect(not faults, "a lockup latch at each change of clock tree",
                 f"{changes} changes, {lockups} lockups" + (f", {faults[0]}" if faults else ""))

    # A synchronizer stage may drive only the next stage and scan inputs
    ends = [cells[-1][1] for cells in chains.values() if cells]
    ends += [before for cells in chains.values() for (_, before), (kind, _) in zip(cells, cells[1:])
             if kind == "lockup"]
    first_stages = [owner for owner in ends if SYNC_STAGE in owner]
    check.expect(len(chains) and all(chains.values()) and not first_stages,
                 "no chain ends, or meets a lockup, on a synchronizer stage",
                 first_stages[0].replace("\\", "") if first_stages else "")
    resets = [owner for cells in chains.values() for _, owner in cells if RESET_SYNC in owner]
    check.expect(not resets, "reset synchronizers off the chains", resets[0].replace("\\", "") if resets else "")

    # The scan enable reaches only SE pins, through buffers of its own
    stack = [netlist.port_net.get("scan_en")]
    widest = 0
    strangers = []
    sinks = 0
    while stack:
        net = stack.pop()
        loads = netlist.loads.get(net, [])
        widest = max(widest, len(loads))
        for owner, pin in loads:
            if REPEATERS.match(masters[owner]):
                stack.append(netlist.output_net(owner))
            elif pin == "SE":
                sinks += 1
            else:
                strangers.append(f"{owner}/{pin}")
    check.expect(not strangers and widest <= SCAN_ENABLE_FANOUT, "scan_en has its own buffer tree",
                 f"{sinks} SE pins, largest fan-out {widest}" + (f", also drives {strangers[0]}" if strangers else ""))


GROUPS = ["utilization", "band", "pins", "macros", "settings", "scan", "chains"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement, or the final DEF")
    parser.add_argument("--pins", help="pin plan (CSV)")
    parser.add_argument("--settings", help="the block's setup.tcl")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs")
    parser.add_argument("--only", default=",".join(GROUPS), help="comma-separated groups: " + ", ".join(GROUPS))
    parser.add_argument("--name", default="check_floorplan", help="label of the summary line")
    args = parser.parse_args()

    groups = args.only.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    needs = {"floorplan": "utilization" in groups, "pins": "pins" in groups,
             "settings": bool({"utilization", "settings"} & set(groups)),
             "lef": bool({"utilization", "band", "macros", "chains"} & set(groups))}
    missing = [f"--{option}" for option, needed in needs.items() if needed and not getattr(args, option)]
    if unknown or missing:
        print(f"{args.name}: FAIL (could not run: unknown groups {unknown}, missing {missing})", flush=True)
        return 1

    check = Checker()
    try:
        print("reading views", flush=True)
        sizes, outputs = read_lef(args.lef)
        settings = read_settings(args.settings) if args.settings else {}
        placed = read_def(args.placed)
        if "utilization" in groups:
            floorplan = read_def(args.floorplan)
            check_utilization(check, floorplan, sizes, settings)
            check_outline(check, floorplan, placed)
            report_added_area(floorplan, placed, sizes)
        if "band" in groups:
            check_band(check, placed, sizes)
        if "pins" in groups:
            check_pins(check, placed, args.pins)
        if "macros" in groups:
            check_macros(check, placed, sizes)
        if "settings" in groups:
            check_settings(check, settings, placed)
        if "scan" in groups:
            check_scan(check, placed)
        if "chains" in groups:
            check_scan_chains(check, placed, outputs)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"{args.name}: FAIL (could not run: {error!r})", flush=True)
        return 1

    if check.failures:
        failed = "; ".join(check.failed)
        print(f"{args.name}: FAIL {check.failures} of {len(check.figures)} items: {failed}", flush=True)
        return 1
    summary = "; ".join(check.figures) if len(check.figures) <= 8 else f"all {len(check.figures)} items"
    print(f"{args.name}: PASS {summary}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
