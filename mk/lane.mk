LANE_BUILD := $(BUILD)/lane
LANE_RTL := rtl/lane/lane_pkg.sv rtl/lane/lane_tables.sv rtl/lane/lane_front.sv \
            rtl/lane/lane_estimator.sv rtl/lane/lane_divider.sv rtl/lane/lane_demapper.sv \
            rtl/lane/lane_writer.sv rtl/lane/lane.sv
LANE_TB := tb/lane_dev/idft_standin.sv tb/lane_dev/tb_lane.sv tb/lane_dev/tb_demapper.sv \
           tb/lane_dev/tb_lane_pair.sv
LANE_TIMING_STANDIN := tb/lane_dev/idft_timing_standin.sv
LANE_CASES ?= directed:0:1 closing:1:2 directed:3:3 directed:2:4 \
              directed:2:5:+refuse_open=6 directed:1:6:+latency=30000 directed:3:7:+cut_period=3000 \
              directed:0:8:+hold_last=1
LANE_PAIR_CASES ?= 0:11:1:12 0:13:1:13:+lockstep=1:+hold_last=1
LANE_PNR_FREQ ?= 120
LANE_PNR_SEEDS ?= 1 2 3
LANE_PNR_NEEDED ?= 2
LANE_MODEL := model/backend.py model/correction.py model/lane.py model/idft.py model/frame.py \
              model/stimulus.py model/link_out.py model/top.py tb/lane_dev/gen_case.py \
              tb/lane_dev/gen_demapper.py tb/lane_dev/pair_demapper_time.py tools/latency_model.py

lane_hash = $(shell cat $(1) | sha1sum | cut -c1-16)

.PHONY: lane-lint lane-tables-check lane-dev lane-correction lane-timing

# the lane with its own divider, the lane that shares one, and the shared divider, whose
# table package also serves the front end and the estimator
lane-lint:
	verilator --lint-only -Wall --top-module lane tb/lane_dev/lint.vlt $(LANE_RTL) $(LANE_TIMING_STANDIN)
	verilator --lint-only -Wall --top-module lane -GSHARED_DIVIDER=1 tb/lane_dev/lint.vlt $(LANE_RTL) \
	  $(LANE_TIMING_STANDIN)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lane_divider -GPORTS=2 \
	  rtl/lane/lane_tables.sv rtl/lane/lane_divider.sv

# the committed table package must be what the generator writes from the model
lane-tables-check:
	@mkdir -p $(LANE_BUILD)
	$(PYTHON) tools/gen_correction.py rtl --out $(LANE_BUILD)/lane_tables.sv
	cmp $(LANE_BUILD)/lane_tables.sv rtl/lane/lane_tables.sv

LANE_SIM_STAMP := $(LANE_BUILD)/sim-$(call lane_hash,$(LANE_RTL) $(LANE_TB))
$(LANE_SIM_STAMP):
	rm -rf $(LANE_BUILD)/verilator $(LANE_BUILD)/verilator-demapper $(LANE_BUILD)/verilator-pair \
	  $(LANE_BUILD)/sim-*
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane \
	  -Mdir $(LANE_BUILD)/verilator -o tb_lane $(LANE_RTL) tb/lane_dev/idft_standin.sv tb/lane_dev/tb_lane.sv
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_demapper \
	  -Mdir $(LANE_BUILD)/verilator-demapper -o tb_demapper rtl/lane/lane_pkg.sv rtl/lane/lane_tables.sv \
	  rtl/lane/lane_demapper.sv tb/lane_dev/tb_demapper.sv
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane_pair \
	  -Mdir $(LANE_BUILD)/verilator-pair -o tb_lane_pair $(LANE_RTL) tb/lane_dev/idft_standin.sv \
	  tb/lane_dev/tb_lane_pair.sv
	touch $@

LANE_PAIR_RUN := $(LANE_BUILD)/verilator-pair/tb_lane_pair
LANE_RUN = $(LANE_BUILD)/verilator/tb_lane +records=$(1)/records.hex +expected=$(2) \
  +results=$(1)/results.hex +inputs=$(1)/inputs.hex $$(cat $(1)/plusargs.txt)

# every case against the model, three of them with dropped or cut users, then one planted
# mismatch and one interleaving limit below the stand-in's that must fail; then the demapper
# alone on corner factors, with one planted mismatch; then two lanes on one shared divider,
# with one planted mismatch and two wait limits below the worst waits that must fail, and the
# pair's demapper time against the symbol period and against a lowered limit that must fail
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
	for item in $(LANE_PAIR_CASES); do \
	  set -- $$(echo $$item | tr : ' '); first=$(LANE_BUILD)/pair-$$1-$$2; second=$(LANE_BUILD)/pair-$$3-$$4; \
	  echo "lane-dev: shared divider, lanes $$1 and $$3, seeds $$2 and $$4 $$5 $$6"; \
	  $(PYTHON) tb/lane_dev/gen_case.py $$first --lane $$1 --seed $$2 || exit 1; \
	  $(PYTHON) tb/lane_dev/gen_case.py $$second --lane $$3 --seed $$4 || exit 1; \
	  $(LANE_PAIR_RUN) +case0=$$first +case1=$$second +verilator+seed+$$2 $$5 $$6 || exit 1; \
	done
	set -- $$(echo $(firstword $(LANE_PAIR_CASES)) | tr : ' '); \
	  first=$(LANE_BUILD)/pair-$$1-$$2; second=$(LANE_BUILD)/pair-$$3-$$4; \
	  sed '40s/^./f/' $$second/expected.hex > $$second/planted.hex; \
	  $(LANE_PAIR_RUN) +case0=$$first +case1=$$second +expected1=$$second/planted.hex \
	    > $$second/planted.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'lane 1: .* mismatches [1-9]' $$second/planted.log; then \
	    echo "lane-dev: FAIL, the planted mismatch behind the shared divider was not caught"; exit 1; \
	  else echo "lane-dev: planted mismatch behind the shared divider caught"; fi
	set -- $$(echo $(lastword $(LANE_PAIR_CASES)) | tr : ' '); \
	  first=$(LANE_BUILD)/pair-$$1-$$2; second=$(LANE_BUILD)/pair-$$3-$$4; \
	  $(LANE_PAIR_RUN) +case0=$$first +case1=$$second $$5 $$6 +wait_limit=32 > $$first/wait.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'longest wait 33 cycles' $$first/wait.log; then \
	    echo "lane-dev: FAIL, a wait of one whole division was not caught"; exit 1; \
	  else echo "lane-dev: wait limit below one division caught"; fi
	set -- $$(echo $(lastword $(LANE_PAIR_CASES)) | tr : ' '); \
	  first=$(LANE_BUILD)/pair-$$1-$$2; second=$(LANE_BUILD)/pair-$$3-$$4; \
	  $(LANE_PAIR_RUN) +case0=$$first +case1=$$second $$5 $$6 +factor_limit=67 > $$first/factor.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q 'after the sums: 68' $$first/factor.log; then \
	    echo "lane-dev: FAIL, factors 68 cycles after the sums were not caught"; exit 1; \
	  else echo "lane-dev: factor limit below two divisions caught"; fi
	$(PYTHON) tb/lane_dev/pair_demapper_time.py
	if $(PYTHON) tb/lane_dev/pair_demapper_time.py --limit 4000 > $(LANE_BUILD)/pair-time-planted.log; then \
	  echo "lane-dev: FAIL, a demapper time over a lowered limit was not caught"; exit 1; \
	else echo "lane-dev: demapper time over a lowered limit caught"; fi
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
	   synth_ecp5 -top lane -json lane.json; tee -o utilization.txt stat; \
	   tee -o resets.txt select -count t:TRELLIS_FF r:SRMODE=ASYNC %i a:src=*idft_timing_standin* %d"
	touch $@

# the lane with the engine stand-in, out of context, one nextpnr per seed side by side; then
# the summary must fail on one planted hold violation and on a target that no seed reaches
LANE_PNR_LOGS := $(foreach seed,$(LANE_PNR_SEEDS),$(LANE_BUILD)/pnr-$(seed).log)
lane-timing: $(LANE_SYNTH_STAMP)
	rm -f $(LANE_BUILD)/pnr-*
	@echo "lane-timing: flip-flops on the reset, stand-in left out: $$(grep -o '[0-9]* objects' $(LANE_BUILD)/resets.txt)"
	for seed in $(LANE_PNR_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(LANE_BUILD)/lane.json \
	    --freq $(LANE_PNR_FREQ) --seed $$seed --timing-allow-fail --report $(LANE_BUILD)/pnr-$$seed.json \
	    --log $(LANE_BUILD)/pnr-$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tb/lane_dev/pnr_summary.py $(LANE_PNR_LOGS) --target $(LANE_PNR_FREQ) --needed $(LANE_PNR_NEEDED)
	cp $(firstword $(LANE_PNR_LOGS)) $(LANE_BUILD)/pnr-planted.log
	cp $(firstword $(LANE_PNR_LOGS:.log=.json)) $(LANE_BUILD)/pnr-planted.json
	echo "Info: 1 Hold/min time violations (showing 10 worst paths):" >> $(LANE_BUILD)/pnr-planted.log
	if $(PYTHON) tb/lane_dev/pnr_summary.py $(LANE_BUILD)/pnr-planted.log --target $(LANE_PNR_FREQ) --needed 0 \
	    > $(LANE_BUILD)/pnr-planted.txt; then \
	  echo "lane-timing: FAIL, a planted hold violation was not caught"; exit 1; \
	else echo "lane-timing: planted hold violation caught"; fi
	if $(PYTHON) tb/lane_dev/pnr_summary.py $(LANE_PNR_LOGS) --target 1000 --needed $(LANE_PNR_NEEDED) \
	    > $(LANE_BUILD)/pnr-unmet.txt; then \
	  echo "lane-timing: FAIL, a target above every seed was not caught"; exit 1; \
	else echo "lane-timing: target above every seed caught"; fi
