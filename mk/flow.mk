FLOW_DIR ?= $(BUILD)/flow
FILES_F ?= flow/files.f
LPF ?= constraints/deprec.lpf
FLOW_TOP ?= deprec_top
DEVICE_OPTIONS := --85k --package CABGA381 --speed 8

.PHONY: lint lint-rtl synth pack pnr pnr-seeds pnr-trial flow-selftest

# content keys: a stage reruns only when the bytes of its inputs change
content_key = $(shell (echo '$(2)'; sha256sum $(1) 2>&1) | sha256sum | cut -c1-16)

# every RTL file is hashed, listed or not, so a stale list cannot hide a change
RTL_SOURCES = $(shell sed -e 's/\#.*//' $(FILES_F) | grep -v -e '^ *[-+]' -e '^ *$$')
RTL_TREE = $(sort $(wildcard rtl/*/*.sv rtl/*/*.svh) flow/files.f)
YOSYS_VERSION := $(shell yosys -V 2>&1)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1 | head -1)

# lint
LINT_DIR := $(FLOW_DIR)/lint
LINT_KEY := $(call content_key,$(FILES_F) $(RTL_SOURCES) $(RTL_TREE) flow/lint.vlt $(wildcard sim/ecp5/*.v sim/ecp5/*.sv),$(FLOW_TOP))

lint: check-pins lint-rtl

lint-rtl: $(LINT_DIR)/done-$(LINT_KEY)

$(LINT_DIR)/done-$(LINT_KEY):
	@mkdir -p $(@D) && rm -f $(@D)/done-*
	@start=$$(date +%s); \
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(FLOW_TOP) -y sim/ecp5 \
	  flow/lint.vlt -f $(FILES_F) || exit 1; \
	echo "lint time: $$(( $$(date +%s) - start )) s"
	touch $@

# synthesis
# a resource over the device can be listed here while the README lists it as
# a known issue; the check then reports it and fails once it fits
SYNTH_KNOWN_MISSES ?=
PACK_KNOWN_MISSES ?=
SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_OPTIONS ?=
SYNTH_KEY := $(call content_key,$(FILES_F) $(RTL_SOURCES) $(RTL_TREE) flow/synth.sh flow/utilization.py flow/known_miss.py,$(FLOW_TOP) $(SYNTH_OPTIONS) $(SYNTH_KNOWN_MISSES) $(YOSYS_VERSION))
SYNTH_STAMP := $(SYNTH_DIR)/done-$(SYNTH_KEY)

synth: flow-selftest $(SYNTH_STAMP)
	@cat $(SYNTH_DIR)/utilization.txt

$(SYNTH_STAMP):
	@mkdir -p $(@D) && rm -f $(@D)/done-*
	@start=$$(date +%s); \
	FILES=$(FILES_F) TOP=$(FLOW_TOP) SYNTH_OPTIONS='$(SYNTH_OPTIONS)' flow/synth.sh $(@D) \
	  || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/runtime.txt
	@echo "synthesis time: $$(cat $(@D)/runtime.txt) s"
	@$(PYTHON) flow/utilization.py $(@D)/stat.json $(@D)/$(FLOW_TOP).json --top $(FLOW_TOP) \
	  $(addprefix --known-miss ,$(SYNTH_KNOWN_MISSES)) \
	  > $(@D)/utilization.txt || { cat $(@D)/utilization.txt; exit 1; }
	touch $@

# pack
PACK_DIR := $(FLOW_DIR)/pack
PACK_KEY := $(call content_key,$(LPF) flow/pack_use.py flow/known_miss.py,$(SYNTH_KEY) $(PACK_KNOWN_MISSES) $(NEXTPNR_VERSION))
PACK_STAMP := $(PACK_DIR)/done-$(PACK_KEY)

pack: $(PACK_STAMP)
	@cat $(PACK_DIR)/use.txt

$(PACK_STAMP): | $(SYNTH_STAMP)
	@mkdir -p $(@D) && rm -f $(@D)/done-*
	@start=$$(date +%s); \
	nextpnr-ecp5 $(DEVICE_OPTIONS) --json $(SYNTH_DIR)/$(FLOW_TOP).json --lpf $(LPF) \
	  --pack-only --report $(@D)/report.json -l $(@D)/pack.log -q || exit 1; \
	echo "pack time: $$(( $$(date +%s) - start )) s"
	@$(PYTHON) flow/pack_use.py $(@D)/report.json $(addprefix --known-miss ,$(PACK_KNOWN_MISSES)) > $(@D)/use.txt \
	  || { cat $(@D)/use.txt; exit 1; }
	touch $@

# place and route
SEED ?= 2
PLACER ?= static
PNR_OPTIONS ?=
# the placer's own threads; routing runs on one core
PNR_THREADS ?= 3
TIMED_CLOCKS ?= core_clk ctrl_clk rx_sclk tx_sclk rx_clk tx_eclk tx_eclk90
# placement regions, each a name prefix and a box, for example lanes[0]:1,1,40,94
FLOORPLAN ?=
# runs that differ only in options need their own folder, for example PNR_TAG=-router2
PNR_TAG ?=
PNR_DIR := $(FLOW_DIR)/pnr-$(PLACER)-seed$(SEED)$(PNR_TAG)
PNR_KEY := $(call content_key,$(LPF) flow/timing.py flow/placement.py flow/preplace.py flow/preroute.py flow/postroute.py flow/crossings.py flow/bitstream.py,$(SYNTH_KEY) $(SEED) $(PLACER) $(PNR_THREADS) $(PNR_OPTIONS) $(TIMED_CLOCKS) $(FLOORPLAN) $(NEXTPNR_VERSION))
PNR_STAMP := $(PNR_DIR)/done-$(PNR_KEY)

pnr: $(PNR_STAMP)
	@cat $(PNR_DIR)/timing.txt

# nextpnr stops with an error when a clock misses, so its status is kept until the report is parsed
$(PNR_STAMP): | $(SYNTH_STAMP)
	@mkdir -p $(@D) && rm -f $(@D)/done-* $(@D)/report.json $(@D)/routed.json $(@D)/placement.* $(@D)/deprec.config
	@start=$$(date +%s); status=0; \
	FLOORPLAN_REGIONS='$(FLOORPLAN)' nextpnr-ecp5 $(DEVICE_OPTIONS) --json $(SYNTH_DIR)/$(FLOW_TOP).json --lpf $(LPF) \
	  --seed $(SEED) --placer $(PLACER) --threads $(PNR_THREADS) --pre-place flow/preplace.py --pre-route flow/preroute.py --post-route flow/postroute.py $(PNR_OPTIONS) \
	  --report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/deprec.config -l $(@D)/pnr.log -q > $(@D)/scripts.txt || status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(@D)/runtime.txt; \
	$(PYTHON) flow/timing.py $(@D)/report.json $(@D)/pnr.log --runtime $(@D)/runtime.txt \
	  $(addprefix --expect ,$(TIMED_CLOCKS)) > $(@D)/timing.txt || status=1; \
	$(PYTHON) flow/crossings.py $(@D)/pnr.log $(@D)/scripts.txt > $(@D)/crossings.txt || status=1; \
	$(PYTHON) flow/bitstream.py $(@D)/deprec.config $(@D)/deprec.bit > $(@D)/bitstream.txt || status=1; \
	[ $$status -eq 0 ] || cat $(@D)/timing.txt $(@D)/crossings.txt $(@D)/bitstream.txt; \
	if [ -f $(@D)/routed.json ]; then \
	  $(PYTHON) flow/placement.py $(@D)/routed.json $(@D)/placement.png > $(@D)/placement.txt \
	    && test $$(stat -c %s $(@D)/placement.png) -lt 204800 || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "place and route failed, log in $(@D)/pnr.log"; exit 1; fi
	touch $@

# Seeds run side by side, each in its own folder, and the table passes when
# the committed seed and at least one other pass. Each run is a full-size
# nextpnr of about 2 GB and, at 4cde758, 4.7 h on one core.
OTHER_SEEDS ?= 11 8 9
SEED_JOBS ?= 4
ALL_SEEDS := $(SEED) $(OTHER_SEEDS)

pnr-seeds: $(SYNTH_STAMP)
	@$(MAKE) --no-print-directory -j$(SEED_JOBS) $(addprefix pnr-seed-,$(ALL_SEEDS))
	@$(PYTHON) flow/seeds.py --committed $(SEED) \
	  $(foreach seed,$(ALL_SEEDS),$(seed)=$(FLOW_DIR)/pnr-$(PLACER)-seed$(seed)$(PNR_TAG)) \
	  > $(FLOW_DIR)/seeds-$(PLACER)$(PNR_TAG).txt; status=$$?; cat $(FLOW_DIR)/seeds-$(PLACER)$(PNR_TAG).txt; exit $$status

# the exit status of each seed is kept for the table
pnr-seed-%:
	@folder=$(FLOW_DIR)/pnr-$(PLACER)-seed$*$(PNR_TAG); mkdir -p $$folder && rm -f $$folder/status; \
	$(MAKE) --no-print-directory pnr SEED=$* > $$folder/make.log 2>&1; echo $$? > $$folder/status

# a trial of the whole flow with named instances emptied, to time the rest of
# the image on the full device while the whole image does not fit
TRIAL_EMPTY ?= lanes[3].lane
TRIAL_SYNTH_DIR := $(FLOW_DIR)/trial-synth
TRIAL_PNR_DIR := $(FLOW_DIR)/trial-pnr-$(PLACER)-seed$(SEED)
TRIAL_KEY := $(call content_key,$(LPF) flow/timing.py flow/placement.py flow/preplace.py flow/preroute.py flow/postroute.py flow/crossings.py,$(SYNTH_KEY) $(TRIAL_EMPTY) $(SEED) $(PLACER) $(PNR_OPTIONS) $(NEXTPNR_VERSION))

pnr-trial: $(TRIAL_PNR_DIR)/done-$(TRIAL_KEY)
	@cat $(TRIAL_PNR_DIR)/timing.txt

$(TRIAL_PNR_DIR)/done-$(TRIAL_KEY):
	@mkdir -p $(TRIAL_SYNTH_DIR) $(@D) && rm -f $(@D)/done-* $(@D)/report.json $(@D)/routed.json $(@D)/placement.*
	FILES=$(FILES_F) TOP=$(FLOW_TOP) SYNTH_OPTIONS='$(SYNTH_OPTIONS)' SYNTH_EMPTY='$(TRIAL_EMPTY)' \
	  flow/synth.sh $(TRIAL_SYNTH_DIR)
	$(PYTHON) flow/utilization.py $(TRIAL_SYNTH_DIR)/stat.json $(TRIAL_SYNTH_DIR)/$(FLOW_TOP).json \
	  --top $(FLOW_TOP) > $(TRIAL_SYNTH_DIR)/utilization.txt || { cat $(TRIAL_SYNTH_DIR)/utilization.txt; exit 1; }
	@start=$$(date +%s); status=0; \
	nextpnr-ecp5 $(DEVICE_OPTIONS) --json $(TRIAL_SYNTH_DIR)/$(FLOW_TOP).json --lpf $(LPF) \
	  --seed $(SEED) --placer $(PLACER) --threads $(PNR_THREADS) --pre-place flow/preplace.py --pre-route flow/preroute.py --post-route flow/postroute.py $(PNR_OPTIONS) --report $(@D)/report.json \
	  --write $(@D)/routed.json -l $(@D)/pnr.log -q > $(@D)/scripts.txt || status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(@D)/runtime.txt; \
	$(PYTHON) flow/timing.py $(@D)/report.json $(@D)/pnr.log --runtime $(@D)/runtime.txt \
	  $(addprefix --expect ,$(TIMED_CLOCKS)) > $(@D)/timing.txt || status=1; \
	$(PYTHON) flow/crossings.py $(@D)/pnr.log $(@D)/scripts.txt > $(@D)/crossings.txt || status=1; \
	if [ -f $(@D)/routed.json ]; then \
	  $(PYTHON) flow/placement.py $(@D)/routed.json $(@D)/placement.png > $(@D)/placement.txt || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then cat $(@D)/timing.txt $(@D)/crossings.txt; echo "trial place and route failed, log in $(@D)/pnr.log"; exit 1; fi
	touch $@

# every parser must reject a bad report once
SELFTEST_DIR := $(FLOW_DIR)/selftest

flow-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(PYTHON) flow/selftest.py $(SELFTEST_DIR)
