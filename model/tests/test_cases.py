"""The committed test cases are current and consistent with the model."""

import pytest

import fec_model as fm
import gen_cases


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_cases_are_current():
    files = gen_cases.generate()
    assert files
    for name, text in files.items():
        path = gen_cases.CASES / name
        assert path.exists(), name
        assert path.read_text() == text, name


@pytest.mark.parametrize("case", ["workload", "gaps", "noncodeword", "config"])
def test_files_replay_through_the_model(case):
    folder = gen_cases.CASES / case
    control, threshold, limit, lines = read_hex(folder / "config.hex")
    stim = read_hex(folder / "stim.hex")
    assert len(stim) == lines

    block = fm.FecBlock(control, threshold, limit)
    for value in stim:
        assert value >> 302 == 0
        block.cycle((value >> 301) & 1, (value >> 300) & 1, value & ((1 << 300) - 1))

    assert read_hex(folder / "expect_data.hex") == [b for r in block.results for b in r.beats()]
    assert read_hex(folder / "expect_info.hex") == [r.info() for r in block.results]
    assert read_hex(folder / "expect_counters.hex") == [block.counters[n] for n in fm.COUNTER_NAMES]
