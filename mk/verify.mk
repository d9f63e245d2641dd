VERIFY_BUILD := $(BUILD)/verify
IDFT_TB_BUILD := $(VERIFY_BUILD)/idft
IDFT_RTL ?= $(sort $(wildcard rtl/idft/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/idft/*.sv)))
IDFT_COMMON ?= $(sort $(wildcard rtl/common/*.sv))
IDFT_TB_TIMEOUT ?= 1800
MODEL_TEST_TIMEOUT ?= 900

.PHONY: model-test idft-tb

model-test:
	PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_TEST_TIMEOUT) $(PYTHON) -m pytest -q tests/model

# the engine is built alone, so warnings from other units cannot stop the bench
idft-tb:
	@test -n "$(strip $(IDFT_RTL))" || { echo "idft-tb: FAIL, no engine sources in rtl/idft"; exit 1; }
	rm -rf $(IDFT_TB_BUILD)
	mkdir -p $(IDFT_TB_BUILD)
	$(PYTHON) tb/idft/gen_vectors.py $(IDFT_TB_BUILD)
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal --top-module idft_engine -Irtl/idft \
		-Mdir $(IDFT_TB_BUILD)/obj $(IDFT_RTL) $(IDFT_COMMON) $(CURDIR)/tb/idft/tb_idft.cpp -o tb_idft
	timeout $(IDFT_TB_TIMEOUT) $(IDFT_TB_BUILD)/obj/tb_idft \
		$(IDFT_TB_BUILD)/stimulus.txt $(IDFT_TB_BUILD)/expected.txt
