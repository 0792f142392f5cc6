# unit testbenches, proofs of single units, and the four-state check of the whole design
UNIT_BUILD := build/unit
unit_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
unit_models = $(unit_sram)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(unit_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(unit_sram)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(unit_sram)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/cells/sg13g2_cells.v

.PHONY: unit unit-header unit-demod unit-resets unit-rx unit-fifo-reset unit-top compare-proof compare-proof-selftest
unit: unit-header unit-demod unit-resets unit-rx unit-fifo-reset unit-top compare-proof compare-proof-selftest

# capture's notices and cancels, the matcher's close rules and the late-copy release
unit-header:
	mkdir -p $(UNIT_BUILD)/header
	status=0; for bench in capture matcher release; do \
		iverilog -g2005 -DFUNCTIONAL -s $${bench}_tb -o $(UNIT_BUILD)/header/$$bench.vvp tests/unit/header/$${bench}_tb.v \
			rtl/*.v $(unit_models) > $(UNIT_BUILD)/header/$$bench.compile.log 2>&1 || \
			{ cat $(UNIT_BUILD)/header/$$bench.compile.log; status=1; continue; }; \
		timeout 600 vvp -n $(UNIT_BUILD)/header/$$bench.vvp > $(UNIT_BUILD)/header/$$bench.log 2>&1; \
		if grep -q "^UNIT PASS" $(UNIT_BUILD)/header/$$bench.log && ! grep -q "^FAIL" $(UNIT_BUILD)/header/$$bench.log; then \
			echo "$$bench: UNIT PASS"; else grep "^FAIL\|^UNIT" $(UNIT_BUILD)/header/$$bench.log; echo "$$bench: failed"; status=1; fi; \
	done; exit $$status

# demodulator and detector against the model
unit-demod:
	UNIT_RTL=rtl sh tests/unit/demod/run.sh

# resets asserted between clock edges
unit-resets:
	bash tests/unit/resets/run.sh

# capture, buffer and registers against the model, the sample FIFO, and the partition's ports and resets
unit-rx:
	UNIT_RX_BUILD=$(UNIT_BUILD)/rx sh tests/unit/rx/run.sh

# the sample FIFO's write-side reset for every input, and in test mode from the ADC reset pin alone
UNIT_RTL ?= rtl
fifo_reset_files = tests/unit/rx/fifo_reset_tb.v $(addprefix $(UNIT_RTL)/,drx_adc_fifo.v drx_sync2.v drx_reset_sync.v \
	drx_clock_gate.v drx_clock_mux.v) tb/cells/sg13g2_cells.v

unit-fifo-reset:
	mkdir -p $(UNIT_BUILD)/fifo_reset
	rm -f $(UNIT_BUILD)/fifo_reset/fifo_reset.vvp $(UNIT_BUILD)/fifo_reset/fifo_reset.log
	iverilog -g2005 -DFUNCTIONAL -s fifo_reset_tb -o $(UNIT_BUILD)/fifo_reset/fifo_reset.vvp $(fifo_reset_files)
	timeout 600 vvp -n $(UNIT_BUILD)/fifo_reset/fifo_reset.vvp > $(UNIT_BUILD)/fifo_reset/fifo_reset.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(UNIT_BUILD)/fifo_reset/fifo_reset.log && ! grep -q "FAIL" $(UNIT_BUILD)/fifo_reset/fifo_reset.log; then \
		echo "fifo_reset: UNIT PASS"; else grep "FAIL" $(UNIT_BUILD)/fifo_reset/fifo_reset.log | head -20; echo "fifo_reset: failed"; exit 1; fi

# the top with behavioural partitions that post notices, finished descriptors and cancels
unit-top:
	UNIT_TOP_BUILD=$(UNIT_BUILD)/top sh tests/unit/top/run.sh

# the comparator against a plain bit count, for every history, address and threshold (SAT proof in Yosys)
compare_proof = yosys -q -l $(2) -p "read_verilog $(1) tests/formal/compare_spec.v; hierarchy -top drx_aa_compare_miter; \
	proc; flatten; opt; sat -prove same 1 -verify"

compare-proof:
	mkdir -p $(UNIT_BUILD)/proof
	$(call compare_proof,rtl/drx_aa_compare.v,$(UNIT_BUILD)/proof/compare.log)
	@echo "comparator proved equal to the bit count"

# the proof must fail on a comparator that forms match from the count saturated at 3
compare-proof-selftest:
	mkdir -p $(UNIT_BUILD)/proof
	sed 's/assign match = .*/assign match = errors <= threshold;/' rtl/drx_aa_compare.v > $(UNIT_BUILD)/proof/saturated.v
	grep -q "assign match = errors <= threshold;" $(UNIT_BUILD)/proof/saturated.v
	if $(call compare_proof,$(UNIT_BUILD)/proof/saturated.v,$(UNIT_BUILD)/proof/saturated.log); then \
		echo "the proof passed a comparator that matches 4 or more errors at threshold 3"; exit 1; fi
	@echo "the proof fails on the saturated comparator, as it must"
