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

# hand-off views of both levels
VIEWS := build/views
.PHONY: views
views: build/drx_rx/6_final.gds build/drx_top/6_final.gds build/drx_rx/abstract/drx_rx.lef
	mkdir -p $(VIEWS)/drx_rx $(VIEWS)/drx_top
	for level in drx_rx drx_top; do \
		cp build/$$level/6_final.gds $(VIEWS)/$$level/$$level.gds && \
		cp build/$$level/6_final.v $(VIEWS)/$$level/$$level.v && \
		cp build/$$level/6_final.spef $(VIEWS)/$$level/$$level.spef && \
		cp build/$$level/6_final.def $(VIEWS)/$$level/$$level.def && \
		cp constraints/$$level.func.sdc constraints/$$level.scan_shift.sdc $(VIEWS)/$$level/ || exit 1; \
	done
	cp build/drx_rx/abstract/drx_rx.lef build/drx_rx/abstract/drx_rx_*.lib $(VIEWS)/drx_rx/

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
