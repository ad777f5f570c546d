import os
import random

import pytest

import gen_cases
from programs import fir11


def test_wrong_expectation_is_caught():
    case = fir11.build(random.Random(1))
    case.expect[17] ^= 0x10000
    with pytest.raises(gen_cases.CaseError, match="output word 17"):
        gen_cases.simulate(case)


def test_wrong_readback_is_caught():
    case = fir11.build(random.Random(1))
    case.readback = [(case.readback[0][0], 1)]
    with pytest.raises(gen_cases.CaseError, match="register 0x0031"):
        gen_cases.simulate(case)


def test_committed_cases_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr("sys.argv", ["gen_cases.py", "--out", str(tmp_path)])
    gen_cases.main()
    committed = os.path.join(gen_cases.ROOT, "tests", "cases")
    for name in gen_cases.PROGRAMS:
        for file in sorted(os.listdir(tmp_path / name)):
            with open(tmp_path / name / file) as fresh, open(os.path.join(committed, name, file)) as kept:
                assert fresh.read() == kept.read(), "%s/%s differs from the generator" % (name, file)
