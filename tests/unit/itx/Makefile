ROOT ?= $(abspath ../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/itx
SUITES ?= all random dense tx4 mixed

SOURCES = $(RTL)/recon_pkg.sv $(RTL)/itx_pkg.sv $(RTL)/itx_four_point.sv $(RTL)/itx_microcode.sv $(RTL)/itx_engine.sv \
  $(RTL)/inverse_transform.sv $(RTL)/sram_256x64.sv $(ROOT)/sim/fakeram_256x64.sv
BENCH = tb_inverse_transform.sv
BINARY = $(BUILD)/obj/Vtb_inverse_transform

# back-pressure and gaps of each suite
ARGS_all = +txh_percent=60 +coef_percent=70 +ready_percent=60
ARGS_random = +txh_percent=30 +coef_percent=50 +ready_percent=40
ARGS_dense = +txh_percent=100 +coef_percent=100 +ready_percent=100
ARGS_tx4 = +txh_percent=100 +coef_percent=100 +ready_percent=100
ARGS_mixed = +txh_percent=90 +coef_percent=80 +ready_percent=50

.PHONY: sim rates vectors selfcheck synth sta place clean

sim: $(BINARY) vectors
	@for suite in $(SUITES); do \
	  $(BINARY) +vectors=$(BUILD)/vectors/$$suite $(ARGS_$$suite) > $(BUILD)/sim_$$suite.log 2>&1; \
	  status=$$?; \
	  echo "$$suite: $$(grep -E '^(PASS|FAIL)' $(BUILD)/sim_$$suite.log | head -1)"; \
	  grep '^FIGURE' $(BUILD)/sim_$$suite.log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(BUILD)/sim_$$suite.log; then echo "FAIL $$suite"; exit 1; fi; \
	done

vectors: $(addprefix $(BUILD)/vectors/,$(addsuffix /count.hex,$(SUITES)))

$(BUILD)/vectors/%/count.hex: gen_vectors.py $(ROOT)/model/av1_itx.py
	python3 gen_vectors.py --suite $* --out $(BUILD)/vectors/$*

$(BINARY): $(SOURCES) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-PINCONNECTEMPTY \
	  --top-module tb_inverse_transform -Mdir $(BUILD)/obj $(SOURCES) $(BENCH)

# rate of back-to-back dense DCT blocks of each size
rates: $(BINARY)
	@for size in 4 8 16 32 64; do \
	  python3 gen_vectors.py --suite dct$$size --out $(BUILD)/vectors/dct$$size; \
	  $(BINARY) +vectors=$(BUILD)/vectors/dct$$size > $(BUILD)/rate_$$size.log 2>&1 || { echo "FAIL dct$$size"; exit 1; }; \
	  echo "$${size}x$${size}: $$(grep -E '^FIGURE (cycles|samples)' $(BUILD)/rate_$$size.log | tr '\n' ' ')"; \
	done

# the checker must reject a single wrong residual
selfcheck: $(BINARY) vectors
	@if $(BINARY) +vectors=$(BUILD)/vectors/dense +corrupt > $(BUILD)/selfcheck.log 2>&1; then \
	  echo "FAIL selfcheck: a corrupted expectation passed"; exit 1; \
	else \
	  grep -q '^FAIL' $(BUILD)/selfcheck.log && echo "selfcheck: corrupted expectation rejected"; \
	fi

# abc gets its own cache folder under /tmp, because a shared merged-library cache there made it fail
synth:
	mkdir -p $(BUILD) /tmp/itx_yosys
	cd $(BUILD) && TMPDIR=/tmp/itx_yosys ROOT=$(ROOT) yosys -q -l synth.log -c $(ROOT)/tests/unit/itx/synth.tcl

sta: synth
	cd $(BUILD) && ROOT=$(ROOT) sta -no_splash -exit $(ROOT)/tests/unit/itx/sta.tcl | tee sta.log

# timing after placement of the unit alone
place: synth
	cd $(BUILD) && openroad -no_splash -threads 4 -exit $(ROOT)/tests/unit/itx/place.tcl > place.log 2>&1
	grep -E '^(wns|tns)|slack' $(BUILD)/place.log | head -8

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors $(BUILD)/*.log
