LANE_BUILD := $(BUILD)/lane
LANE_RTL := rtl/lane/lane_pkg.sv rtl/lane/lane_tables.sv rtl/lane/lane_front.sv \
            rtl/lane/lane_estimator.sv rtl/lane/lane_divider.sv rtl/lane/lane_demapper.sv \
            rtl/lane/lane_writer.sv rtl/lane/lane.sv
LANE_TB := tb/lane_dev/idft_standin.sv tb/lane_dev/tb_lane.sv tb/lane_dev/tb_demapper.sv
LANE_TIMING_STANDIN := tb/lane_dev/idft_timing_standin.sv
LANE_CASES ?= directed:0:1 closing:1:2 directed:3:3 directed:2:4 \
              directed:2:5:+refuse_open=6 directed:1:6:+latency=30000 directed:3:7:+cut_period=3000 \
              directed:0:8:+hold_last=1
LANE_PNR_FREQ ?= 120
LANE_PNR_SEED ?= 1
LANE_MODEL := model/backend.py model/correction.py model/lane.py model/idft.py model/frame.py \
              model/stimulus.py model/link_out.py model/top.py tb/lane_dev/gen_case.py \
              tb/lane_dev/gen_demapper.py

lane_hash = $(shell cat $(1) | sha1sum | cut -c1-16)

.PHONY: lane-lint lane-tables-check lane-dev lane-correction lane-timing

lane-lint:
	verilator --lint-only -Wall --top-module lane tb/lane_dev/lint.vlt $(LANE_RTL) $(LANE_TIMING_STANDIN)

# the committed table package must be what the generator writes from the model
lane-tables-check:
	@mkdir -p $(LANE_BUILD)
	$(PYTHON) tools/gen_correction.py rtl --out $(LANE_BUILD)/lane_tables.sv
	cmp $(LANE_BUILD)/lane_tables.sv rtl/lane/lane_tables.sv

LANE_SIM_STAMP := $(LANE_BUILD)/sim-$(call lane_hash,$(LANE_RTL) $(LANE_TB))
$(LANE_SIM_STAMP):
	rm -rf $(LANE_BUILD)/verilator $(LANE_BUILD)/verilator-demapper $(LANE_BUILD)/sim-*
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane \
	  -Mdir $(LANE_BUILD)/verilator -o tb_lane $(LANE_RTL) tb/lane_dev/idft_standin.sv tb/lane_dev/tb_lane.sv
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_demapper \
	  -Mdir $(LANE_BUILD)/verilator-demapper -o tb_demapper rtl/lane/lane_pkg.sv rtl/lane/lane_tables.sv \
	  rtl/lane/lane_demapper.sv tb/lane_dev/tb_demapper.sv
	touch $@

LANE_RUN = $(LANE_BUILD)/verilator/tb_lane +records=$(1)/records.hex +expected=$(2) \
  +results=$(1)/results.hex +inputs=$(1)/inputs.hex $$(cat $(1)/plusargs.txt)

# every case against the model, three of them with dropped or cut users, then one planted
# mismatch and one interleaving limit below the stand-in's that must fail; then the demapper
# alone on corner factors, with one planted mismatch
LANE_DEV_STAMP := $(LANE_BUILD)/dev-$(call lane_hash,$(LANE_RTL) $(LANE_TB) $(LANE_MODEL))
$(LANE_DEV_STAMP): $(LANE_SIM_STAMP)
	rm -f $(LANE_BUILD)/dev-*
	for item in $(LANE_CASES); do \
	  set -- $$(echo $$item | tr : ' '); dir=$(LANE_BUILD)/case-$$1-$$2-$$3; \
	  echo "lane-dev: $$item"; \
	  $(PYTHON) tb/lane_dev/gen_case.py $$dir --case $$1 --lane $$2 --seed $$3 || exit 1; \
	  $(call LANE_RUN,$$dir,$$dir/expected.hex) +verilator+seed+$$3 $$4 || exit 1; \
	done
	set -- $$(echo $(firstword $(LANE_CASES)) | tr : ' '); dir=$(LANE_BUILD)/case-$$1-$$2-$$3; \
	  sed '40s/^./f/' $$dir/expected.hex > $$dir/planted.hex; \
	  if $(call LANE_RUN,$$dir,$$dir/planted.hex) > $$dir/planted.log 2>&1; then \
	    echo "lane-dev: FAIL, the planted mismatch was not caught"; exit 1; \
	  else echo "lane-dev: planted mismatch caught"; fi
	set -- $$(echo $(firstword $(LANE_CASES)) | tr : ' '); dir=$(LANE_BUILD)/case-$$1-$$2-$$3; \
	  if $(call LANE_RUN,$$dir,$$dir/expected.hex) +max_active=1 > $$dir/interleave.log 2>&1; then \
	    echo "lane-dev: FAIL, interleaved results were not caught"; exit 1; \
	  else echo "lane-dev: interleaved results caught"; fi
	for seed in 1 2 3; do \
	  dir=$(LANE_BUILD)/demapper-$$seed; echo "lane-dev: demapper corners, seed $$seed"; \
	  $(PYTHON) tb/lane_dev/gen_demapper.py $$dir --seed $$seed || exit 1; \
	  $(LANE_BUILD)/verilator-demapper/tb_demapper +vectors=$$dir $$(cat $$dir/plusargs.txt) || exit 1; \
	done
	dir=$(LANE_BUILD)/demapper-1; mkdir -p $$dir/planted; cp $$dir/users.hex $$dir/beats.hex $$dir/planted/; \
	  sed '7s/^./f/' $$dir/words.hex > $$dir/planted/words.hex; \
	  if $(LANE_BUILD)/verilator-demapper/tb_demapper +vectors=$$dir/planted $$(cat $$dir/plusargs.txt) \
	      > $$dir/planted.log 2>&1; then \
	    echo "lane-dev: FAIL, the planted demapper mismatch was not caught"; exit 1; \
	  else echo "lane-dev: planted demapper mismatch caught"; fi
	touch $@

lane-dev: lane-tables-check $(LANE_DEV_STAMP)

# outside CI, a few minutes on two cores
lane-correction:
	$(PYTHON) tools/gen_correction.py statistics --jobs 2
	$(PYTHON) tools/gen_correction.py rtl

LANE_SYNTH_STAMP := $(LANE_BUILD)/synth-$(call lane_hash,$(LANE_RTL) $(LANE_TIMING_STANDIN))
$(LANE_SYNTH_STAMP):
	rm -f $(LANE_BUILD)/synth-*
	mkdir -p $(LANE_BUILD)
	cd $(LANE_BUILD) && TMPDIR=/tmp yosys -q -l synth.log -p \
	  "read_slang $(addprefix $(CURDIR)/,$(LANE_RTL) $(LANE_TIMING_STANDIN)) --top lane; \
	   synth_ecp5 -top lane -json lane.json; tee -o utilization.txt stat"
	touch $@

# the lane without its engine, out of context, against the 120 MHz target
lane-timing: $(LANE_SYNTH_STAMP)
	rm -f $(LANE_BUILD)/pnr.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(LANE_BUILD)/lane.json \
	  --freq $(LANE_PNR_FREQ) --seed $(LANE_PNR_SEED) --report $(LANE_BUILD)/pnr.json \
	  --log $(LANE_BUILD)/pnr.log > /dev/null 2>&1 || true
	$(PYTHON) tb/lane_dev/pnr_summary.py $(LANE_BUILD)/pnr.json --target $(LANE_PNR_FREQ)
