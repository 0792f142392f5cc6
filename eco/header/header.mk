# Release 1.1: the header-error ECO on the ECO design. Its RTL and bench are the ECO design's patched copies with
# eco/header/rtl.patch and eco/header/tb.patch applied on top, so that rtl/, tb/ and the ECO patches stay as
# release 1.0 has them.
HEADER_BUILD := build/header
HEADER_RTL := $(HEADER_BUILD)/rtl
HEADER_TB := $(HEADER_BUILD)/tb
HEADER_SIGNOFF := build/h_header

.PHONY: header-help header-rtl header-bench header-function header-ci header-xcheck header-unit

header-help:
	@echo "make header-rtl        the ECO design's patched RTL and bench with the header-error patches, in $(HEADER_BUILD)"
	@echo "make header-bench      every run of the release 1.1 design's testbench (Verilator)"
	@echo "make header-function   signoff on the release 1.1 design: lock, design, bench, coverage, mutants"
	@echo "make header-ci         the patches applied and signoff on the release 1.1 design: lock, design, bench"
	@echo "make header-xcheck     four-state check of the release 1.1 design after reset (Icarus)"
	@echo "make header-unit       unit testbenches of the capture, the matcher and the late-copy release (Icarus)"

header-rtl: $(HEADER_RTL)/.patched $(HEADER_TB)/.patched

$(HEADER_RTL)/.patched: $(ECO_RTL)/.patched eco/header/rtl.patch
	rm -rf $(HEADER_RTL)
	mkdir -p $(HEADER_RTL)
	cp -r $(ECO_RTL)/. $(HEADER_RTL)/
	rm -f $(HEADER_RTL)/.patched
	$(call eco_patch,eco/header/rtl.patch,$(HEADER_BUILD))
	touch $@

$(HEADER_TB)/.patched: $(ECO_TB)/.patched eco/header/tb.patch
	rm -rf $(HEADER_TB)
	mkdir -p $(HEADER_TB)
	cp -r $(ECO_TB)/. $(HEADER_TB)/
	rm -f $(HEADER_TB)/.patched
	$(call eco_patch,eco/header/tb.patch,$(HEADER_BUILD))
	touch $@

# the design file's and the sign-off configuration's runs, then those too long for sign-off (eco/header/long_runs.txt)
header-bench: header-rtl
	THREADS=$(THREADS) ECO_DESIGN=eco/header/drx_rx_header.json ECO_CONFIG=signoff/drx_rx_header.toml \
		BENCH_BUILD=$(HEADER_BUILD)/bench BENCH_MORE_RUNS="$$(cat eco/header/long_runs.txt)" bash eco/run_bench.sh

header-function: header-rtl
	signoff run signoff/drx_rx_header.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(HEADER_SIGNOFF)/function

header-ci: header-rtl
	signoff run signoff/drx_rx_header.toml -j $(THREADS) --only lock,design,bench --out $(HEADER_SIGNOFF)/ci

header-xcheck: header-rtl
	mkdir -p $(HEADER_BUILD)/xcheck
	iverilog -g2005 -DFUNCTIONAL -s drx_xcheck_tb -o $(HEADER_BUILD)/xcheck/xcheck.vvp $(HEADER_TB)/xcheck/drx_xcheck_tb.v \
		$(subst $(ECO_BUILD)/,$(HEADER_BUILD)/,$(eco_top_rtl)) $(eco_sram)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
		$(eco_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(eco_sram)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
		$(eco_sram)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/cells/sg13g2_cells.v \
		> $(HEADER_BUILD)/xcheck/compile.log 2>&1 || { cat $(HEADER_BUILD)/xcheck/compile.log; exit 1; }
	timeout 300 vvp -n $(HEADER_BUILD)/xcheck/xcheck.vvp > $(HEADER_BUILD)/xcheck/run.log 2>&1; \
	status=$$?; grep '^XCHECK' $(HEADER_BUILD)/xcheck/run.log; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(HEADER_BUILD)/xcheck/run.log && ! grep -q '^XCHECK FAIL\|^XCHECK unknown' $(HEADER_BUILD)/xcheck/run.log

# unit testbenches of the capture's notices and cancels, the matcher's close rules and the late-copy release
HEADER_UNIT := $(HEADER_BUILD)/unit
header_unit_models = $(eco_sram)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(eco_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(eco_sram)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(eco_sram)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/cells/sg13g2_cells.v

.PHONY: header-unit
header-unit: header-rtl
	mkdir -p $(HEADER_UNIT)
	status=0; for bench in capture matcher release; do \
		iverilog -g2005 -DFUNCTIONAL -s $${bench}_tb -o $(HEADER_UNIT)/$$bench.vvp tests/unit/header/$${bench}_tb.v \
			$(HEADER_RTL)/*.v $(header_unit_models) > $(HEADER_UNIT)/$$bench.compile.log 2>&1 || \
			{ cat $(HEADER_UNIT)/$$bench.compile.log; status=1; continue; }; \
		timeout 600 vvp -n $(HEADER_UNIT)/$$bench.vvp > $(HEADER_UNIT)/$$bench.log 2>&1; \
		if grep -q "^UNIT PASS" $(HEADER_UNIT)/$$bench.log && ! grep -q "^FAIL" $(HEADER_UNIT)/$$bench.log; then \
			echo "$$bench: UNIT PASS"; else grep "^FAIL\|^UNIT" $(HEADER_UNIT)/$$bench.log; echo "$$bench: failed"; status=1; fi; \
	done; exit $$status

include eco/header/layout.mk
