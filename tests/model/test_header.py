import functools

import numpy as np
import pytest

import header_cases
import specref
from modelapi import need


@functools.cache
def quiet_frame():
    samples = [[0] * specref.SUBCARRIERS for _ in range(specref.STREAMS)]
    return specref.build_frame(0, None, samples, header=[0] * 66)


def model_accepts(header):
    check = need("frame", "check_header")
    frame = np.array(quiet_frame(), dtype=np.uint64)
    frame[specref.HEADER_WORD:specref.HEADER_CRC_WORD + 1] = header
    verdict = check(frame)
    return bool(verdict[0]) if isinstance(verdict, tuple) else bool(verdict)


def test_size_rule():
    assert [m for m in range(12, 1201, 12) if m not in specref.SIZES][:4] == [84, 132, 156, 168]
    assert 1188 not in specref.SIZES and 1200 in specref.SIZES and 1152 in specref.SIZES


@pytest.mark.parametrize("name", sorted(header_cases.ACCEPTED))
def test_accepted(name):
    assert model_accepts(header_cases.ACCEPTED[name])


@pytest.mark.parametrize("name", sorted(header_cases.REJECTED))
def test_rejected(name):
    assert not model_accepts(header_cases.REJECTED[name])


@pytest.mark.parametrize("size", [m for m in range(12, 1201, 12)])
def test_every_size(size):
    header = specref.header_words(9, header_cases.users_with(1, [(0, 0, size)]))
    assert model_accepts(header) == (size in specref.SIZES)


@pytest.mark.parametrize("modulation", range(4))
def test_every_modulation(modulation):
    header = specref.header_words(9, header_cases.users_with(1, [(modulation, 0, 12)]))
    assert model_accepts(header) == (modulation < 3)


def test_reference_agrees_with_cases():
    assert all(header_cases.reference_accepts(h) for h in header_cases.ACCEPTED.values())
    assert not any(header_cases.reference_accepts(h) for h in header_cases.REJECTED.values())


# every rule has a rejected case, so a verdict that leaves out any one rule fails a test
@pytest.mark.parametrize("rule", header_cases.RULES)
def test_cases_catch_missing_rule(rule):
    lenient = [name for name, h in header_cases.REJECTED.items()
               if header_cases.reference_accepts(h, skip=(rule,))]
    assert lenient, f"no rejected case depends on the {rule} rule"
