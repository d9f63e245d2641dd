TOP_BUILD ?= $(BUILD)/top
TOP_CASES := tests/cases/top
SIM_JOBS ?= 2
SIM_TIMEOUT ?= 1200
SIM_FULL_TIMEOUT ?= 7200
SIM_OPTIONS ?=

.PHONY: sim sim-build sim-full sim-selftest top-cases top-cases-check

VERILATE := verilator --cc --exe --build --timing -O2 -j $(SIM_JOBS) --prefix Vtop \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2

TOP_SOURCES := $(FILES_F) $(RTL_SOURCES) $(RTL_TREE) $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)
TOP_SIM_KEY := $(call content_key,$(TOP_SOURCES) tb/top/harness.cpp,$(VERILATE))
REPLAY_KEY := $(call content_key,tb/top/link_replay.sv rtl/ctrl/spi_slave.sv tb/top/harness.cpp,$(VERILATE))

# design under test
$(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop:
	@rm -rf $(TOP_BUILD)/deprec-* && mkdir -p $(@D)
	@start=$$(date +%s); \
	$(VERILATE) --top-module deprec_top -y sim/ecp5 -f $(FILES_F) \
	  -Mdir $(@D) $(CURDIR)/tb/top/harness.cpp -o Vtop > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }; \
	echo "top testbench build: $$(( $$(date +%s) - start )) s"

sim-build: $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop

# stand-in that replays a recorded link, to check the checker
$(TOP_BUILD)/replay-$(REPLAY_KEY)/Vtop:
	@rm -rf $(TOP_BUILD)/replay-* && mkdir -p $(@D)
	$(VERILATE) --top-module link_replay tb/top/link_replay.sv rtl/ctrl/spi_slave.sv \
	  -Mdir $(@D) $(CURDIR)/tb/top/harness.cpp -o Vtop > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

REPLAY_RUN := $(TOP_BUILD)/run-replay
REPLAY_WORDS = $(shell awk '/^replay_words/ {print $$2}' $(TOP_CASES)/replay/case.txt)

# a clean replay must pass and one flipped bit must fail
sim-selftest: $(TOP_BUILD)/replay-$(REPLAY_KEY)/Vtop
	@mkdir -p $(REPLAY_RUN)/clean $(REPLAY_RUN)/flipped
	@$< --case $(TOP_CASES)/replay --out $(REPLAY_RUN)/clean --tail-us 5 \
	  +words=$(TOP_CASES)/replay/replay_words.hex +count=$(REPLAY_WORDS)
	@$(PYTHON) tb/top/check.py $(TOP_CASES)/replay $(REPLAY_RUN)/clean
	@$< --case $(TOP_CASES)/replay --out $(REPLAY_RUN)/flipped --tail-us 5 \
	  --corrupt-word 700 +words=$(TOP_CASES)/replay/replay_words.hex +count=$(REPLAY_WORDS)
	@if $(PYTHON) tb/top/check.py $(TOP_CASES)/replay $(REPLAY_RUN)/flipped > $(REPLAY_RUN)/flipped/check.txt \
	  || ! grep -q '^FAIL stream' $(REPLAY_RUN)/flipped/check.txt; then \
	  echo "FAIL: the checker missed a flipped bit"; exit 1; \
	else echo "ok   the checker rejects a link with a flipped bit"; fi

# top-level cases
define run_case
	@mkdir -p $(TOP_BUILD)/run-$(1)
	@start=$$(date +%s); \
	timeout $(2) $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop --case $(TOP_CASES)/$(1) \
	  --out $(TOP_BUILD)/run-$(1) $(SIM_OPTIONS) || { echo "FAIL: simulation of $(1) stopped"; exit 1; }; \
	echo "$(1) simulation: $$(( $$(date +%s) - start )) s"
	$(PYTHON) tb/top/check.py $(TOP_CASES)/$(1) $(TOP_BUILD)/run-$(1)
endef

sim: top-cases-check sim-selftest $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop
	$(call run_case,ci,$(SIM_TIMEOUT))

sim-full: $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop
	$(call run_case,full,$(SIM_FULL_TIMEOUT))

top-cases:
	$(PYTHON) tools/make_top_cases.py

# committed cases must match what the models give today
top-cases-check:
	@rm -rf $(TOP_BUILD)/cases && mkdir -p $(TOP_BUILD)/cases
	@$(PYTHON) tools/make_top_cases.py --out $(TOP_BUILD)/cases replay ci > /dev/null
	@diff -rq $(TOP_CASES)/replay $(TOP_BUILD)/cases/replay && diff -rq $(TOP_CASES)/ci $(TOP_BUILD)/cases/ci \
	  && echo "ok   committed top-level cases match the models" \
	  || { echo "FAIL: tests/cases/top is stale, run make top-cases"; exit 1; }
