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


@pytest.mark.parametrize("case", ["workload", "gaps", "noncodeword", "config", "switch"])
def test_files_replay_through_the_model(case):
    folder = gen_cases.CASES / case
    control, threshold, limit, lines = read_hex(folder / "config.hex")
    stim = read_hex(folder / "stim.hex")
    assert len(stim) == lines
    writes = read_hex(folder / "writes.hex") if (folder / "writes.hex").exists() else []
    assert writes == sorted(writes)

    block = fm.FecBlock(control, threshold, limit)
    for line, value in enumerate(stim):
        for write in writes:
            if write >> 48 == line:
                assert (write >> 40) & 0xFF == 0
                block.write_register((write >> 32) & 0xFF, write & 0xFFFFFFFF)
        assert value >> 302 == 0
        block.cycle((value >> 301) & 1, (value >> 300) & 1, value & ((1 << 300) - 1))

    assert read_hex(folder / "expect_data.hex") == [b for r in block.results for b in r.beats()]
    assert read_hex(folder / "expect_info.hex") == [r.info() for r in block.results]
    assert read_hex(folder / "expect_counters.hex") == [block.counters[n] for n in fm.COUNTER_NAMES]


def test_every_step_wins_in_both_banks():
    block = gen_cases.run(gen_cases.workload_case())
    seen = {(index % 2, result.winner) for index, result in enumerate(block.results) if result.winner is not None}
    assert seen >= {(bank, step) for bank in range(2) for step in range(fm.STEPS)}


def test_contests_are_decided_by_weight():
    block = gen_cases.run(gen_cases.workload_case())
    contests = [r for r in block.results if sum(t.ok for t in r.tiles) == 2 and r.tiles[0].ok]
    assert len(contests) >= 12
    for result in contests:
        other = next(k for k in range(1, fm.STEPS) if result.tiles[k].ok)
        margin = result.tiles[0].weight - result.tiles[other].weight
        assert abs(margin) <= 2
        assert result.winner == (other if margin > 0 else 0)
