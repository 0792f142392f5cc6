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

signoff-rx-function:
	signoff run signoff/drx_rx.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/ci_drx_rx

signoff-top-function:
	signoff run signoff/drx_top.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/ci_drx_top

early: build/drx_rx/3_place.odb build/drx_top/1_synth.v
	signoff run signoff/drx_rx.toml -j $(THREADS) --early build/drx_rx/3_place.odb --out build/signoff/early_drx_rx
	signoff run signoff/drx_top.toml -j $(THREADS) --early build/drx_top/1_synth.v --out build/signoff/early_drx_top

ci: signoff-rx-function signoff-top-function xcheck ci-flow early

-include flow/flow.mk
