import shlex
from pathlib import Path

import cde_model
import make_corner_case
import synthetic

FOLDER = Path(__file__).resolve().parents[2] / "tests" / "cases" / "rotation"


def arguments():
    for line in (FOLDER / "README.txt").read_text().splitlines():
        if line.strip().startswith("python3 model/make_corner_case.py"):
            return shlex.split(line.strip())[2:]
    raise AssertionError("rotation: README.txt gives no command")


def corners(trial):
    args = make_corner_case.parse_args(arguments())
    spectrum = cde_model.forward_array(make_corner_case.corner_snapshot(args), 0)
    lowest, above = make_corner_case.rotation_corners(spectrum, trial)
    return lowest + above


def test_case_is_current(tmp_path):
    make_corner_case.main(arguments() + ["--out", str(tmp_path)])
    for made in sorted((tmp_path / FOLDER.name).glob("*.hex")):
        assert (FOLDER / made.name).read_text() == made.read_text(), f"rotation/{made.name} is stale"


def test_corner_is_reached():
    args = make_corner_case.parse_args(arguments())
    assert corners(make_corner_case.corner_trials(args))[args.hypothesis] > 0


def test_usual_responses_meet_no_corner():
    assert corners(synthetic.trial_set(edge=synthetic.BAND_EDGE)).sum() == 0
