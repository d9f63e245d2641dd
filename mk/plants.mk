PLANTS_BUILD := $(BUILD)/plants
PLANTS_TABLE := tests/cases/plants/plants.txt
PLANTS_JOBS ?= 2

.PHONY: plants plants-selftest plants-top-ci

CHECK_TARGETS += plants

# every row of the table must be caught by its own check in its own copy
plants: plants-selftest
	$(PYTHON) tools/plant_faults.py run --table $(PLANTS_TABLE) --work $(PLANTS_BUILD) \
	  --jobs $(PLANTS_JOBS) --reuse

# the cheapest check that sees a fault in rtl/top: the top testbench with the
# sync_limit case, which alone writes a sync-loss limit above 1, and the ci case
plants-top-ci: sim-build
	@rm -rf $(RUN_CASES)/sync_limit && $(PYTHON) tools/make_top_cases.py --out $(RUN_CASES) sync_limit > /dev/null
	$(call run_case,sync_limit,$(SIM_TIMEOUT),$(RUN_CASES))
	$(call run_case,ci,$(SIM_TIMEOUT),$(TOP_CASES))

# the runner must report a lost line, an escape and a copy that does not elaborate,
# and follow a rewritten line
plants-selftest:
	@mkdir -p $(PLANTS_BUILD)
	@$(PYTHON) tools/plant_faults.py run --table tests/cases/plants/selftest.txt \
	  --work $(PLANTS_BUILD)/selftest --jobs $(PLANTS_JOBS) > $(PLANTS_BUILD)/selftest.txt 2>&1; \
	status=$$?; log=$(PLANTS_BUILD)/selftest.txt; \
	if [ $$status -eq 1 ] && grep -qE '^S1 +\S+ +\S+ +not found ' $$log \
	  && grep -qE '^S2 +\S+ +\S+ +escaped ' $$log && grep -qE '^S3 +\S+ +\S+ +caught ' $$log \
	  && grep -q '^S3: planted .*(followed to ' $$log && grep -qE '^S4 +\S+ +\S+ +equivalent ' $$log \
	  && grep -qE '^S5 +\S+ +\S+ +not built +rtl/lane/lane_front.sv:[0-9]+:[0-9]+: error: ' $$log; then \
	  echo "ok   plant runner reports a lost line, an escape and a copy that does not elaborate, and follows a rewritten line"; \
	else cat $$log; echo "FAIL: plant runner selftest"; exit 1; fi
