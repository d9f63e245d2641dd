RX_BUILD := $(BUILD)/rx
RX_RTL := rtl/rx/rx_pkg.sv rtl/rx/rx_align.sv rtl/rx/rx_framer.sv rtl/rx/rx_crc.sv rtl/rx/rx_header.sv \
          rtl/rx/rx_splitter.sv rtl/rx/rx_lane_writer.sv rtl/rx/rx_core.sv
RX_TB := tb/rx/rx_core_tb.sv
RX_SEEDS ?= 1 2
RX_PNR_SEEDS ?= 1 2 3
RX_PNR_NEED ?= 2
RX_PNR_FREQ ?= 207

rx_hash = $(shell cat $(1) | sha1sum | cut -c1-16)

.PHONY: rx-lint rx-tb rx-tb-icarus rx-synth rx-pnr

rx-lint:
	verilator --lint-only -Wall --top-module rx_core $(RX_RTL)

# simulator binary, rebuilt when any source changes
RX_SIM_STAMP := $(RX_BUILD)/sim-$(call rx_hash,$(RX_RTL) $(RX_TB))
$(RX_SIM_STAMP):
	rm -rf $(RX_BUILD)/verilator $(RX_BUILD)/sim-*
	mkdir -p $(RX_BUILD)
	verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -O2 --top-module rx_core_tb \
	  -Mdir $(RX_BUILD)/verilator -o rx_core_tb $(RX_RTL) $(RX_TB)
	touch $@

rx-tb: $(RX_SIM_STAMP)
	for seed in $(RX_SEEDS); do \
	  $(PYTHON) tb/rx/rx_cases.py --sim $(RX_BUILD)/verilator/rx_core_tb --work $(RX_BUILD)/cases-$$seed \
	    --seed $$seed || exit 1; \
	done

# four-state run of the same cases
rx-tb-icarus:
	mkdir -p $(RX_BUILD)
	iverilog -g2012 -o $(RX_BUILD)/rx_core_tb.vvp -s rx_core_tb $(RX_RTL) $(RX_TB)
	$(PYTHON) tb/rx/rx_cases.py --sim "vvp -n $(RX_BUILD)/rx_core_tb.vvp" --work $(RX_BUILD)/icarus --seed 1 \
	  --case header_rules

RX_SYNTH_STAMP := $(RX_BUILD)/synth-$(call rx_hash,$(RX_RTL))
$(RX_SYNTH_STAMP):
	mkdir -p $(RX_BUILD)
	cd $(RX_BUILD) && TMPDIR=/tmp yosys -q -l synth.log -p "read_slang $(addprefix $(CURDIR)/,$(RX_RTL)) --top rx_core; \
	  synth_ecp5 -top rx_core -json rx_core.json; tee -o utilization.txt stat"
	touch $@

rx-synth: $(RX_SYNTH_STAMP)

# out-of-context timing of rx_core alone, one nextpnr per seed side by side.
# every seed runs to the end with its report, and the summary decides
rx-pnr: $(RX_SYNTH_STAMP)
	rm -f $(RX_BUILD)/pnr-* $(RX_BUILD)/plant-*
	for seed in $(RX_PNR_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(RX_BUILD)/rx_core.json \
	      --freq $(RX_PNR_FREQ) --seed $$seed --timing-allow-fail --report $(RX_BUILD)/pnr-$$seed.json \
	      --log $(RX_BUILD)/pnr-$$seed.log > /dev/null 2>&1; echo $$? > $(RX_BUILD)/pnr-$$seed.status ) & \
	done; wait
	$(PYTHON) tb/rx/pnr_summary.py $(addprefix $(RX_BUILD)/pnr-,$(RX_PNR_SEEDS)) \
	  --target $(RX_PNR_FREQ) --need $(RX_PNR_NEED)

	# the first seed with a planted hold violation must fail
	for ext in log json status; do cp $(RX_BUILD)/pnr-$(firstword $(RX_PNR_SEEDS)).$$ext $(RX_BUILD)/plant-hold.$$ext; done
	echo "Info: 1 Hold/min time violations (showing 10 worst paths):" >> $(RX_BUILD)/plant-hold.log
	! $(PYTHON) tb/rx/pnr_summary.py $(RX_BUILD)/plant-hold --target $(RX_PNR_FREQ) --need 0 \
	  > $(RX_BUILD)/plant-hold.txt
	grep -q "^FAIL: plant-hold hold" $(RX_BUILD)/plant-hold.txt
