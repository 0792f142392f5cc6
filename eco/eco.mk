# ECO of the access-address detector: a bit-error threshold of 0 to 3 in AA_THRESHOLD. The frozen RTL and
# testbench stay as they are; the ECO design is their copy with eco/rtl.patch and eco/tb.patch applied.
ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_TB := $(ECO_BUILD)/tb
ECO_SIGNOFF := build/h_eco

# the patched partition RTL, for the layout change (RX_RTL of flow/flow.mk takes the same list)
ECO_RX_RTL = $(sort $(wildcard $(CURDIR)/$(ECO_RTL)/*.v))

# ECO_FROM=HEAD (or another commit) takes the frozen files from git instead of the working tree
ECO_FROM ?=
eco_copy = $(if $(ECO_FROM),git archive $(ECO_FROM) $(1) | tar -x -C $(2) --strip-components=$(words $(subst /, ,$(1))),cp -r $(1)/. $(2)/)

.PHONY: eco-force eco-rtl eco-bench eco-cases eco-model-base eco-function eco-help eco-compare-proof eco-compare-proof-selftest eco-xcheck eco-unit
.PHONY: eco-rx-synth eco-rx-layout eco-rx-views eco-rx-frozen eco-rx-scan eco-rx-signoff

eco-help:
	@echo "make eco-rtl           patched copies of rtl/ and tb/ in $(ECO_RTL) and $(ECO_TB)"
	@echo "make eco-bench         every run of the ECO design's testbench (Verilator)"
	@echo "make eco-cases         stimulus of the threshold runs into tests/cases"
	@echo "make eco-model-base    the base runs' stimulus again from the changed model, compared with tests/cases"
	@echo "make eco-function      signoff on the ECO design: lock, design, bench, coverage, mutants"
	@echo "make eco-ci            the patches applied and signoff on the ECO design: lock, design, bench"
	@echo "make eco-xcheck        four-state check of the ECO design after reset (Icarus)"
	@echo "make eco-unit          demodulator and detector unit testbench with thresholds by frame"
	@echo "make eco-compare-proof the comparator against a plain bit count, with its self-test"
	@echo "make eco-rx-synth      synthesis of the patched partition RTL with the flow's settings"
	@echo "make eco-rx-layout     the layout change on the frozen partition database, through repair, final stage and GDS"
	@echo "make eco-rx-views      the ECO partition's abstract (LEF, Liberty at fast, typ and slow) and hand-off views"
	@echo "make eco-rx-frozen     macros of the ECO partition against the frozen database"
	@echo "make eco-rx-scan       scan shift through every chain of the ECO partition"
	@echo "make eco-rx-signoff    signoff on the ECO partition, every check"
	@echo "make eco-top-layout    the frozen top reassembled with the ECO partition, timed, repaired where it misses, and GDS"
	@echo "make eco-top-merged-selftest  the GDS merge check, which must fail on the frozen top"
	@echo "make eco-top-signoff   signoff on the ECO top, every check"
	@echo "make eco-flat-timing   flat timing of the ECO design, both modes at both corners, all four instances"

eco-rtl: $(ECO_RTL)/.patched $(ECO_TB)/.patched

# the copies are made again whenever the source of the frozen files changes
eco-force:

$(ECO_BUILD)/source: eco-force
	@mkdir -p $(@D)
	@echo "$(if $(ECO_FROM),$$(git rev-parse $(ECO_FROM)),working tree)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a patch that no longer applies exactly fails, rather than landing with an offset or fuzz; patch itself accepts
# an offset even with --fuzz=0, so its report is read
eco_patch = set -o pipefail && patch -d $(or $(2),$(ECO_BUILD)) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(1) | \
	tee $(or $(2),$(ECO_BUILD))/$(notdir $(1)).log && ! grep -E "offset|fuzz" $(or $(2),$(ECO_BUILD))/$(notdir $(1)).log
$(ECO_RTL)/.patched: $(wildcard rtl/*.v) eco/rtl.patch $(ECO_BUILD)/source
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	$(call eco_copy,rtl,$(ECO_RTL))
	$(call eco_patch,eco/rtl.patch)
	touch $@

$(ECO_TB)/.patched: $(wildcard tb/*.sv tb/*.svh tb/xcheck/*) eco/tb.patch $(ECO_BUILD)/source
	rm -rf $(ECO_TB)
	mkdir -p $(ECO_TB)
	$(call eco_copy,tb,$(ECO_TB))
	$(call eco_patch,eco/tb.patch)
	touch $@

eco-bench: eco-rtl
	THREADS=$(THREADS) BENCH_BUILD=$(ECO_BUILD)/bench bash eco/run_bench.sh

eco-cases:
	python3 eco/cases.py

# the detector model gained the threshold; at threshold 0 every base case must come out byte for byte the same
eco-model-base:
	rm -rf $(ECO_BUILD)/cases_base
	python3 model/cases.py --output $(ECO_BUILD)/cases_base
	for name in $$(ls $(ECO_BUILD)/cases_base); do \
		diff -r -q $(ECO_BUILD)/cases_base/$$name tests/cases/$$name || exit 1; \
	done

eco-function: eco-rtl
	signoff run signoff/drx_rx_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF)/function

# CI's part: the patches must apply to rtl/ and tb/ as they stand, and the bench must pass at thresholds 0 and 3
.PHONY: eco-ci
eco-ci: eco-rtl
	signoff run signoff/drx_rx_eco.toml -j $(THREADS) --only lock,design,bench --out $(ECO_SIGNOFF)/ci

# the comparator against a plain bit count, for every history, address and threshold (SAT proof in Yosys)
compare_proof = yosys -q -l $(2) -p "read_verilog $(1) eco/compare_spec.v; hierarchy -top drx_aa_compare_miter; \
	proc; flatten; opt; sat -prove same 1 -verify"

eco-compare-proof: eco-rtl
	mkdir -p $(ECO_BUILD)/proof
	$(call compare_proof,$(ECO_RTL)/drx_aa_compare.v,$(ECO_BUILD)/proof/compare.log)
	@echo "comparator proved equal to the bit count"

# the proof must fail on a comparator that forms match from the count saturated at 3
eco-compare-proof-selftest: eco-rtl
	mkdir -p $(ECO_BUILD)/proof
	sed 's/assign match = .*/assign match = errors <= threshold;/' $(ECO_RTL)/drx_aa_compare.v > $(ECO_BUILD)/proof/saturated.v
	grep -q "assign match = errors <= threshold;" $(ECO_BUILD)/proof/saturated.v
	if $(call compare_proof,$(ECO_BUILD)/proof/saturated.v,$(ECO_BUILD)/proof/saturated.log); then \
		echo "the proof passed a comparator that matches 4 or more errors at threshold 3"; exit 1; fi
	@echo "the proof fails on the saturated comparator, as it must"

# four-state check of the ECO top after reset, with AA_THRESHOLD read at once
eco_top_rtl = $(shell python3 -c "import json; d = json.load(open('eco/drx_rx_eco.json')); \
	print(' '.join(d['files'] + d['bench']['files'][:-1]))")
eco_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

eco-xcheck: eco-rtl
	mkdir -p $(ECO_BUILD)/xcheck
	iverilog -g2005 -DFUNCTIONAL -s drx_xcheck_tb -o $(ECO_BUILD)/xcheck/xcheck.vvp $(ECO_TB)/xcheck/drx_xcheck_tb.v \
		$(eco_top_rtl) $(eco_sram)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(eco_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(eco_sram)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(eco_sram)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		tb/cells/sg13g2_cells.v > $(ECO_BUILD)/xcheck/compile.log 2>&1 || { cat $(ECO_BUILD)/xcheck/compile.log; exit 1; }
	timeout 300 vvp -n $(ECO_BUILD)/xcheck/xcheck.vvp > $(ECO_BUILD)/xcheck/run.log 2>&1; \
	status=$$?; grep '^XCHECK' $(ECO_BUILD)/xcheck/run.log; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(ECO_BUILD)/xcheck/run.log && ! grep -q '^XCHECK FAIL\|^XCHECK unknown' $(ECO_BUILD)/xcheck/run.log

# the demodulator and detector unit testbench, patched for thresholds that change by frame and inside a window
ECO_UNIT := $(ECO_BUILD)/tests/unit/demod

$(ECO_UNIT)/.patched: $(wildcard tests/unit/demod/*) eco/unit.patch $(ECO_BUILD)/source
	rm -rf $(ECO_UNIT)
	mkdir -p $(ECO_UNIT)
	$(call eco_copy,tests/unit/demod,$(ECO_UNIT))
	$(call eco_patch,eco/unit.patch)
	touch $@

eco-unit: eco-rtl $(ECO_UNIT)/.patched
	sh $(ECO_UNIT)/run.sh

# layout change of the partition on its frozen routed database. The frozen database is built by the flow only
# when it is missing, since the frozen design must not move under the ECO.
ECO_RX := build/eco_rx
ECO_RX_FROZEN := build/drx_rx
eco_rx_frozen = $(if $(wildcard $(ECO_RX_FROZEN)/6_final.odb),,$(ECO_RX_FROZEN)/6_final.odb)
eco_rx_step = NUM_CORES=$(NUM_CORES) ECO_FROZEN_DIR=$(ECO_RX_FROZEN) bash eco/layout/run.sh $(1)

# each step is keyed, as the flow's stages are, by the content of its inputs and of the scripts that it runs
# (stamps/STEP.sha): a new checkout or a patch applied again with the same result remakes nothing
$(ECO_RTL)/content.sha: $(ECO_RTL)/.patched
	$(call hash,$(sort $(wildcard $(ECO_RTL)/*.v)))
$(ECO_RX)/stamps/synth.sha: FORCE
	$(call hash,flow/drx_rx/config.mk flow/drx_rx/keep_row_registers.tcl)
$(ECO_RX)/stamps/netlist.sha: FORCE
	$(call hash,eco/layout/run.sh eco/layout/cones.py eco/layout/patch.py eco/layout/netlist.py)
$(ECO_RX)/stamps/insert.sha: FORCE
	$(call hash,eco/layout/run.sh eco/layout/insert.tcl flow/scripts/setup.tcl)
$(ECO_RX)/stamps/fix.sha: FORCE
	$(call hash,eco/layout/run.sh eco/layout/shift_misses.py $(addprefix flow/scripts/,fix_rounds.sh fix.tcl \
		extract.tcl timing.tcl final.tcl setup.tcl))
$(ECO_RX)/stamps/gds.sha: FORCE
	$(call hash,eco/layout/run.sh)
$(ECO_RX)/stamps/abstract.sha: FORCE
	$(call hash,eco/layout/run.sh flow/scripts/abstract.tcl flow/scripts/setup.tcl constraints/drx_rx.func.sdc)

eco-rx-synth: $(ECO_RX)/synth.v
$(ECO_RX)/orfs/results/ihp-sg13g2/drx_rx/base/1_2_yosys.v: $(ECO_RTL)/content.sha $(ECO_RX)/stamps/synth.sha
	rm -f $(dir $@)1_*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/drx_rx/config.mk WORK_HOME=$(CURDIR)/$(ECO_RX)/orfs \
		PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) RX_RTL="$(ECO_RX_RTL)" $(CURDIR)/$@
# an unchanged netlist keeps its date, so that the steps after it stand
$(ECO_RX)/synth.v: $(ECO_RX)/orfs/results/ihp-sg13g2/drx_rx/base/1_2_yosys.v
	cmp -s $< $@ || cp $< $@

eco-rx-layout: $(ECO_RX)/6_final.gds.sha
# the netlist step writes the ECO netlist beside the patch, which the sign-off run reads. Both keep their dates
# when the step writes them again unchanged, so the step itself is marked done by a stamp of its own.
$(ECO_RX)/stamps/netlist.done: $(ECO_RX)/synth.v $(ECO_RX)/stamps/netlist.sha $(eco_rx_frozen)
	for file in patch.txt 1_synth.v; do if [ -f $(ECO_RX)/$$file ]; then cp -p $(ECO_RX)/$$file $(ECO_RX)/$$file.old; fi; done
	$(call eco_rx_step,netlist)
	for file in patch.txt 1_synth.v; do if cmp -s $(ECO_RX)/$$file $(ECO_RX)/$$file.old; then \
		touch -r $(ECO_RX)/$$file.old $(ECO_RX)/$$file; fi; rm -f $(ECO_RX)/$$file.old; done
	touch $@
$(ECO_RX)/patch.txt $(ECO_RX)/1_synth.v: $(ECO_RX)/stamps/netlist.done ;
$(ECO_RX)/5_3_eco.odb: $(ECO_RX)/patch.txt $(ECO_RX)/stamps/insert.sha
	$(call eco_rx_step,insert)
$(ECO_RX)/6_final.odb: $(ECO_RX)/5_3_eco.odb $(ECO_RX)/stamps/fix.sha
	$(call eco_rx_step,fix)
	$(call eco_rx_step,shift)
	$(call eco_rx_step,final)
$(ECO_RX)/6_final.gds: $(ECO_RX)/6_final.odb $(ECO_RX)/stamps/gds.sha
	$(call eco_rx_step,gds)
$(ECO_RX)/6_final.gds.sha: $(ECO_RX)/6_final.gds
	$(call gds_hash,$<)

eco-rx-views: $(ECO_RX)/abstract/content.sha
	mkdir -p $(ECO_RX)/views
	cp $(ECO_RX)/6_final.gds $(ECO_RX)/views/drx_rx.gds
	cp $(ECO_RX)/6_final.v $(ECO_RX)/views/drx_rx.v
	cp $(ECO_RX)/6_final.spef $(ECO_RX)/views/drx_rx.spef
	cp $(ECO_RX)/6_final.def $(ECO_RX)/views/drx_rx.def
	cp constraints/drx_rx.func.sdc constraints/drx_rx.scan_shift.sdc $(ECO_RX)/views/
	cp $(ECO_RX)/abstract/drx_rx.lef $(ECO_RX)/abstract/drx_rx_*.lib $(ECO_RX)/views/
$(ECO_RX)/abstract/drx_rx.lef: $(ECO_RX)/6_final.odb $(ECO_RX)/stamps/abstract.sha
	$(call eco_rx_step,abstract)
$(ECO_RX)/abstract/content.sha: $(ECO_RX)/abstract/drx_rx.lef
	$(call hash,$(addprefix $(ECO_RX)/abstract/,drx_rx.lef drx_rx_fast.lib drx_rx_typ.lib drx_rx_slow.lib))

eco-rx-frozen:
	$(MAKE) check-frozen-rx FROZEN_DB=$(ECO_RX_FROZEN)/6_final.odb ECO_DB=$(ECO_RX)/6_final.odb FROZEN_CHECK_DIR=$(ECO_RX)/checks

eco-rx-scan:
	SCAN_FOUR_STATE=1 $(scan_shift) drx_rx $(ECO_RX)/6_final.odb build/scan/eco_rx

eco-rx-signoff:
	signoff run signoff/drx_rx_eco.toml -j $(THREADS) --out $(ECO_RX)/signoff

# the ECO top: the frozen top's final layout read again with the ECO partition's abstract, timed on its own wires
# against the partition's views, repaired on them only where it misses, and streamed with the partition's layout
# in every instance. The frozen top is built by the flow only when it is missing, as the partition's.
.PHONY: eco-top-layout eco-top-merged-selftest eco-top-signoff eco-flat-timing
ECO_TOP := build/eco_top
ECO_TOP_FROZEN := build/drx_top
ECO_RX_VIEWS ?= $(ECO_RX)/abstract
ECO_RX_GDS ?= $(ECO_RX)/6_final.gds
eco_top_frozen = $(if $(wildcard $(ECO_TOP_FROZEN)/6_final.def),,$(ECO_TOP_FROZEN)/6_final.odb)
eco_top_step = NUM_CORES=$(NUM_CORES) ECO_TOP_FROZEN=$(ECO_TOP_FROZEN) ECO_RX_VIEWS=$(ECO_RX_VIEWS) \
	ECO_RX_GDS=$(ECO_RX_GDS) bash eco/layout/top.sh $(1)

$(ECO_TOP)/stamps/layout.sha: FORCE
	$(call hash,eco/layout/top.sh eco/layout/top_views.tcl $(addprefix flow/scripts/,final_lef.tcl extract.tcl \
		timing.tcl fix_rounds.sh fix.tcl final.tcl setup.tcl))
$(ECO_TOP)/stamps/gds.sha: FORCE
	$(call hash,eco/layout/top.sh eco/layout/merged.py)

eco-top-layout: $(ECO_TOP)/6_final.gds.sha
$(ECO_TOP)/6_final.odb: $(ECO_RX_VIEWS)/content.sha $(ECO_TOP)/stamps/layout.sha $(eco_top_frozen)
	$(call eco_top_step,assemble)
	$(call eco_top_step,timing)
	$(call eco_top_step,repair)
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_RX_GDS).sha $(ECO_TOP)/stamps/gds.sha
	$(call eco_top_step,gds)
	$(call eco_top_step,merged)
$(ECO_TOP)/6_final.gds.sha: $(ECO_TOP)/6_final.gds
	$(call gds_hash,$<)

# the merge check must fail on the frozen top, whose instances hold the frozen partition
eco-top-merged-selftest:
	if MERGED_TOP_GDS=$(ECO_TOP_FROZEN)/6_final.gds MERGED_LOG=merged_frozen $(call eco_top_step,merged); then \
		echo "selftest: the frozen top passed as holding the ECO partition"; exit 1; fi
	grep -q "^FAIL merged: drx_rx in the top .* differs from" $(ECO_TOP)/logs/merged_frozen.log
	@echo "merge check selftest: passed"

eco-top-signoff:
	signoff run signoff/drx_top_eco.toml -j $(THREADS) --out $(ECO_TOP)/signoff

# flat timing of the ECO design on both levels' sign-off netlists and parasitics
ECO_TOP_SIGNOFF ?= $(ECO_TOP)/signoff
ECO_RX_SIGNOFF ?= $(ECO_RX)/signoff
eco-flat-timing:
	$(MAKE) flat-timing FLAT_OUT=build/flat/eco \
		FLAT_TOP_NETLIST=$(ECO_TOP_SIGNOFF)/layout/final.v FLAT_RX_NETLIST=$(ECO_RX_SIGNOFF)/layout/final.v \
		FLAT_TOP_SPEF_slow=$(ECO_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		FLAT_TOP_SPEF_fast=$(ECO_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		FLAT_RX_SPEF_slow=$(ECO_RX_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		FLAT_RX_SPEF_fast=$(ECO_RX_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

include eco/header/header.mk
