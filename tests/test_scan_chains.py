"""Checks of the scan shift check's judging of a chain list"""

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "scan_shift.py"
CASES = ROOT / "tests" / "cases" / "scan_chains"
CHAINS = CASES / "chains.txt"
TRACE = CASES / "trace.txt"

# A small block: each chain as the cells met from scan_in, F a flop that
# leaves by QN, L a lockup latch that leaves by Q, I an inverter, with the
# clock tree of each flop and latch. Chain 3 is long enough for the
# self-test's swap of positions 100 and 101.
DESIGN = {
    0: ("F F I F F F I I F", "clk_core"),
    1: ("F F L F F", "clk_core clk_core clk_core clk_cfg clk_cfg"),
    2: ("I F F F", "clk_fh"),
    3: (" ".join(["F"] * 104), "clk_core"),
}
SHIFTS = 164
SAMPLED = 48


def design_cells(chain):
    """Cells of a chain as {kind, name, tree, polarity, inverted_before}"""
    tokens, trees = DESIGN[chain]
    trees = trees.split()
    cells = []
    inverted = 0
    pending = 0
    for token in tokens.split():
        if token == "I":
            inverted ^= 1
            pending ^= 1
            continue
        kind = "flop" if token == "F" else "lockup"
        tree = trees[min(len(cells), len(trees) - 1)]
        name = f"scan_lockup_{chain}_0" if kind == "lockup" else f"u_tiny.c{chain}_reg[{len(cells)}]$_DFF_P_"
        cells.append({"kind": kind, "name": name, "tree": tree, "polarity": inverted, "before": pending,
                      "pin": "QN" if kind == "flop" else "Q"})
        pending = 0
        if kind == "flop":
            inverted ^= 1
    return cells, inverted, pending


def write_list():
    lines = ["# Scan chains of the small case, in shift order from scan_in\n"]
    rows = []
    for chain in DESIGN:
        cells, inverted, _ = design_cells(chain)
        flops = sum(cell["kind"] == "flop" for cell in cells)
        lockups = ",".join(str(index) for index, cell in enumerate(cells) if cell["kind"] == "lockup") or "none"
        trees = []
        for cell in cells:
            if not trees or trees[-1] != cell["tree"]:
                trees.append(cell["tree"])
        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {flops} {lockups} "
                     f"{'inverted' if inverted else 'as_sent'} {','.join(trees)}\n")
        rows += [f"{chain} {index} {cell['name']} {cell['kind']} {cell['tree']} "
                 f"{'inverted' if cell['polarity'] else 'as_sent'} {cell['pin']}\n" for index, cell in enumerate(cells)]
    return "".join(lines + rows)


def write_trace(pattern):
    """Trace of the small block shifting the given scan_in words, as the bench writes it"""
    width = len(DESIGN)
    cells = {chain: design_cells(chain) for chain in DESIGN}
    states = {chain: [None] * len(cells[chain][0]) for chain in DESIGN}
    lines = ["# Scan shift trace of the small case\n"]
    for chain in DESIGN:
        lines += [f"element {chain} {index} {cell['name']} {cell['pin']}\n"
                  for index, cell in enumerate(cells[chain][0])]
    flip = lambda value, by: None if value is None else value ^ by

    for shift in range(SHIFTS):
        word = pattern(shift)
        outputs = {}
        inputs = {}

        # Settle the chains with the clock low: latches pass their input
        for chain in DESIGN:
            chain_cells, _, trailing = cells[chain]
            value = (word >> chain) & 1
            outputs[chain] = []
            inputs[chain] = []
            for index, cell in enumerate(chain_cells):
                value = flip(value, cell["before"])
                inputs[chain].append(value)
                value = flip(states[chain][index], 1) if cell["kind"] == "flop" else value
                outputs[chain].append(value)
            outputs[chain].append(flip(value, trailing))
        bits = lambda values: "".join("x" if value is None else str(value) for value in values)
        scan_out = bits(outputs[chain][-1] for chain in reversed(range(width)))
        lines.append(f"shift {shift} {word:0{width}b} {scan_out}\n")
        if shift >= SHIFTS - SAMPLED:
            lines += [f"cells {shift} {chain} {bits(reversed(outputs[chain][:-1]))}\n" for chain in DESIGN]

        # Capture at the rising edge
        for chain in DESIGN:
            for index, cell in enumerate(cells[chain][0]):
                if cell["kind"] == "flop":
                    states[chain][index] = inputs[chain][index]
    lines.append(f"lockup scan_lockup_1_0 {SHIFTS - 3} {SHIFTS - 3} {SHIFTS // 2} {SHIFTS // 2}\n")
    lines.append("bench done\n")
    return "".join(lines)


GENERATOR = random.Random(5)
PATTERN = [GENERATOR.randrange(1 << len(DESIGN)) for _ in range(SHIFTS)]


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                            timeout=60)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def judge(chains, trace=TRACE):
    return run("--chains", chains, "--trace", trace)


def rows_changed(text, change):
    """Copy of a list with each element row passed through change(words)"""
    lines = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) == 7 and not line.startswith("#"):
            words = change(words)
            if words is None:
                continue
            line = " ".join(words) + "\n"
        lines.append(line)
    return "".join(lines)


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_case_files_are_the_models():
    assert CHAINS.read_text() == write_list()
    assert TRACE.read_text() == write_trace(PATTERN.__getitem__)


def test_list_passes():
    status, output = judge(CHAINS)
    assert status == 0
    assert "scan_shift: PASS 4 of 4 chains (117 flops) shift end to end as listed, 118 of 118 cells" in output


def test_self_test_passes():
    status, output = run("--judge-self-test", "--chains", CHAINS, "--trace", TRACE)
    assert status == 0
    assert output.count("fails as it must") == 2
    assert "the list passes as it must" in output
    assert "scan_shift: PASS the trace passes the list and fails both faulty copies" in output


# Lists changed to fail, each with the failure that it must give
def swapped(text):
    names = {words[1]: words[2] for words in map(str.split, text.splitlines()) if len(words) == 7 and words[0] == "3"}
    exchange = {names["100"]: names["101"], names["101"]: names["100"]}
    return rows_changed(text, lambda words: words[:2] + [exchange.get(words[2], words[2])] + words[3:])


def by_parity(text):
    """Chain 0's polarities counted by position, as if no inverter were on the way"""
    return rows_changed(text, lambda words: words[:5] + [["as_sent", "inverted"][int(words[1]) % 2]] + words[6:]
                        if words[0] == "0" else words)


def shortened(text):
    text = rows_changed(text, lambda words: None if words[:2] == ["2", "2"] else words)
    return text.replace("scan_out[2] 3 none as_sent", "scan_out[2] 2 none inverted")


def flipped(text):
    text = rows_changed(text, lambda words: words[:5] + [{"as_sent": "inverted", "inverted": "as_sent"}[words[5]]] +
                        words[6:] if words[0] == "1" else words)
    return text.replace("chain 1 scan_in[1] scan_out[1] 4 2 as_sent", "chain 1 scan_in[1] scan_out[1] 4 2 inverted")


LIST_CASES = {
    "flops 100 and 101 of chain 3 swapped": (swapped, "2 do not"),
    "chain 1's polarity flipped": (flipped, "arrives after 4 shifts as sent"),
    "chain 0's polarity by position": (by_parity, "failing: chain 0"),
    "chain 2 one flop short": (shortened, "arrives after 3 shifts as sent"),
}


@pytest.mark.parametrize("name", LIST_CASES)
def test_changed_list_fails(name, tmp_path):
    change, expected = LIST_CASES[name]
    text = change(CHAINS.read_text())
    assert text != CHAINS.read_text()
    status, output = judge(write(tmp_path, "chains.txt", text))
    assert status == 1
    assert "scan_shift: FAIL " in output and expected in output


def test_undecided_pattern_fails(tmp_path):
    trace = write(tmp_path, "trace.txt", write_trace(lambda shift: 0b1111 if shift % 4 < 2 else 0))
    status, output = judge(CHAINS, trace)
    assert status == 1
    assert "undecided, stages" in output


def swapped_trace(text):
    """Trace whose bench took chain 3's flops 100 and 101 the other way round"""
    lines = text.splitlines(keepends=True)
    first, second = (next(number for number, line in enumerate(lines) if line.startswith(f"element 3 {index} "))
                     for index in (100, 101))
    first_words, second_words = lines[first].split(), lines[second].split()
    first_words[3], second_words[3] = second_words[3], first_words[3]
    lines[first], lines[second] = " ".join(first_words) + "\n", " ".join(second_words) + "\n"
    return "".join(lines)


def test_self_test_fails_on_the_trace_of_another_list(tmp_path):
    trace = write(tmp_path, "trace.txt", swapped_trace(TRACE.read_text()))
    status, output = run("--judge-self-test", "--chains", CHAINS, "--trace", trace)
    assert status == 1
    assert "the list fails, which it must not" in output


@pytest.mark.parametrize("text, expected", [
    ("chain 0 scan_in[0] scan_out[0] 7 none inverted\n", "cannot read"),
    ("0 0 u_tiny.c0_reg[0]$_DFF_P_ flop clk_core as_sent Q QN\n", "cannot read"),
])
def test_unreadable_list_fails(text, expected, tmp_path):
    status, output = judge(write(tmp_path, "chains.txt", CHAINS.read_text() + text))
    assert status == 1
    assert "scan_shift: FAIL (could not run: " in output and expected in output


def test_missing_trace_fails(tmp_path):
    status, output = judge(CHAINS, tmp_path / "none.txt")
    assert status == 1
    assert "scan_shift: FAIL (could not run: " in output


if __name__ == "__main__":
    # Write the case files again from the model above
    CHAINS.write_text(write_list())
    TRACE.write_text(write_trace(PATTERN.__getitem__))
