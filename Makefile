SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 4

.PHONY: all bench xcheck signoff-rx-function signoff-top-function early ci help

all: views

help:
	@echo "make bench        top-level testbench on the RTL (Verilator)"
	@echo "make xcheck       four-state reset check (Icarus)"
	@echo "make unit         unit testbenches and the comparator proof"
	@echo "make ci-flow      partition synthesis through global placement with the CI checks"
	@echo "make early        signoff --early on both levels"
	@echo "make ci           everything that CI runs"
	@echo "make views        hand-off views of both levels"
	@echo "make signoff      both levels to GDS, sign-off and the own checks; resumes after a stop"

bench:
	bash tests/run_bench.sh

xcheck:
	bash tb/xcheck/run.sh

# proofs of the mutants that the bench cannot catch, with their self-tests; about 7 minutes, so not in CI
.PHONY: formal
formal:
	python3 tests/formal/run.py --jobs 3 $(FORMAL_PROOFS)

signoff-rx-function:
	signoff run signoff/drx_rx.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_drx_rx

signoff-top-function:
	signoff run signoff/drx_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_drx_top

early: build/drx_rx/3_place.odb build/drx_top/1_synth.v
	signoff run signoff/drx_rx.toml -j $(THREADS) --early build/drx_rx/3_place.odb --out build/signoff/early_drx_rx
	signoff run signoff/drx_top.toml -j $(THREADS) --early build/drx_top/1_synth.v --out build/signoff/early_drx_top

ci: signoff-rx-function signoff-top-function xcheck unit ci-flow early

# hand-off views of each level: layout, abstract and Liberty per corner, netlists, parasitics per corner, constraints
# per mode, and the flat timing reports of the last make flat-timing
VIEWS := build/views
FLAT_REPORTS ?= build/flat/final

# design, level, build folder
view_copy = mkdir -p $(VIEWS)/$(1)/$(2) && \
	cp build/$(3)/6_final.gds $(VIEWS)/$(1)/$(2)/$(2).gds && \
	cp build/$(3)/6_final.v $(VIEWS)/$(1)/$(2)/$(2).v && \
	cp build/$(3)/6_final_pg.v $(VIEWS)/$(1)/$(2)/$(2).pg.v && \
	cp build/$(3)/abstract/$(2).lef $(VIEWS)/$(1)/$(2)/ && \
	for corner in slow typ fast; do \
		cp build/$(3)/abstract/$(2)_$$corner.lib $(VIEWS)/$(1)/$(2)/ && \
		cp build/$(3)/spef/$$corner.spef $(VIEWS)/$(1)/$(2)/$(2).$$corner.spef || exit 1; \
	done && \
	cp constraints/$(2).func.sdc constraints/$(2).scan_shift.sdc $(VIEWS)/$(1)/$(2)/
flat_copy = for mode in func scan_shift; do for corner in slow fast; do \
		test -f $(2)/$${mode}_$$corner/summary.txt || \
			{ echo "views: no flat timing report for $(1) in $$mode at $$corner"; exit 1; }; \
		mkdir -p $(VIEWS)/$(1)/flat_timing && cp -r $(2)/$${mode}_$$corner $(VIEWS)/$(1)/flat_timing/ || exit 1; \
	done; done

.PHONY: views
views: build/drx_rx/6_final.gds build/drx_top/6_final.gds build/drx_rx/abstract/drx_rx.lef \
		build/drx_top/abstract/drx_top.lef build/drx_rx/spef/slow.spef build/drx_top/spef/slow.spef
	rm -rf $(VIEWS)
	$(call view_copy,.,drx_rx,drx_rx)
	$(call view_copy,.,drx_top,drx_top)
	cp constraints/drx_flat.func.sdc $(VIEWS)/
	$(call flat_copy,.,$(FLAT_REPORTS))
	cd $(VIEWS) && find . -type f | sort | xargs sha256sum > manifest.txt

# sign-off: each level in full, then the project's own checks across them. A level's run is kept while the content
# of its inputs stays the same (build/signoff/NAME.sha), so make signoff resumes after a stop with the first run
# that did not finish. A run that fails stops make; make -k goes on with the rest.
SIGNOFF_RUNS := build/signoff
SIGNOFF_FLAGS ?=
# each run reads its own configuration and the locked limits that it includes, not the other runs' configurations
signoff_sources = $(sort $(wildcard signoff/*.limits.toml signoff/pending design.json designs/*.json \
	constraints/*.sdc rtl/*.v tb/*.sv tb/*.svh) $(shell find tests/cases -type f))

# configuration, output folder (where the top's configuration looks for its partition's report), layout files
define signoff_run
$(2).sha: $(3) FORCE
	$$(call hash,$$(signoff_sources) signoff/$(1).toml $(3))
$(2).done: $(2).sha
	rm -f $$@
	signoff run signoff/$(1).toml -j $$(THREADS) $$(SIGNOFF_FLAGS) --out $(2)
	touch $$@
endef
# layouts are named by their digests (6_final.gds.sha, abstract/content.sha), which leave out the dates
$(eval $(call signoff_run,drx_rx,$(SIGNOFF_RUNS)/drx_rx,build/drx_rx/1_synth.v build/drx_rx/6_final.odb \
	build/drx_rx/6_final.gds.sha))
$(eval $(call signoff_run,drx_top,$(SIGNOFF_RUNS)/drx_top,build/drx_top/1_synth.v build/drx_top/6_final.odb \
	build/drx_top/6_final.gds.sha build/drx_rx/abstract/content.sha $(SIGNOFF_RUNS)/drx_rx.done))

.PHONY: signoff signoff-rx signoff-top own-checks
signoff: signoff-rx signoff-top own-checks
signoff-rx: $(SIGNOFF_RUNS)/drx_rx.done
signoff-top: $(SIGNOFF_RUNS)/drx_top.done

own-checks: signoff-top
	status=0; \
	$(MAKE) scan-shift-rx scan-shift-top scan-shift-selftest || status=1; \
	$(MAKE) flat-timing flat-timing-selftest || status=1; \
	$(MAKE) check-layout-rx check-layout-top check-layout-selftest || status=1; \
	$(MAKE) xcheck unit || status=1; \
	exit $$status

-include flow/flow.mk
-include scripts/check_layout/checks.mk
-include scripts/scan_shift/scan.mk
-include scripts/flat_timing/flat.mk
include tests/unit.mk
