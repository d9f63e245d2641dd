RELEASE_DIR ?= $(BUILD)/release
RELEASE_CASES ?= tests/cases/top
RELEASE_JOBS ?= 2
RELEASE_TIMEOUT ?= 900
RELEASE_SOURCES = $(sort $(shell find rtl -name '*.sv' -o -name '*.svh'))

.PHONY: coverage netlist-sim four-state release-selftest

# this file is read before mk/top.mk, so names from there are used in recipes only
RELEASE_VERILATE := verilator --cc --exe --build --timing -O2 -j $(RELEASE_JOBS) --prefix Vtop \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2

# line coverage of the top-level testbench
COVERAGE_DIR := $(RELEASE_DIR)/coverage
COVERAGE_MINIMUM ?= 90
COVERAGE_KEY := $(call content_key,$(FILES_F) $(RTL_SOURCES) $(RTL_TREE) $(wildcard sim/ecp5/*.v) \
  tb/top/deprec_bench.sv tb/top/harness.cpp tb/release/coverage_dump.sv tb/release/coverage_write.cpp,$(RELEASE_VERILATE) --coverage-line)
COVERAGE_SIM := $(COVERAGE_DIR)/build-$(COVERAGE_KEY)/Vtop

$(COVERAGE_SIM):
	@rm -rf $(COVERAGE_DIR)/build-* && mkdir -p $(@D)
	@start=$$(date +%s); \
	$(RELEASE_VERILATE) --coverage-line --top-module deprec_bench -y sim/ecp5 -f $(FILES_F) \
	  tb/top/deprec_bench.sv tb/release/coverage_dump.sv -Mdir $(@D) $(CURDIR)/tb/top/harness.cpp \
	  $(CURDIR)/tb/release/coverage_write.cpp -o Vtop > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; echo "FAIL: coverage testbench build"; exit 1; }; \
	echo "coverage testbench build: $$(( $$(date +%s) - start )) s"

# a case whose checker fails still counts, because make sim judges the cases
coverage: $(COVERAGE_SIM)
	@test -n "$(TOP_CI_CASES)" || { echo "FAIL: no top-level cases named in mk/top.mk"; exit 1; }
	@rm -rf $(COVERAGE_DIR)/run-* $(COVERAGE_DIR)/cases
	@$(PYTHON) tools/make_top_cases.py --out $(COVERAGE_DIR)/cases $(RUN_CI_CASES) > /dev/null
	@for case in $(TOP_CI_CASES) $(RUN_CI_CASES); do \
	  run=$(COVERAGE_DIR)/run-$$case; mkdir -p $$run; start=$$(date +%s); \
	  cases=$(RELEASE_CASES); [ -d $$cases/$$case ] || cases=$(COVERAGE_DIR)/cases; \
	  timeout $(RELEASE_TIMEOUT) $< --case $$cases/$$case --out $$run \
	    +verilator+coverage+file+$$run/coverage.dat > $$run/sim.txt 2>&1 \
	    || { tail -5 $$run/sim.txt; echo "FAIL: coverage run of $$case stopped"; exit 1; }; \
	  $(PYTHON) tb/top/check.py $$cases/$$case $$run > $$run/check.txt; status=$$?; \
	  [ $$status -le 1 ] || { cat $$run/check.txt; echo "FAIL: checker stopped on $$case"; exit 1; }; \
	  echo "$$case: $$(tail -1 $$run/check.txt) ($$(( $$(date +%s) - start )) s)"; \
	done
	@$(PYTHON) tools/coverage_report.py $(COVERAGE_DIR)/run-*/coverage.dat \
	  --sources $(RELEASE_SOURCES) --exclusions tb/release/coverage_exclusions.txt \
	  --minimum $(COVERAGE_MINIMUM) > $(COVERAGE_DIR)/coverage.txt; status=$$?; \
	cat $(COVERAGE_DIR)/coverage.txt; exit $$status

# netlist smoke test: the synth_ecp5 netlist in the top-level testbench
NETLIST_DIR := $(RELEASE_DIR)/netlist
NETLIST_CASE ?= ci
NETLIST_PLANT ?= llr:1
YOSYS_CELLS = $(shell yosys-config --datdir)
NETLIST_MODELS := tb/release/netlist_cells.v tb/release/DP16KD.v tb/release/MULT18X18D.v \
  $(wildcard sim/ecp5/*.v)
NETLIST_JOBS ?= 4
NETLIST_VERILATE := verilator --cc --exe --build --timing -O2 -j $(NETLIST_JOBS) --prefix Vtop \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1
NETLIST_KEY := $(call content_key,$(NETLIST_MODELS) tb/release/netlist_bench.sv tb/top/harness.cpp,$(SYNTH_KEY) $(NETLIST_VERILATE))
NETLIST_SIM := $(NETLIST_DIR)/build-$(NETLIST_KEY)/Vtop

# yosys's own models cover the logic cells, and the project's cover the rest
$(NETLIST_SIM): | $(SYNTH_STAMP)
	@rm -rf $(NETLIST_DIR)/build-* && mkdir -p $(@D)
	yosys -q -p "read_json $(SYNTH_DIR)/$(FLOW_TOP).json; write_verilog -noattr $(@D)/$(FLOW_TOP)_netlist.v"
	@start=$$(date +%s); \
	$(NETLIST_VERILATE) --top-module deprec_bench -I$(YOSYS_CELLS)/ecp5 -v $(YOSYS_CELLS)/simcells.v \
	  $(@D)/$(FLOW_TOP)_netlist.v tb/release/netlist_bench.sv $(NETLIST_MODELS) -Mdir $(@D) $(CURDIR)/tb/top/harness.cpp -o Vtop \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; echo "FAIL: netlist testbench build"; exit 1; }; \
	echo "netlist testbench build: $$(( $$(date +%s) - start )) s"

# the same case must pass exactly and fail once an LLR bit of it is flipped
netlist-sim: $(NETLIST_SIM)
	@run=$(NETLIST_DIR)/run-$(NETLIST_CASE); rm -rf $$run && mkdir -p $$run; start=$$(date +%s); \
	timeout $(RELEASE_TIMEOUT) $< --case $(RELEASE_CASES)/$(NETLIST_CASE) --out $$run > $$run/sim.txt 2>&1 \
	  || { tail -5 $$run/sim.txt; echo "FAIL: netlist simulation of $(NETLIST_CASE) stopped"; exit 1; }; \
	echo "netlist $(NETLIST_CASE) simulation: $$(( $$(date +%s) - start )) s"; \
	$(PYTHON) tb/top/check.py $(RELEASE_CASES)/$(NETLIST_CASE) $$run --netlist || exit 1; \
	$(PYTHON) tb/top/check.py $(RELEASE_CASES)/$(NETLIST_CASE) $$run --netlist --plant $(NETLIST_PLANT) > $$run/plant.txt; \
	status=$$?; if [ $$status -ne 1 ] || ! grep -q '^FAIL' $$run/plant.txt; then \
	  echo "FAIL: planted $(NETLIST_PLANT) in the netlist run was not caught"; exit 1; fi; \
	echo "ok   planted $(NETLIST_PLANT) in the netlist run is caught"

# four-state run of the whole image in Icarus, from a yosys-written RTL netlist
# because Icarus can't parse the IDFT tables or the engine
FOUR_STATE_DIR := $(RELEASE_DIR)/four-state
FOUR_STATE_TIMEOUT ?= 600
FOUR_STATE_MODELS := $(wildcard sim/ecp5/*.v)
FOUR_STATE_KEY := $(call content_key,$(FILES_F) $(RTL_SOURCES) $(RTL_TREE) $(FOUR_STATE_MODELS) \
  tb/release/four_state_tb.sv,$(YOSYS_VERSION))
FOUR_STATE_RUN := $(FOUR_STATE_DIR)/$(FOUR_STATE_KEY)

$(FOUR_STATE_RUN)/four_state.vvp:
	@rm -rf $(FOUR_STATE_DIR)/* && mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -v $(YOSYS_CELLS)/ecp5/cells_bb.v -f $(FILES_F) --top $(FLOW_TOP); \
	  hierarchy -check -top $(FLOW_TOP); proc; bwmuxmap; opt_clean; write_verilog -noattr $(@D)/$(FLOW_TOP)_rtl.v"
	iverilog -g2012 -o $@ -s four_state_tb tb/release/four_state_tb.sv $(@D)/$(FLOW_TOP)_rtl.v $(FOUR_STATE_MODELS)

four-state: $(FOUR_STATE_RUN)/four_state.vvp
	@timeout $(FOUR_STATE_TIMEOUT) vvp -n $< > $(FOUR_STATE_RUN)/run.txt 2>&1 \
	  || { tail -5 $(FOUR_STATE_RUN)/run.txt; echo "FAIL: four-state run stopped"; exit 1; }
	@cat $(FOUR_STATE_RUN)/run.txt
	@grep -q '^four-state: 0 unknown events' $(FOUR_STATE_RUN)/run.txt && ! grep -q '^FAIL' $(FOUR_STATE_RUN)/run.txt

# each check fails once on a bad input
SELFTEST_RUN := $(RELEASE_DIR)/selftest
POINT = printf "C '\001f\002rtl/common/sync_bit.sv\001l\00212\001t\002line\001S\00212\001h\002TOP' $(1)\n"

define expect_status
	@$(PYTHON) tools/coverage_report.py $(SELFTEST_RUN)/$(1).dat --sources rtl/common/sync_bit.sv \
	  --exclusions $(SELFTEST_RUN)/$(2) > $(SELFTEST_RUN)/$(1).txt 2>&1; status=$$?; \
	if [ $$status -ne $(3) ]; then cat $(SELFTEST_RUN)/$(1).txt; echo "FAIL: coverage report, $(4), exit $$status"; exit 1; fi; \
	echo "ok   coverage report, $(4) (exit $$status)"
endef

# the flow checks, with the SPI route bounds, and the SPI reset bench
release-selftest: flow-selftest sim-ctrl

release-selftest: $(FOUR_STATE_RUN)/four_state.vvp
	@rm -rf $(SELFTEST_RUN) && mkdir -p $(SELFTEST_RUN)
	@touch $(SELFTEST_RUN)/none.txt
	@printf 'rtl/common/sync_bit.sv: chain <= {chain[STAGES-2:0], d} ;\n  reason\n' > $(SELFTEST_RUN)/stale.txt
	@{ echo '# SystemC::Coverage-3'; $(call POINT,5); } > $(SELFTEST_RUN)/hit.dat
	@{ echo '# SystemC::Coverage-3'; $(call POINT,0); } > $(SELFTEST_RUN)/unhit.dat
	@{ echo '# SystemC::Coverage-3'; $(call POINT,5); echo 'C broken'; } > $(SELFTEST_RUN)/broken.dat
	$(call expect_status,hit,none.txt,0,every line hit)
	$(call expect_status,unhit,none.txt,1,a file below the minimum)
	$(call expect_status,hit,stale.txt,1,an exclusion that matches no line)
	$(call expect_status,broken,none.txt,2,an unparsed line)
	@sed -E "s/(\\\\ctrl\.regs\.irq_n  <= )1'h1;/\11'hx;/" $(FOUR_STATE_RUN)/$(FLOW_TOP)_rtl.v > $(SELFTEST_RUN)/planted.v
	@test $$(diff $(FOUR_STATE_RUN)/$(FLOW_TOP)_rtl.v $(SELFTEST_RUN)/planted.v | grep -c '^>') -eq 1 \
	  || { echo "FAIL: four-state plant site not found once"; exit 1; }
	@iverilog -g2012 -o $(SELFTEST_RUN)/planted.vvp -s four_state_tb tb/release/four_state_tb.sv \
	  $(SELFTEST_RUN)/planted.v $(FOUR_STATE_MODELS)
	@timeout $(FOUR_STATE_TIMEOUT) vvp -n $(SELFTEST_RUN)/planted.vvp > $(SELFTEST_RUN)/planted.txt 2>&1; \
	if grep -q '^FAIL irq_n' $(SELFTEST_RUN)/planted.txt && ! grep -q '^four-state: 0 unknown' $(SELFTEST_RUN)/planted.txt; \
	then echo "ok   four-state run reports irq_n with its reset value unknown"; \
	else cat $(SELFTEST_RUN)/planted.txt; echo "FAIL: four-state run missed an unknown irq_n"; exit 1; fi
