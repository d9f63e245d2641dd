# loire-deprec

Production image of a small-cell uplink deprecoder on an LFE5U-85F (speed
grade 8, CABGA381). Eight 25 Msample/s layer streams arrive over a 600 Mb/s
LVDS link. Each user's transform precoding is undone by a mixed-radix IDFT of
its allocation size, its bias and SINR are estimated from hard decisions, and
five-bit LLRs leave over a second LVDS link with one report per user. Every
LLR and report is bit-exact to the Python model in `model/`.

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, units, arithmetic, clocks and resets, budgets |
| `doc/interface.rst` | ports, pins, register map, counters, trace |
| `doc/design_review.rst` | faults found in the plan, their fixes and covering tests |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL and the pinout, runs the model's tests and the short
top-level case, synthesizes the whole design and packs it for the device.
`make pnr` runs the full-size place and route, and `make full` rebuilds every
result from committed files. Results go to `build/`, which may be a link into
a cache folder.

## Status
