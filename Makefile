# build/ may be a link into a cache folder; every stage keys its stamp on input content
BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: all test test-checks test-image lint model-test sim synth pack pnr full clean
all: test

# checks that run beside synthesis in make test; unit makefiles add theirs
CHECK_TARGETS := lint model-test sim

include $(sort $(wildcard mk/*.mk))

# continuous integration: lint, model tests, unit benches, short top-level
# cases and planted faults, beside synthesis and pack
test:
	@$(MAKE) --no-print-directory -j2 test-checks test-image

test-checks:
	@$(MAKE) --no-print-directory $(CHECK_TARGETS)

test-image:
	@$(MAKE) --no-print-directory synth pack

sim: rx-tb sim-common sim-phy idft-tb lane-dev

# every result, from committed files alone
full: test sim-full sim-faults sim-holds sim-mix sim-long coverage netlist-sim four-state release-selftest \
  idft-pnr lane-timing rx-pnr txctrl-pnr pnr-seeds

clean:
	rm -rf $(BUILD)/*
