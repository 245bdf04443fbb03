#!/usr/bin/env python3
"""Cell models from Liberty functions"""

import argparse
import glob
import gzip
import os
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;", re.M)
FUNCTION = re.compile(r"^\s*(?:function|state_function)\s*:\s*\"([^\"]*)\"\s*;", re.M)
STORAGE = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", re.M)
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"([^\"]*)\"\s*;")
ICG_KIND = re.compile(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?")
MODULE_CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", re.M)


def expression(text):
    """Liberty Boolean expression as Verilog"""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = re.sub(r"(\w+)'", r"!\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Juxtaposed operands are an AND in Liberty
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    return text


def split_cells(text):
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def parse_cell(body):
    pins = []
    marks = list(PIN.finditer(body))
    storage_at = min([match.start() for match in STORAGE.finditer(body)] + [len(body)])
    for index, match in enumerate(marks):
        end = marks[index + 1].start() if index + 1 < len(marks) else len(body)
        end = min(end, storage_at) if match.start() < storage_at else end
        part = body[match.end():end]
        direction = DIRECTION.search(part)
        function = FUNCTION.search(part)
        pins.append({"name": match.group(1), "direction": direction.group(1) if direction else "input",
                     "function": function.group(1) if function else None})
    storage = []
    for match in STORAGE.finditer(body):
        storage.append({"kind": match.group(1), "state": match.group(2), "inverse": match.group(3),
                        **dict(ATTRIBUTE.findall(match.group(4)))})
    icg = ICG_KIND.search(body)
    return {"pins": pins, "storage": storage, "icg": icg.group(1) if icg else None}


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for name, body in split_cells(text):
            if name in wanted and name not in cells:
                cells[name] = parse_cell(body)
    return cells


def model(name, cell):
    ports = [pin for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    inputs = [pin["name"] for pin in ports if pin["direction"] == "input"]
    outputs = [pin for pin in ports if pin["direction"] == "output"]
    lines = [f"module {name} (" + ", ".join(pin["name"] for pin in ports) + ");"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin['name']};" for pin in outputs]

    if cell["icg"]:
        # Latch the enables while the clock is low, then gate
        if cell["icg"] != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE"} <= set(inputs):
            raise ValueError(f"{name}: clock gate kind {cell['icg']} has no model")
        lines += ["  reg IQ;", "  always @(CLK or ENA or SE)", "    if (!CLK) IQ <= ENA | SE;"]

    for item in cell["storage"]:
        state, inverse = item["state"], item["inverse"]
        lines.append(f"  reg {state};")
        if any(re.search(r"\b%s\b" % inverse, pin["function"] or "") for pin in outputs):
            lines.append(f"  wire {inverse} = ~{state};")
        if item["kind"] == "ff":
            clock = item["clocked_on"].strip()
            edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
            clear = item.get("clear")
            preset = item.get("preset")
            # Clear wins over preset, as clear_preset_var1 = L says for this kit
            sensitivity = [edge]
            branches = []
            if clear:
                pin, level = async_term(clear)
                sensitivity.append(f"{level}edge {pin}")
                branches.append((expression(clear), "1'b0"))
            if preset:
                pin, level = async_term(preset)
                sensitivity.append(f"{level}edge {pin}")
                branches.append((expression(preset), "1'b1"))
            lines.append(f"  always @({' or '.join(sensitivity)})")
            keyword = "if"
            for condition, value in branches:
                lines.append(f"    {keyword} ({condition}) {state} <= {value};")
                keyword = "else if"
            tail = "    else " if branches else "    "
            lines.append(f"{tail}{state} <= {expression(item['next_state'])};")
        else:
            enable = expression(item["enable"])
            data = expression(item["data_in"])
            lines += ["  always @*", f"    if ({enable}) {state} <= {data};"]

    for pin in outputs:
        if pin["function"] is None:
            raise ValueError(f"{name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def async_term(text):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        raise ValueError(f"asynchronous term {text!r} is not a single pin")
    return match.group(2), "neg" if match.group(1) else "pos"


def netlist_masters(paths):
    """Masters instantiated in the files, and those instantiated with no pins"""
    masters = set()
    empty = set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        masters.update(match.group(1) for match in MODULE_CELL.finditer(text))
        empty.update(match.group(1) for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;", text, re.M))
    return masters, empty


def write_models(netlists, out, liberty, keep=r"_ASAP7_75t_"):
    """Write a model of every cell of the netlists; returns the number of masters"""
    paths = sorted({path for pattern in liberty for path in glob.glob(os.path.expandvars(pattern))})
    if not paths:
        raise RuntimeError(f"no Liberty file at {' '.join(liberty)}")
    masters, empty = netlist_masters(netlists)
    masters = {name for name in masters if re.search(keep, name)}
    cells = read_liberty(paths, masters)
    missing = sorted(masters - set(cells) - empty)
    if missing:
        raise RuntimeError(f"no Liberty cell for {', '.join(missing[:5])}")
    with open(out, "w") as stream:
        stream.write("// Generated by scripts/cell_models.py from the kit's Liberty functions\n")
        for name in sorted(masters):
            stream.write(model(name, cells[name]) if name in cells else f"module {name} ();\nendmodule\n")
    return len(masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists whose cells need models")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--keep", default="_ASAP7_75t_", help="masters to model (regular expression)")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    args = parser.parse_args()

    count = write_models(args.netlist, args.out, args.liberty, args.keep)
    print(f"cell_models: {count} models in {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
