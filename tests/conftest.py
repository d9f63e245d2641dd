import numpy as np
import pytest


@pytest.fixture
def rng(request):
    # seed from the test name so that every case is repeatable alone
    seed = sum(map(ord, request.node.nodeid)) & 0xFFFF_FFFF
    return np.random.default_rng(seed)
