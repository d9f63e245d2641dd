SOAK_SYMBOLS ?= 200
SOAK_SEED ?= 1
SIM_LONG_TIMEOUT ?= 5400

# this file is read before mk/top.mk, so names from there are used in recipes only
SOAK_CASES = $(TOP_BUILD)/soak-cases
SOAK_RUN = $(TOP_BUILD)/run-long
SOAK_SPOILED = $(TOP_BUILD)/soak-spoiled

# each damaged copy and the line that must report it
SOAK_SPOILS := expected:packets_exact late:latency_over slow_input:input_payload_rate stalled_output:LLR_rate

.PHONY: sim-long

# long full-load run, outside continuous integration
sim-long: sim-build
	@rm -rf $(SOAK_CASES) $(SOAK_SPOILED)
	@start=$$(date +%s); \
	$(PYTHON) tools/make_soak.py case --out $(SOAK_CASES) --symbols $(SOAK_SYMBOLS) --seed $(SOAK_SEED) \
	  || { echo "FAIL: the long case was not written"; exit 1; }; \
	echo "long case: $$(( $$(date +%s) - start )) s"
	$(call run_case,long,$(SIM_LONG_TIMEOUT),$(SOAK_CASES))
	$(PYTHON) tools/make_soak.py measure $(SOAK_CASES)/long $(SOAK_RUN) --summary $(SOAK_RUN)/summary.txt

	@for spoil in $(SOAK_SPOILS); do \
	  kind=$${spoil%%:*}; line=$$(echo $${spoil#*:} | tr _ ' '); out=$(SOAK_SPOILED)/$$kind; \
	  $(PYTHON) tools/make_soak.py spoil $(SOAK_CASES)/long $(SOAK_RUN) $$kind --out $$out > /dev/null \
	    || { echo "FAIL: the $$kind copy was not written"; exit 1; }; \
	  $(PYTHON) tools/make_soak.py measure $$out/case $$out/run --summary $$out/summary.txt \
	    > $$out/measure.txt; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL $$line" $$out/measure.txt; then \
	    echo "FAIL: the $$kind copy was not caught"; exit 1; fi; \
	  echo "ok   the $$kind copy fails: $$(grep -m1 "^FAIL $$line" $$out/measure.txt | cut -c6-)"; \
	done

	@out=$(SOAK_SPOILED)/expected; \
	$(PYTHON) tb/top/check.py $$out/case $$out/run > $$out/check.txt; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL stream' $$out/check.txt; then \
	  echo "FAIL: check.py missed a flipped expected word"; exit 1; fi; \
	echo "ok   check.py fails on a flipped expected word: $$(grep -m1 '^FAIL stream' $$out/check.txt | cut -c6-)"
