"""Mean error of the reported SINR against the true SINR, on seeds from 1000 up."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import backend, stimulus  # noqa: E402
from model.lane import result_pairs  # noqa: E402

SIZES = (48, 96, 192, 480, 1200)
POINTS = (3, 5, 8, 11, 14, 17, 20, 23, 25)
LIMIT_DB = 1.0


def reported(user, transform):
    size = user.size
    result = result_pairs(transform(user.samples[:, 0].astype(np.int64),
                                    user.samples[:, 1].astype(np.int64), size), size)
    unit = backend.amplitude(size, user.modulation)
    sums = backend.accumulate(result, unit, user.modulation)
    return backend.divide(*sums, unit, user.modulation, size // 12)["sinr"] / 4.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--transform", choices=("model", "standin"), default="model")
    parser.add_argument("--users", type=int, default=100)
    arguments = parser.parse_args()
    if arguments.transform == "model":
        from model.idft import transform
    else:
        from standin_idft import transform

    worst = 0.0
    print("modulation size " + " ".join(f"{p:6d}" for p in POINTS))
    for modulation in (0, 1, 2):
        for size in SIZES:
            errors = []
            for point in POINTS:
                rng = np.random.default_rng(1000 + 97 * modulation + 7 * size + point)
                values = [reported(stimulus.make_user(rng, modulation, size, point), transform)
                          for _ in range(arguments.users)]
                errors.append(np.mean(values) - point)
            worst = max(worst, max(abs(e) for e in errors))
            print(f"{modulation:10d} {size:4d} " + " ".join(f"{e:6.2f}" for e in errors))
    print(f"worst mean error {worst:.2f} dB, limit {LIMIT_DB} dB")
    return 0 if worst <= LIMIT_DB else 1


if __name__ == "__main__":
    sys.exit(main())
