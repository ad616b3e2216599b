import shlex
from pathlib import Path

import pytest

import make_cases

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
FOLDERS = sorted(path for path in CASES.iterdir()
                 if (path / "README.txt").exists() and "model/make_cases.py" in (path / "README.txt").read_text())


def arguments(folder):
    for line in (folder / "README.txt").read_text().splitlines():
        if line.strip().startswith("python3 model/make_cases.py"):
            return shlex.split(line.strip())[2:]
    raise AssertionError(f"{folder.name}: README.txt gives no command")


def test_cases_exist():
    assert {"workload", "maxdisp", "fullscale", "p1", "p3"} <= {folder.name for folder in FOLDERS}


@pytest.mark.parametrize("folder", FOLDERS, ids=lambda folder: folder.name)
def test_case_is_current(folder, tmp_path):
    argv = arguments(folder) + ["--out", str(tmp_path)]
    make_cases.main(argv)
    for made in sorted((tmp_path / folder.name).glob("*.hex")):
        committed = folder / made.name
        assert committed.read_text() == made.read_text(), f"{folder.name}/{made.name} is stale"


@pytest.mark.parametrize("folder", FOLDERS, ids=lambda folder: folder.name)
def test_case_line_counts(folder):
    lines = {path.name: path.read_text().split() for path in folder.glob("*.hex")}
    taps = (len(lines["handoff.hex"]) - 1) // 4
    expected = {"capture.hex": (256, 32), "trial.hex": (4096, 8), "regs.hex": (2, 8),
                "handoff.hex": (1 + 4 * taps, 10), "results.hex": (2048, 8), "best.hex": (2, 8),
                "symbols.hex": (8192, 16), "lane.hex": (32 * (4 * taps + 7), 8)}
    for name, (count, digits) in expected.items():
        assert len(lines[name]) == count, name
        assert all(len(value) == digits for value in lines[name]), name
        assert all(int(value, 16) >= 0 for value in lines[name]), name
