# build/ may be a link into a cache folder; every stage keys its stamp on input content
BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: all test lint model-test sim synth pack pnr full clean
all: test

include $(sort $(wildcard mk/*.mk))

# continuous integration: lint, model tests, unit benches, short top-level
# cases, synthesis and pack
test: lint model-test sim synth pack
sim: rx-tb sim-common sim-phy idft-tb lane-dev

# every result, from committed files alone
full: test sim-full sim-faults sim-holds sim-long coverage netlist-sim four-state release-selftest \
  idft-pnr lane-timing rx-pnr txctrl-pnr pnr-seeds

clean:
	rm -rf $(BUILD)/*
