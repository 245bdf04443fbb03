"""Checks of the timing view scripts"""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
VALIDATE = ROOT / "scripts" / "handoff_validate.py"
RESET_BOUNDS = ROOT / "scripts" / "handoff_reset_bounds.py"
CASES = ROOT / "tests" / "cases" / "handoff_validate"
MODEL = CASES / "model.lib"
BLOCK = CASES / "block.txt"
VIEW = CASES / "view.txt"
NETLIST = CASES / "blowhole_duc.v"
WRITTEN_SDC = CASES / "handoff_func.sdc"
FUNCTIONAL_SDC = CASES / "constraints_func.sdc"
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(script), *map(str, arguments)], capture_output=True, text=True,
                            timeout=60)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def failed(status, output, *expected):
    assert status == 1
    assert "Traceback" not in output
    assert any(line.startswith("handoff: FAIL, ") for line in output.splitlines())
    for text in expected:
        assert text in output


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def replace_once(text, old, new):
    assert old in text
    return text.replace(old, new, 1)


def drop_lines(text, pattern):
    kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
    assert len(kept) < len(text.splitlines())
    return "".join(kept)


# Port tables
def read_table(path):
    slack = lambda word: None if word == "-" else float(word)
    ports, clocks = {}, {}
    for words in map(str.split, Path(path).read_text().splitlines()):
        if words and words[0] == "port":
            ports[words[1]] = (slack(words[3]), slack(words[4]))
        elif words and words[0] == "clock":
            clocks[words[1]] = float(words[2])
    return ports, clocks


def with_slacks(text, port, setup, hold):
    pattern = rf"^port {re.escape(port)} (\w+) \S+ \S+$"
    assert re.search(pattern, text, flags=re.M)
    return re.sub(pattern, lambda match: f"port {port} {match.group(1)} {setup} {hold}", text, flags=re.M)


# Liberty
def read_liberty(path):
    """Groups of a Liberty file as nested dictionaries, with the rows of each table"""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for line in map(str.strip, text.splitlines()):
        if not line:
            continue
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if opened:
            group = {"kind": opened.group(1), "name": opened.group(2), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            assert len(stack) > 1, f"{path} closes more groups than it opens"
            stack.pop()
        elif line.startswith("values("):
            stack[-1]["values"] = [[float(value) for value in row.split(",")]
                                   for row in re.findall(r'"([^"]*)"', line)]
        else:
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', line) or re.match(r"^(\w+)\s*\((.*)\)\s*;$", line)
            assert attribute, f"{path}: cannot read '{line}'"
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
    assert len(stack) == 1, f"{path} ends inside {stack[-1]['kind']}"
    return root


def walk(group):
    yield group
    for child in group["groups"]:
        yield from walk(child)


def timings(library, pin):
    (found,) = [group for group in walk(library) if group["kind"] == "pin" and group["name"] == pin]
    return [group for group in found["groups"] if group["kind"] == "timing"]


def timing(library, pin, kind, early=False, related="clk_core"):
    (found,) = [group for group in timings(library, pin) if group["attributes"].get("timing_type") == kind
                and ("sdf_cond" in group["attributes"]) == early
                and group["attributes"].get("related_pin", "clk_core") == related]
    return found


def tables(group):
    return {table["kind"]: table for table in group["groups"]}


def templates(library):
    return {group["name"]: group for group in walk(library) if group["kind"] == "lu_table_template"}


def axis(template, index):
    return [float(value) for value in template["attributes"][f"index_{index}"].strip('"').split(",")]


def assert_rows(after, before, function):
    assert len(after) == len(before)
    for new, old in zip(after, before):
        assert new == pytest.approx([function(value) for value in old], abs=0.0051)


def assert_arc(after, before, function, kinds=TABLES):
    """Tables of one timing group changed by a function, the others as they were"""
    new, old = tables(after), tables(before)
    assert sorted(new) == sorted(old)
    for kind in old:
        assert_rows(new[kind]["values"], old[kind]["values"], function if kind in kinds else lambda value: value)


def interpolate(points, row, value):
    for at in range(len(points) - 1):
        if points[at] <= value <= points[at + 1]:
            return row[at] + (row[at + 1] - row[at]) * (value - points[at]) / (points[at + 1] - points[at])
    raise AssertionError(f"{value} lies outside {points}")


# SDC
def sdc_commands(text):
    return [" ".join(command.split()) for command in text.replace("\\\n", " ").splitlines()
            if command.strip() and not command.lstrip().startswith("#")]


def budget(command):
    """(kind, clock, side, port) and value of a port budget"""
    kind, value, *_ = command.split()
    clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", command).group(1)
    side = next((word for word in ("-min", "-max") if f" {word} " in command), "")
    port = re.search(r"\[get_ports \{([^}]+)\}\]$", command).group(1)
    return (kind, clock, side, port), float(value)


def reset_bounds_commands(text):
    """Commands of a reset bounds file with each foreach loop unrolled"""
    commands, lines = [], iter(text.splitlines())
    for line in lines:
        loop = re.match(r"^foreach pin \{([^}]*)\} \{$", line)
        if loop:
            body = []
            for inner in lines:
                if inner == "}":
                    break
                body.append(inner.lstrip())
            commands += [command.replace("$pin", pin) for pin in loop.group(1).split() for command in body]
        elif line.strip() and not line.startswith("#"):
            commands.append(line)
    return commands


# compare
def compare(tmp_path, view_text, *options):
    view = write(tmp_path, "view.txt", view_text)
    return run(VALIDATE, "compare", "--block", BLOCK, "--view", view, "--corner", "FF", "--mode", "func", *options)


def test_compare_passes_within_1_ps(tmp_path):
    block, _ = read_table(BLOCK)
    view, _ = read_table(VIEW)
    differences = [seen - own for port in block for own, seen in zip(block[port], view[port]) if own is not None]
    assert round(max(differences), 3) == 1.0
    status, output = compare(tmp_path, VIEW.read_text(), "--planted")
    assert status == 0
    assert "every one of 8 checks is within 1 ps of the block or more pessimistic" in output
    assert "a path 1 ps over the block's limit into rst_core_n fails through the view, -1.0 ps" in output


# View tables changed to fail, with the options of the comparison
COMPARE_CASES = {
    "setup 1.5 ps optimistic": (lambda text: with_slacks(text, "ifft_rx_c0_exp[3]", "439.613", "50.519"), (),
                                ("setup at ifft_rx_c0_exp[3] is 1.5 ps optimistic: block 438.1, view 439.6",
                                 "FAIL, FF func: the view is more than 1 ps optimistic at 1 of 8 checks, by up to 1.5")),
    "hold 1.5 ps optimistic": (lambda text: with_slacks(text, "ifft_rx_ready", "318.447", "54.089"), (),
                               ("hold at ifft_rx_ready is 1.5 ps optimistic", "at 1 of 8 checks, by up to 1.5 ps")),
    "hold untimed through the view": (lambda text: with_slacks(text, "ifft_rx_c0_exp[2]", "425.256", "-"), (),
                                      ("FAIL, hold at ifft_rx_c0_exp[2] is timed in the block (62.1 ps) and not "
                                       "through the view",)),
    "port missing from the view": (lambda text: drop_lines(text, r"^port ifft_rx_c0_exp\[2\] "), (),
                                   ("FAIL, ifft_rx_c0_exp[2] is no port of the view's wrapper",)),
    "planted path at 0 ps": (lambda text: replace_once(text, "plant rst_core_n -1.047", "plant rst_core_n 0"),
                             ("--planted",), ("FAIL, FF func: a path 1 ps over the block's limit into rst_core_n "
                                              "meets timing through the view and the reset bounds, with 0.0 ps",)),
    "planted path positive": (lambda text: replace_once(text, "plant rst_cfg_n -1.053", "plant rst_cfg_n 0.4"),
                              ("--planted",), ("into rst_cfg_n meets timing", "with 0.4 ps")),
    "planted path untimed": (lambda text: replace_once(text, "plant rst_cfg_n -1.053", "plant rst_cfg_n -"),
                             ("--planted",), ("FAIL, FF func: the planted path into rst_cfg_n is not timed",)),
    "no planted path": (lambda text: drop_lines(text, r"^plant "), ("--planted",),
                        ("FAIL, FF func: no reset path was planted",)),
    "line without its hold slack": (lambda text: replace_once(text, "output 318.447 53.589", "output 318.447"), (),
                                    ("line 3: cannot read 'port ifft_rx_ready output 318.447'",)),
    "slack that is no number": (lambda text: replace_once(text, "318.447", "318,447"), (), ("line 3: cannot read",)),
    "reset line without its side": (lambda text: replace_once(text, "ifft_rx_ready min", "ifft_rx_ready early"), (),
                                    ("cannot read 'reset rst_core_n ifft_rx_ready early 147.770'",)),
    "no port": (lambda text: drop_lines(text, r"^port "), (), ("holds no port",)),
}


@pytest.mark.parametrize("name", COMPARE_CASES)
def test_compare_fails(name, tmp_path):
    change, options, expected = COMPARE_CASES[name]
    changed = change(VIEW.read_text())
    assert changed != VIEW.read_text()
    status, output = compare(tmp_path, changed, *options)
    failed(status, output, *expected)


def test_compare_informative_never_fails(tmp_path):
    text = with_slacks(VIEW.read_text(), "ifft_rx_c0_exp[3]", "439.613", "50.519")
    text = with_slacks(text, "ifft_rx_c0_exp[2]", "425.256", "-")
    text = replace_once(text, "plant rst_core_n -1.047", "plant rst_core_n 0.4")
    status, output = compare(tmp_path, text, "--planted", "--informative")
    assert status == 0
    assert "FAIL" not in output
    assert "handoff: FF func: the view is more than 1 ps optimistic at 1 of 7 checks" in output
    assert "handoff: hold at ifft_rx_c0_exp[2] is timed in the block" in output
    assert "into rst_core_n meets timing through the view and the reset bounds, with 0.4 ps" in output


def test_compare_informative_fails_on_unreadable_table(tmp_path):
    text = replace_once(VIEW.read_text(), "318.447", "318,447")
    failed(*compare(tmp_path, text, "--informative"), "cannot read")


# calibrate
def calibrate_view():
    """The derated view's table: setup 2 ps optimistic and hold 3 ps pessimistic at the input, setup 1.5 ps and
    hold 0.8 ps optimistic at the output, every other check within the margin"""
    text = with_slacks(VIEW.read_text(), "ifft_rx_c0_exp[3]", "440.113", "47.567")
    return with_slacks(text, "ifft_rx_ready", "348.119", "53.389")


def calibrate(tmp_path, block_text=None, view_text=None, sdc_text=None, elsewhere=()):
    block = write(tmp_path, "block.txt", block_text) if block_text is not None else BLOCK
    view = write(tmp_path, "view.txt", view_text if view_text is not None else calibrate_view())
    sdc = write(tmp_path, "func.sdc", sdc_text) if sdc_text is not None else WRITTEN_SDC
    options = []
    for number, (other_block, other_view) in enumerate(elsewhere, 1):
        options += ["--elsewhere", write(tmp_path, f"block_{number}.txt", other_block),
                    write(tmp_path, f"view_{number}.txt", other_view)]
    out = tmp_path / "blowhole_duc_ff.lib.new"
    status, output = run(VALIDATE, "calibrate", "--model", MODEL, "--block", block, "--view", view, *options,
                         "--sdc", sdc, "--out", out)
    return status, output, out


def moved(before, after, pin, kind, change, early=False):
    """The arc of a pin in the written view is the model's with each table value changed"""
    assert_arc(timing(after, pin, kind, early=early), timing(before, pin, kind, early=early), change)


def test_calibrate_moves_arcs_both_ways(tmp_path):
    status, output, out = calibrate(tmp_path)
    assert status == 0
    assert "2 late and 2 early arcs moved at 4 checks" in output
    before, after = read_liberty(MODEL), read_liberty(out)

    # setup arc up and hold arc down at the input, each with the margin
    moved(before, after, "ifft_rx_c0_exp[3]", "setup_rising", lambda value: value + 2.05)
    moved(before, after, "ifft_rx_c0_exp[3]", "hold_rising", lambda value: value - 2.95)

    # late arc later and early arc earlier at the output
    moved(before, after, "ifft_rx_ready", "rising_edge", lambda value: value + 1.55)
    moved(before, after, "ifft_rx_ready", "rising_edge", lambda value: value - 0.85, early=True)

    # arcs within the margin kept
    assert_arc(timing(after, "rst_core_n", "setup_rising"), timing(before, "rst_core_n", "setup_rising"),
               lambda value: value)
    assert_arc(timing(after, "clk_core", "min_clock_tree_path"), timing(before, "clk_core", "min_clock_tree_path"),
               lambda value: value)


def test_calibrate_adds_reset_arcs(tmp_path):
    status, output, out = calibrate(tmp_path)
    assert status == 0
    assert "2 reset arcs added" in output
    assert "reset arc rst_core_n to ifft_rx_ready max 168.0 ps" in output
    library = read_liberty(out)
    load = float(re.search(r"set_load -pin_load ([\d.]+) \[get_ports \{ifft_rx_ready\}\]",
                           WRITTEN_SDC.read_text()).group(1))
    block_delays = {"max": 168.018, "min": 146.948}
    assert len([group for group in timings(library, "ifft_rx_ready")
                if group["attributes"].get("related_pin") == "rst_core_n"]) == 2
    for side, early in (("max", False), ("min", True)):
        added = timing(library, "ifft_rx_ready", "combinational", early=early, related="rst_core_n")
        assert added["attributes"]["timing_sense"] == "positive_unate"
        assert sorted(tables(added)) == ["cell_fall", "fall_transition"]
        source = tables(timing(library, "ifft_rx_ready", "rising_edge", early=early))
        template = templates(library)[tables(added)["cell_fall"]["name"]]
        points = axis(template, 2)
        assert points == axis(templates(library)[source["cell_fall"]["name"]], 2)
        rows = tables(added)["cell_fall"]["values"]
        assert len(rows) == len(axis(template, 1)) and all(row == rows[0] for row in rows)
        assert interpolate(points, rows[0], load) == pytest.approx(block_delays[side], abs=0.01)
        assert tables(added)["fall_transition"]["values"] == source["fall_transition"]["values"]


# Block and view tables at a weaker drive and heavier loads: the input's
# setup 3 ps optimistic and its hold 1 ps pessimistic, the setup at
# rst_core_n 0.5 ps optimistic, the output within the margin
def elsewhere_tables():
    block = with_slacks(BLOCK.read_text(), "ifft_rx_c0_exp[3]", "420.113", "60.567")
    block = with_slacks(block, "ifft_rx_ready", "330.619", "60.589")
    block = with_slacks(block, "rst_core_n", "780.553", "-")
    view = with_slacks(VIEW.read_text(), "ifft_rx_c0_exp[3]", "423.113", "59.567")
    view = with_slacks(view, "ifft_rx_ready", "330.619", "60.589")
    return block, with_slacks(view, "rst_core_n", "781.053", "114.953")


def test_calibrate_moves_arcs_by_worst_difference(tmp_path):
    status, output, out = calibrate(tmp_path, elsewhere=[elsewhere_tables()])
    assert status == 0
    assert "3 late and 2 early arcs moved at 5 checks, by up to 3.0 ps" in output
    assert "over 2 port drives and loads" in out.read_text()
    before, after = read_liberty(MODEL), read_liberty(out)

    # the input's setup by the other table, its hold by its own
    moved(before, after, "ifft_rx_c0_exp[3]", "setup_rising", lambda value: value + 3.05)
    moved(before, after, "ifft_rx_c0_exp[3]", "hold_rising", lambda value: value - 0.95)

    # a check within the margin at its own drive moved by the other
    moved(before, after, "rst_core_n", "setup_rising", lambda value: value + 0.55)

    # the output by its own table
    moved(before, after, "ifft_rx_ready", "rising_edge", lambda value: value + 1.55)
    moved(before, after, "ifft_rx_ready", "rising_edge", lambda value: value - 0.85, early=True)


# Block tables and constraints changed to fail
CALIBRATE_CASES = {
    "reset line without its min": (lambda block, view, sdc: (drop_lines(block, r"^reset .* min "), view, sdc),
                                   "the block table lacks the early or late fall of ifft_rx_ready from rst_core_n"),
    "reset line without its max": (lambda block, view, sdc: (drop_lines(block, r"^reset .* max "), view, sdc),
                                   "the block table lacks the early or late fall of ifft_rx_ready from rst_core_n"),
    "reset arc to an output the view lacks": (
        lambda block, view, sdc: (block.replace("ifft_rx_ready max", "ifft_tx_valid max")
                                  .replace("ifft_rx_ready min", "ifft_tx_valid min"), view, sdc),
        "has no pin ifft_tx_valid"),
    "no load on the output": (lambda block, view, sdc: (block, view, drop_lines(sdc, r"^set_load ")),
                              "sets no load on ifft_rx_ready"),
    "check untimed through the view": (
        lambda block, view, sdc: (block, with_slacks(view, "ifft_rx_ready", "-", "53.389"), sdc),
        "setup at ifft_rx_ready is timed in the block (346.6 ps) and not through the view"),
}


@pytest.mark.parametrize("name", CALIBRATE_CASES)
def test_calibrate_fails(name, tmp_path):
    change, expected = CALIBRATE_CASES[name]
    block, view, sdc = change(BLOCK.read_text(), calibrate_view(), WRITTEN_SDC.read_text())
    status, output, out = calibrate(tmp_path, block, view, sdc)
    failed(status, output, expected)


# Tables at the other drive and load changed to fail
CALIBRATE_ELSEWHERE_CASES = {
    "check untimed through the view": (
        lambda block, view: (block, with_slacks(view, "ifft_rx_c0_exp[3]", "423.113", "-")),
        "view_1.txt: hold at ifft_rx_c0_exp[3] is timed in the block (60.6 ps) and not through the view"),
    "port missing from the view": (lambda block, view: (block, drop_lines(view, r"^port ifft_rx_ready ")),
                                   "view_1.txt: ifft_rx_ready is no port of the view's wrapper"),
    "check untimed in the block": (
        lambda block, view: (with_slacks(block, "ifft_rx_c0_exp[2]", "425.304", "-"), view),
        "block_1.txt and block.txt do not time the same checks: hold at ifft_rx_c0_exp[2] is timed in one only"),
    "unreadable table": (lambda block, view: (replace_once(block, "420.113", "420,113"), view),
                         "block_1.txt line 9: cannot read"),
}


@pytest.mark.parametrize("name", CALIBRATE_ELSEWHERE_CASES)
def test_calibrate_fails_elsewhere(name, tmp_path):
    change, expected = CALIBRATE_ELSEWHERE_CASES[name]
    changed = change(*elsewhere_tables())
    assert changed != elsewhere_tables()
    status, output, out = calibrate(tmp_path, elsewhere=[changed])
    failed(status, output, expected)
    assert not out.exists()


# derate
def derate(tmp_path, model=MODEL, sdc=WRITTEN_SDC):
    out = tmp_path / "blowhole_duc_ff_derated.lib"
    status, output = run(VALIDATE, "derate", "--model", model, "--sdc", sdc, "--out", out)
    return status, output, out


def test_derate_scales_clock_to_output_arcs(tmp_path):
    status, output, out = derate(tmp_path)
    assert status == 0
    assert "1 late clock-to-output arcs scaled by 1.05 and 1 early ones by 0.95" in output
    before, after = read_liberty(MODEL), read_liberty(out)
    moved(before, after, "ifft_rx_ready", "rising_edge", lambda value: value * 1.05)
    moved(before, after, "ifft_rx_ready", "rising_edge", lambda value: value * 0.95, early=True)

    # the clock tree arc as it was
    assert_arc(timing(after, "clk_core", "min_clock_tree_path"), timing(before, "clk_core", "min_clock_tree_path"),
               lambda value: value)
    assert len(list(walk(after))) == len(list(walk(before)))


def slew_scaled(rows, factor, along_rows=True):
    """Rows with their change along the constrained pin's slew scaled, from the first slew on"""
    if along_rows:
        return [[row[0] + factor * (value - row[0]) for value in row] for row in rows]
    return [[first + factor * (value - first) for first, value in zip(rows[0], row)] for row in rows]


def assert_slew_scaled(after, before, factors, along_rows=True):
    for pin, kind in (("ifft_rx_c0_exp[3]", "setup_rising"), ("ifft_rx_c0_exp[3]", "hold_rising"),
                      ("rst_core_n", "setup_rising")):
        new, old = tables(timing(after, pin, kind)), tables(timing(before, pin, kind))
        assert sorted(new) == sorted(old) == ["fall_constraint", "rise_constraint"]
        for table in old:
            expected = slew_scaled(old[table]["values"], factors[kind], along_rows)
            assert_rows(new[table]["values"], expected, lambda value: value)
            assert new[table]["values"] != old[table]["values"]


def test_derate_scales_slew_dependence_of_checks(tmp_path):
    status, output, out = derate(tmp_path)
    assert status == 0
    assert "the input slew's share of 2 setup arcs scaled by 1.05 and of 1 hold arcs by 0.95" in output
    assert_slew_scaled(read_liberty(out), read_liberty(MODEL), {"setup_rising": 1.05, "hold_rising": 0.95})

    # the value at the smallest slew kept
    hold = tables(timing(read_liberty(out), "ifft_rx_c0_exp[3]", "hold_rising"))["fall_constraint"]["values"]
    assert [row[0] for row in hold] == [19.50, 25.83]
    assert hold[0][1] == pytest.approx(19.50 + 0.95 * (-1.40 - 19.50), abs=0.0051)


def test_derate_scales_slew_on_first_axis(tmp_path):
    text = replace_once(MODEL.read_text(), "variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;",
                        "variable_1 : constrained_pin_transition;\n    variable_2 : related_pin_transition;")
    model = write(tmp_path, "model.lib", text)
    status, output, out = derate(tmp_path, model)
    assert status == 0
    assert_slew_scaled(read_liberty(out), read_liberty(model), {"setup_rising": 1.05, "hold_rising": 0.95},
                       along_rows=False)


DERATE_CASES = {
    "no global derate": (lambda text: drop_lines(text, r"^set_timing_derate -(early|late) "), MODEL.read_text,
                         "sets no global early and late derate"),
    "no global late derate": (lambda text: drop_lines(text, r"^set_timing_derate -late "), MODEL.read_text,
                              "sets no global early and late derate"),
    "no clock-to-output arc": (lambda text: text,
                               lambda: re.sub(r'    pin\("ifft_rx_ready"\) \{.*?\n    \}\n', "", MODEL.read_text(),
                                              flags=re.S),
                               "has no clock-to-output arc"),
    "no slew axis at the checks": (lambda text: text,
                                   lambda: replace_once(MODEL.read_text(), "variable_2 : constrained_pin_transition;",
                                                        "variable_2 : related_pin_transition;"),
                                   "has no setup or no hold arc that depends on the input slew"),
    "no hold arc": (lambda text: text,
                    lambda: re.sub(r"      timing\(\) \{\n        related_pin : \"clk_core\";\n        timing_type : "
                                   r"hold_rising;.*?\n      \}\n", "", MODEL.read_text(), flags=re.S),
                    "has no setup or no hold arc that depends on the input slew"),
    "check on an undefined template": (lambda text: text,
                                       lambda: replace_once(MODEL.read_text(), "fall_constraint(template_4)",
                                                            "fall_constraint(template_9)"),
                                       "uses the undefined template template_9"),
}


@pytest.mark.parametrize("name", DERATE_CASES)
def test_derate_fails(name, tmp_path):
    change, model, expected = DERATE_CASES[name]
    sdc = write(tmp_path, "func.sdc", change(WRITTEN_SDC.read_text()))
    status, output, out = derate(tmp_path, write(tmp_path, "model.lib", model()), sdc)
    failed(status, output, expected)


# plant
def test_plant_lowers_hold_arc(tmp_path):
    out = tmp_path / "blowhole_duc_ff_planted.lib"
    status, output = run(VALIDATE, "plant", "--model", MODEL, "--port", "ifft_rx_c0_exp[3]", "--check", "hold",
                         "--by", "-10", "--out", out)
    assert status == 0
    assert "2 hold tables at ifft_rx_c0_exp[3] moved by -10 ps" in output
    before, after = read_liberty(MODEL), read_liberty(out)
    pin = "ifft_rx_c0_exp[3]"
    assert_arc(timing(after, pin, "hold_rising"), timing(before, pin, "hold_rising"), lambda value: value - 10)
    assert_arc(timing(after, pin, "setup_rising"), timing(before, pin, "setup_rising"), lambda value: value)
    assert_arc(timing(after, "ifft_rx_ready", "rising_edge", early=True),
               timing(before, "ifft_rx_ready", "rising_edge", early=True), lambda value: value)


@pytest.mark.parametrize("port", ["ifft_rx_ready", "ifft_rx_c0_exp[2]"])
def test_plant_fails_without_hold_arc(port, tmp_path):
    status, output = run(VALIDATE, "plant", "--model", MODEL, "--port", port, "--check", "hold", "--by", "-10",
                         "--out", tmp_path / "planted.lib")
    failed(status, output, f"has no hold arc at {port}")


def test_plant_raises_reset_bounds(tmp_path):
    bounds = tmp_path / "blowhole_duc_reset_bounds.sdc"
    assert run(RESET_BOUNDS, "--sdc", FUNCTIONAL_SDC, "--out", bounds)[0] == 0
    text = bounds.read_text()
    text += "set_max_delay -ignore_clock_latency -to [get_pins $::duc_instance/rst_fh_n] 2560\n"
    write(tmp_path, "bounds.sdc", text)
    out = tmp_path / "planted_bounds.sdc"
    status, output = run(VALIDATE, "plant", "--bounds", tmp_path / "bounds.sdc", "--by", "2", "--out", out)
    assert status == 0
    assert "2 bounds moved by 2 ps" in output
    before, after = text.splitlines(), out.read_text().splitlines()
    assert len(after) == len(before)
    raised = [(old, new) for old, new in zip(before, after) if old != new]
    assert [new for _, new in raised] == [
        "  set_max_delay -ignore_clock_latency -to [get_pins $::duc_instance/$pin] 943.176",
        "set_max_delay -ignore_clock_latency -to [get_pins $::duc_instance/rst_fh_n] 2562"]


# The release's bound of 941.176 ps keeps its digits when planted, so the flow's
# planted check is not affected.
def test_plant_keeps_every_digit_of_a_bound(tmp_path):
    bounds = write(tmp_path, "bounds.sdc", "set_max_delay -ignore_clock_latency -to [get_pins u_duc/rst_smp_n] "
                   "2034.505\n")
    out = tmp_path / "planted_bounds.sdc"
    assert run(VALIDATE, "plant", "--bounds", bounds, "--by", "2", "--out", out)[0] == 0
    assert out.read_text().split()[-1] == "2036.505"


def test_plant_fails_on_bounds_without_bound(tmp_path):
    bounds = write(tmp_path, "bounds.sdc", "set_false_path -hold -to [get_pins u_duc/rst_core_n]\n")
    status, output = run(VALIDATE, "plant", "--bounds", bounds, "--by", "2", "--out", tmp_path / "planted.sdc")
    failed(status, output, "bounds nothing")


# wrapper
def wrapper(tmp_path, netlist=NETLIST, sdc=WRITTEN_SDC, block=BLOCK):
    outs = [tmp_path / name for name in ("wrapper.v", "wrapper.sdc", "plant.sdc")]
    status, output = run(VALIDATE, "wrapper", "--netlist", netlist, "--sdc", sdc, "--block", block,
                         "--out-netlist", outs[0], "--out-sdc", outs[1], "--out-plant", outs[2])
    return status, output, outs


def test_wrapper_netlist_has_every_port(tmp_path):
    status, output, (netlist, _, _) = wrapper(tmp_path)
    assert status == 0
    assert "wrapper of 7 ports" in output
    declared = re.findall(r"^ (input|output) (\[\d+:\d+\] )?(\w+);$", NETLIST.read_text(), flags=re.M)
    names = [name for _, _, name in declared]
    text = netlist.read_text()
    header = re.search(r"^module blowhole_duc_wrapper \(([^)]*)\);$", text, flags=re.M)
    assert header.group(1).replace(",", " ").split() == names
    for direction, bus, name in declared:
        assert f"\n  {direction} {bus}{name};\n" in text
    instance = re.search(r"^  blowhole_duc u_duc \((.*?)\n  \);$", text, flags=re.M | re.S)
    assert re.findall(r"\.(\w+)\((\w+)\)", instance.group(1)) == [(name, name) for name in names]
    assert text.rstrip().endswith("endmodule")


def test_wrapper_sdc_counts_from_mean_arrival(tmp_path):
    status, output, (_, sdc, plant) = wrapper(tmp_path)
    assert status == 0
    assert "8 port budgets from the mean clock arrival, 8 commands left out, 2 reset paths planted" in output
    block, clocks = read_table(BLOCK)
    written = sdc_commands(WRITTEN_SDC.read_text())
    wrapped = sdc_commands(sdc.read_text())

    # budgets moved by the mean arrival
    budgets = dict(budget(command) for command in written if "-reference_pin" in command)
    moved = dict(budget(command) for command in wrapped if command.startswith(("set_input_delay", "set_output_delay")))
    assert sorted(moved) == sorted(budgets)
    for (kind, clock, side, port), value in budgets.items():
        sign = 1 if kind == "set_input_delay" else -1
        assert moved[(kind, clock, side, port)] == pytest.approx(value + sign * clocks[clock], abs=0.0005)
    assert not any("-reference_pin" in command for command in wrapped)

    # derates and reset exceptions left out, every other command kept
    dropped = [command for command in written if command.startswith(("current_design", "set_timing_derate"))
               or (command.startswith(("set_max_delay", "set_false_path")) and "rst_" in command)]
    assert len(dropped) == 8
    kept = [command for command in written if command not in dropped and "-reference_pin" not in command]
    assert [command for command in wrapped if not command.startswith(("set_input_delay", "set_output_delay"))] == kept
    assert "set_max_delay -ignore_clock_latency -from [get_clocks {clk_cfg}] -to [get_clocks {clk_core}] 941.1760" \
        in wrapped

    # reset pins planted past the block's own limit
    expected = [f"set_input_delay {0 + clocks[clock] + block[pin][0] + 1:.3f} -clock [get_clocks {{{clock}}}] "
                f"[get_ports {{{pin}}}]" for pin, clock in (("rst_cfg_n", "clk_cfg"), ("rst_core_n", "clk_core"))]
    assert sdc_commands(plant.read_text()) == expected
    assert expected[1] == "set_input_delay 917.885 -clock [get_clocks {clk_core}] [get_ports {rst_core_n}]"


# Netlists, constraints and block tables changed to fail
WRAPPER_CASES = {
    "no reference pin": ("sdc", lambda text: re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text),
                         "counts no port budget from the clock arrival inside the block"),
    "no mean arrival": ("block", lambda text: drop_lines(text, r"^clock clk_cfg "),
                        "gives no mean arrival of clk_cfg"),
    "reset pin untimed in the block": ("block", lambda text: with_slacks(text, "rst_core_n", "-", "-"),
                                       "gives no setup slack of rst_core_n"),
    "no reset input delay": ("sdc", lambda text: drop_lines(text, r"^set_input_delay .*\{rst_"),
                             "gives the reset pins no input delay"),
    "no module": ("netlist", lambda text: replace_once(text, "module blowhole_duc (", "module blowhole_duc_core ("),
                  "declares no port of blowhole_duc"),
    "budget without its clock": ("sdc", lambda text: replace_once(
        text, "set_output_delay -20.0000 -clock [get_clocks {clk_core}]", "set_output_delay -20.0000"),
                                 "cannot move the reference of 'set_output_delay -20.0000 -min"),
}


@pytest.mark.parametrize("name", WRAPPER_CASES)
def test_wrapper_fails(name, tmp_path):
    which, change, expected = WRAPPER_CASES[name]
    inputs = {"netlist": NETLIST, "sdc": WRITTEN_SDC, "block": BLOCK}
    inputs[which] = write(tmp_path, inputs[which].name, change(inputs[which].read_text()))
    failed(*wrapper(tmp_path, **inputs)[:2], expected)


def test_wrapper_keeps_exception_through_other_pins(tmp_path):
    exception = "set_false_path -hold -to [get_pins {u_carrier_0.u_halfband.path[0].first_a_q[78]$_DFF_P_/D}]"
    sdc = write(tmp_path, "func.sdc", WRITTEN_SDC.read_text().replace("# Environment\n", f"# Environment\n{exception}\n"))
    status, _, (_, wrapped, _) = wrapper(tmp_path, sdc=sdc)
    assert status == 0
    assert exception in sdc_commands(wrapped.read_text())


# handoff_reset_bounds.py
def reset_bounds(tmp_path, text=None):
    sdc = write(tmp_path, "func.sdc", text) if text is not None else FUNCTIONAL_SDC
    out = tmp_path / "blowhole_duc_reset_bounds.sdc"
    status, output = run(RESET_BOUNDS, "--sdc", sdc, "--out", out)
    return status, output, out


def test_reset_bounds_at_tightest_bound(tmp_path):
    status, output, out = reset_bounds(tmp_path)
    assert status == 0
    assert "4 reset pins bounded to 941.176 ps from constraints_func.sdc" in output
    pins = ["rst_cfg_n", "rst_core_n", "rst_fh_n", "rst_smp_n"]
    commands = reset_bounds_commands(out.read_text())
    assert commands[0].startswith("if {![info exists ::duc_instance]} { error ")
    assert commands[1:] == (
        [f"set_max_delay -ignore_clock_latency -to [get_pins $::duc_instance/{pin}] 941.176" for pin in pins] +
        [f"set_false_path -hold -to [get_pins $::duc_instance/{pin}]" for pin in pins])


# Functional constraints changed to fail
RESET_BOUNDS_CASES = {
    "no bound": (lambda text: drop_lines(text, r"^set_max_delay .*rst_"), "bounds no reset path"),
    "no hold false path": (lambda text: drop_lines(text, r"^set_false_path -hold -from \[get_ports rst_"),
                           "keeps hold at the reset pins, which these bounds would drop"),
    "bound counting latency": (lambda text: replace_once(
        text, "set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_smp]",
        "set_max_delay -from [get_ports rst_*_n] -to [get_clocks clk_smp]"),
                               "bounds the resets into clk_smp with the clock latency counted"),
    "bound into no clock": (lambda text: replace_once(text, "[get_clocks clk_fh] 2560", "[get_clocks clk_dac] 2560"),
                            "bounds the resets into clk_dac, which it does not create"),
    "other reset exception": (lambda text: text + "set_multicycle_path 2 -from [get_ports rst_*_n]\n",
                              "cannot carry this exception"),
    "no reset input delay": (lambda text: drop_lines(text, r"^set_input_delay .*rst_"),
                             "gives no reset pin an input delay"),
}


@pytest.mark.parametrize("name", RESET_BOUNDS_CASES)
def test_reset_bounds_fail(name, tmp_path):
    change, expected = RESET_BOUNDS_CASES[name]
    failed(*reset_bounds(tmp_path, change(FUNCTIONAL_SDC.read_text()))[:2], expected)


def test_reset_bounds_fail_without_constraints(tmp_path):
    status, output = run(RESET_BOUNDS, "--sdc", tmp_path / "missing.sdc", "--out", tmp_path / "bounds.sdc")
    failed(status, output, "cannot read")


def test_reset_bounds_read_continued_bound(tmp_path):
    text = replace_once(FUNCTIONAL_SDC.read_text(), "set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] "
                        "-to [get_clocks clk_core]", "set_max_delay -ignore_clock_latency \\\n    -from "
                        "[get_ports rst_*_n] -to [get_clocks clk_core]")
    status, _, out = reset_bounds(tmp_path, text)
    assert status == 1 or "] 941.176" in out.read_text()
