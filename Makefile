SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 4

.PHONY: all bench xcheck signoff-rx-function signoff-top-function early ci help

all: views

help:
	@echo "make bench        top-level testbench on the RTL (Verilator)"
	@echo "make xcheck       four-state reset check (Icarus)"
	@echo "make ci-flow      partition synthesis through global placement with the CI checks"
	@echo "make early        signoff --early on both levels"
	@echo "make ci           everything that CI runs"
	@echo "make views        hand-off views of both levels"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"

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

ci: signoff-rx-function signoff-top-function xcheck ci-flow early

# hand-off views of both levels: layout, abstract and Liberty per corner, netlists, parasitics per corner,
# constraints per mode, and the flat timing reports of the last make flat-timing
VIEWS := build/views
FLAT_REPORTS ?= build/flat/final
.PHONY: views
views: build/drx_rx/6_final.gds build/drx_top/6_final.gds build/drx_rx/abstract/drx_rx.lef \
		build/drx_top/abstract/drx_top.lef build/drx_rx/spef/slow.spef build/drx_top/spef/slow.spef
	@for mode in func scan_shift; do for corner in slow fast; do \
		test -f $(FLAT_REPORTS)/$${mode}_$$corner/summary.txt || \
			{ echo "views: no flat timing report for $$mode at $$corner (make flat-timing)"; exit 1; }; done; done
	rm -rf $(VIEWS)
	for level in drx_rx drx_top; do \
		mkdir -p $(VIEWS)/$$level && \
		cp build/$$level/6_final.gds $(VIEWS)/$$level/$$level.gds && \
		cp build/$$level/6_final.v $(VIEWS)/$$level/$$level.v && \
		cp build/$$level/6_final_pg.v $(VIEWS)/$$level/$$level.pg.v && \
		cp build/$$level/abstract/$$level.lef $(VIEWS)/$$level/ && \
		for corner in slow typ fast; do \
			cp build/$$level/abstract/$${level}_$$corner.lib $(VIEWS)/$$level/ && \
			cp build/$$level/spef/$$corner.spef $(VIEWS)/$$level/$$level.$$corner.spef || exit 1; \
		done && \
		cp constraints/$$level.func.sdc constraints/$$level.scan_shift.sdc $(VIEWS)/$$level/ || exit 1; \
	done
	mkdir -p $(VIEWS)/flat_timing
	for mode in func scan_shift; do for corner in slow fast; do \
		cp -r $(FLAT_REPORTS)/$${mode}_$$corner $(VIEWS)/flat_timing/ || exit 1; done; done
	find $(VIEWS) -type f | sort > $(VIEWS)/manifest.txt

# sign-off: each level in full, then the project's own checks across them
.PHONY: signoff signoff-rx signoff-top own-checks
signoff: signoff-rx signoff-top own-checks

signoff-rx: build/drx_rx/6_final.gds
	signoff run signoff/drx_rx.toml -j $(THREADS) --out build/signoff/drx_rx

signoff-top: build/drx_top/6_final.gds signoff-rx
	signoff run signoff/drx_top.toml -j $(THREADS) --out build/signoff/drx_top

own-checks: signoff-top
	status=0; \
	$(MAKE) scan-shift-rx scan-shift-top scan-shift-selftest || status=1; \
	$(MAKE) flat-timing flat-timing-selftest || status=1; \
	$(MAKE) check-layout-rx check-layout-top check-layout-selftest || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

-include flow/flow.mk
-include scripts/check_layout/checks.mk
-include scripts/scan_shift/scan.mk
-include scripts/flat_timing/flat.mk
include eco/eco.mk
