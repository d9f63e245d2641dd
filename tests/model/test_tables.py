import pytest

from tools import gen_correction


def test_amplitudes_fit_the_slicer_compares():
    words = gen_correction.table_words()
    gen_correction.check_amplitudes(words)


def test_amplitude_over_the_limit_fails():
    words = gen_correction.table_words()
    words[768 + (1 << 6)] = 1 << 14
    with pytest.raises(ValueError):
        gen_correction.check_amplitudes(words)
