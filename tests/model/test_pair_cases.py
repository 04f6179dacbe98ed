import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from make_pair_cases import CASES, expected_words, runs, write_expected
from sgm_model import decode_word


@pytest.mark.parametrize("run", runs(), ids=lambda run: run.name)
def test_case_file_is_current(run, tmp_path):
    path = tmp_path / f"pair_{run.name}.exp"
    write_expected(path, expected_words(run))
    assert path.read_text() == (CASES / path.name).read_text()


def test_protocol_end_words():
    words = [decode_word(word) for _, word in expected_words(runs()[1])]
    ends = [(word["cut"], word["count"], word["errors"]) for word in words if word["kind"] == 1]
    assert ends == [(1, 10, 255), (1, 4, 1), (1, 28, 3), (1, 125, 1), (1, 125, 1), (1, 48, 0), (0, 128, 0)]


def test_bist_results():
    words = [decode_word(word) for _, word in expected_words(runs()[2])]
    results = [word for word in words if word["kind"] == 2]
    assert [(word["pair"], word["fails"]) for word in results] == [(3, [0, 0, 0, 0])] * 2
