"""Checks of the handed-off register file models"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VIEWS = ROOT / "scripts" / "handoff_views.py"
MODELS = ("fakeregfile_128x64.sv", "fakeregfile_64x64.sv")
STAMP = ("--run", "test", "--commit", "0000000")


def run(*arguments):
    result = subprocess.run([sys.executable, str(VIEWS), *STAMP, *map(str, arguments)], capture_output=True,
                            text=True, timeout=60, cwd=ROOT)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def stamped(tmp_path):
    copies = []
    for name in MODELS:
        copy = tmp_path / name
        status, _ = run("stamp", "--out", copy, ROOT / "rtl" / "models" / name)
        assert status == 0
        copies.append(copy)
    return copies


def test_stamped_copies_pass(tmp_path):
    status, output = run("models", *stamped(tmp_path))
    assert status == 0
    assert output.count("below its header") == len(MODELS)


def test_changed_line_fails(tmp_path):
    copies = stamped(tmp_path)
    text = copies[1].read_text()
    changed = text.replace("&", "|", 1)
    assert changed != text
    copies[1].write_text(changed)
    status, output = run("models", *copies)
    assert status != 0
    assert "differs from" in output and "FAIL" in output


def test_missing_stamp_fails(tmp_path):
    copies = stamped(tmp_path)
    copies[0].write_text((ROOT / "rtl" / "models" / MODELS[0]).read_text())
    status, output = run("models", *copies)
    assert status != 0
    assert "no stamped header" in output


def test_missing_model_fails(tmp_path):
    copies = stamped(tmp_path)
    status, output = run("models", copies[0])
    assert status != 0
    assert "not handed off" in output


def test_extra_model_fails(tmp_path):
    copies = stamped(tmp_path)
    extra = tmp_path / "fakeregfile_32x64.sv"
    extra.write_text(copies[0].read_text().replace(MODELS[0], extra.name))
    status, output = run("models", *copies, extra)
    assert status != 0
    assert "no such model" in output
