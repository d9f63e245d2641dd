TOP_BUILD ?= $(BUILD)/top
TOP_CASES := tests/cases/top
SIM_JOBS ?= 2
SIM_TIMEOUT ?= 1200
SIM_FULL_TIMEOUT ?= 7200
SIM_OPTIONS ?=

.PHONY: sim sim-build sim-full sim-faults sim-holds sim-selftest top-cases top-cases-check

VERILATE := verilator --cc --exe --build --timing -O2 -j $(SIM_JOBS) --prefix Vtop \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2

TOP_SOURCES := $(FILES_F) $(RTL_SOURCES) $(RTL_TREE) $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)
TOP_SIM_KEY := $(call content_key,$(TOP_SOURCES) tb/top/deprec_bench.sv tb/top/harness.cpp,$(VERILATE))
REPLAY_KEY := $(call content_key,tb/top/link_replay.sv rtl/ctrl/spi_slave.sv tb/top/harness.cpp,$(VERILATE))

# design under test, inside a wrapper with the same pins that can hold a lane
# and record the transmitter
$(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop:
	@rm -rf $(TOP_BUILD)/deprec-* && mkdir -p $(@D)
	@start=$$(date +%s); \
	$(VERILATE) --top-module deprec_bench -y sim/ecp5 -f $(FILES_F) tb/top/deprec_bench.sv \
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
	  +words=$(TOP_CASES)/replay/replay_words.hex +count=$(REPLAY_WORDS) > $(REPLAY_RUN)/clean/sim.txt 2>&1
	@$(PYTHON) tb/top/check.py $(TOP_CASES)/replay $(REPLAY_RUN)/clean
	@$< --case $(TOP_CASES)/replay --out $(REPLAY_RUN)/flipped --tail-us 5 \
	  --corrupt-word 700 +words=$(TOP_CASES)/replay/replay_words.hex +count=$(REPLAY_WORDS) \
	  > $(REPLAY_RUN)/flipped/sim.txt 2>&1
	@if $(PYTHON) tb/top/check.py $(TOP_CASES)/replay $(REPLAY_RUN)/flipped > $(REPLAY_RUN)/flipped/check.txt \
	  || ! grep -q '^FAIL stream' $(REPLAY_RUN)/flipped/check.txt; then \
	  echo "FAIL: the checker missed a flipped bit"; exit 1; \
	else echo "ok   the checker rejects a link with a flipped bit"; fi

# top-level cases, then every fault planted in the case must be caught
define run_case
	@mkdir -p $(TOP_BUILD)/run-$(1)
	@start=$$(date +%s); \
	timeout $(2) $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop --case $(3)/$(1) \
	  --out $(TOP_BUILD)/run-$(1) $(SIM_OPTIONS) > $(TOP_BUILD)/run-$(1)/sim.txt 2>&1 \
	  || { tail -5 $(TOP_BUILD)/run-$(1)/sim.txt; echo "FAIL: simulation of $(1) stopped"; exit 1; }; \
	echo "$(1) simulation: $$(( $$(date +%s) - start )) s"
	$(PYTHON) tb/top/check.py $(3)/$(1) $(TOP_BUILD)/run-$(1)
	@for plant in $$(awk '$$1 == "plant" {print $$2}' $(3)/$(1)/case.txt); do \
	  $(PYTHON) tb/top/check.py $(3)/$(1) $(TOP_BUILD)/run-$(1) --plant $$plant \
	    > $(TOP_BUILD)/run-$(1)/plant-$$plant.txt; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL' $(TOP_BUILD)/run-$(1)/plant-$$plant.txt; then \
	    echo "FAIL: planted $$plant in $(1) was not caught"; exit 1; fi; \
	  echo "ok   planted $$plant in $(1) is caught"; \
	done
endef

TOP_CI_CASES := ci sync_miss resets clip_switch end_queue

# cases too large to commit, written from the generator at run time
RUN_CASES := $(TOP_BUILD)/run-cases
RUN_CI_CASES := registers reset_rx reset_core reset_tx reset_pin sync_limit clock_loss
RUN_CI_CASES += renumber tx_reopen tx_reopen_idle tx_reopen_flags start_drop
RUN_CI_CASES += framing_loss rx_release cut_symbols clock_restart spi_reset
RUN_CI_CASES += core_reopen core_reopen_early core_reopen_late

# a forced tx_symbol_end_valid inside the transmit reset of the reset_tx case
PORT_PLANT_NS := 243000

sim: top-cases-check sim-selftest $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop
	$(call run_case,ci,$(SIM_TIMEOUT),$(TOP_CASES))
	$(call run_case,sync_miss,$(SIM_TIMEOUT),$(TOP_CASES))
	$(call run_case,resets,$(SIM_TIMEOUT),$(TOP_CASES))
	$(call run_case,clip_switch,$(SIM_TIMEOUT),$(TOP_CASES))
	$(call run_case,end_queue,$(SIM_TIMEOUT),$(TOP_CASES))
	@rm -rf $(RUN_CASES) && $(PYTHON) tools/make_top_cases.py --out $(RUN_CASES) $(RUN_CI_CASES) > /dev/null
	$(call run_case,registers,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,reset_rx,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,reset_core,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,reset_tx,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,reset_pin,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,sync_limit,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,clock_loss,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,renumber,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,tx_reopen,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,tx_reopen_idle,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,tx_reopen_flags,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,start_drop,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,framing_loss,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,rx_release,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,cut_symbols,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,clock_restart,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,spi_reset,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,core_reopen,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,core_reopen_early,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,core_reopen_late,$(SIM_TIMEOUT),$(RUN_CASES))
	@run=$(TOP_BUILD)/run-plant-port; rm -rf $$run && mkdir -p $$run; \
	timeout $(SIM_TIMEOUT) $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop --case $(RUN_CASES)/reset_tx \
	  --out $$run +plant_port_ns=$(PORT_PLANT_NS) > $$run/sim.txt 2>&1 || { echo "FAIL: port plant run stopped"; exit 1; }; \
	$(PYTHON) tb/top/check.py $(RUN_CASES)/reset_tx $$run > $$run/check.txt; \
	if grep -q '^FAIL transfers taken by a port in reset: [1-9]' $$run/check.txt; then \
	  echo "ok   a transfer planted in a tx reset is caught"; \
	else echo "FAIL: a transfer planted in a tx reset went unseen"; exit 1; fi

sim-full: $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop
	$(call run_case,full,$(SIM_FULL_TIMEOUT),$(TOP_CASES))

# the 1 ms transmit reset is written at run time, because its 31 frames take 5 MB
FAULT_CASES := $(TOP_BUILD)/fault-cases
LATE_OUTPUT_BANKS := tx_phy.eclk_sync_upper tx_phy.eclk_sync_lower
LATE_INPUT_BANKS := rx_phy.eclk_sync_upper rx_phy.eclk_sync_lower

# a late output bank must break the link, which shows that the forced start
# reaches the pins; the input banks are reported as they come out
sim-faults: $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop
	@rm -rf $(FAULT_CASES) && $(PYTHON) tools/make_top_cases.py --out $(FAULT_CASES) tx_hold
	$(call run_case,tx_hold,$(SIM_FULL_TIMEOUT),$(FAULT_CASES))
	@$(PYTHON) tools/make_top_cases.py --out $(FAULT_CASES) tx_hold_lost > /dev/null
	$(call run_case,tx_hold_lost,$(SIM_FULL_TIMEOUT),$(FAULT_CASES))
	@for bank in $(LATE_OUTPUT_BANKS) $(LATE_INPUT_BANKS); do \
	  run=$(TOP_BUILD)/run-late-$$bank; mkdir -p $$run; start=$$(date +%s); \
	  timeout $(SIM_TIMEOUT) $< --case $(TOP_CASES)/ci --out $$run +ECLKSYNCB_LATE=$$bank > $$run/sim.txt \
	    || { echo "FAIL: simulation with $$bank late stopped"; exit 1; }; \
	  $(PYTHON) tb/top/check.py $(TOP_CASES)/ci $$run > $$run/check.txt; status=$$?; \
	  case $$status in \
	    0) outcome="passes" ;; \
	    1) outcome="fails, first: $$(grep -m1 '^FAIL' $$run/check.txt | cut -c6-)" ;; \
	    *) echo "FAIL: the checker stopped on the run with $$bank late"; exit 1 ;; \
	  esac; \
	  echo "late start of $$bank: ci case $$outcome ($$(( $$(date +%s) - start )) s)"; \
	  case " $(LATE_OUTPUT_BANKS) " in *" $$bank "*) \
	    [ $$status -eq 1 ] || { echo "FAIL: a late output bank went unseen"; exit 1; } ;; esac; \
	done

# rx and core soft resets held for over 1 ms at full load, written at run time
HOLD_CASES := $(TOP_BUILD)/hold-cases

sim-holds: $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop
	@rm -rf $(HOLD_CASES) && $(PYTHON) tools/make_top_cases.py --out $(HOLD_CASES) rx_hold core_hold > /dev/null
	$(call run_case,rx_hold,$(SIM_FULL_TIMEOUT),$(HOLD_CASES))
	$(call run_case,core_hold,$(SIM_FULL_TIMEOUT),$(HOLD_CASES))

# one lane at a sustained legal mix for 20 symbols, written at run time
MIX_CASES := $(TOP_BUILD)/mix-cases

.PHONY: sim-mix
sim-mix: $(TOP_BUILD)/deprec-$(TOP_SIM_KEY)/Vtop
	@rm -rf $(MIX_CASES) && $(PYTHON) tools/make_top_cases.py --out $(MIX_CASES) sustained_mix > /dev/null
	$(call run_case,sustained_mix,$(SIM_FULL_TIMEOUT),$(MIX_CASES))

top-cases:
	$(PYTHON) tools/make_top_cases.py

# committed cases must match what the models give today
top-cases-check:
	@rm -rf $(TOP_BUILD)/cases && mkdir -p $(TOP_BUILD)/cases
	@$(PYTHON) tools/make_top_cases.py --out $(TOP_BUILD)/cases replay $(TOP_CI_CASES) > /dev/null
	@for case in replay $(TOP_CI_CASES); do \
	  diff -rq $(TOP_CASES)/$$case $(TOP_BUILD)/cases/$$case \
	    || { echo "FAIL: tests/cases/top/$$case is stale, run make top-cases"; exit 1; }; \
	done; echo "ok   committed top-level cases match the models"
