FLAT_THREADS ?= 2
flat_script := scripts/flat_timing/flat_timing.tcl
flat_export := scripts/flat_timing/export.tcl

# final netlists and parasitics, as the full sign-off runs of both levels leave them
SIGNOFF_OUT ?= build/signoff
FLAT_RX_RUN ?= drx_rx
FLAT_TOP_RUN ?= drx_top
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/layout/final.v
FLAT_RX_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_RX_RUN)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= $(SIGNOFF_OUT)/$(FLAT_TOP_RUN)/parasitics/fast_1p32V_m40C.spef
FLAT_RX_SPEF_slow ?= $(SIGNOFF_OUT)/$(FLAT_RX_RUN)/parasitics/slow_1p08V_125C.spef
FLAT_RX_SPEF_fast ?= $(SIGNOFF_OUT)/$(FLAT_RX_RUN)/parasitics/fast_1p32V_m40C.spef
FLAT_INSTANCES ?= u_rx0 u_rx1 u_rx2 u_rx3
FLAT_SDC_func ?= constraints/drx_top.func.sdc constraints/drx_flat.func.sdc
FLAT_SDC_scan_shift ?= constraints/drx_top.scan_shift.sdc
FLAT_MODES ?= func scan_shift
FLAT_CORNERS ?= slow fast
FLAT_OUT ?= build/flat/final

# one sta session for each mode and corner: out, mode, corner, top netlist, partition netlist, top SPEF,
# partition SPEF by instance, and further environment
flat_session = mkdir -p $(1)/$(2)_$(3) && set -o pipefail && \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1)/$(2)_$(3) FLAT_SDC="$(FLAT_SDC_$(2))" \
	FLAT_TOP_NETLIST=$(strip $(4)) FLAT_RX_NETLIST=$(strip $(5)) FLAT_TOP_SPEF="$(strip $(6))" FLAT_RX_SPEF="$(strip $(7))" $(8) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(flat_script) 2>&1 | tee $(1)/$(2)_$(3)/sta.log
flat_by_instance = $(foreach instance,$(or $(2),$(FLAT_INSTANCES)),$(instance)=$(1))

# every mode at both corners; a session that fails leaves the others to run
.PHONY: flat-timing flat-timing-dev flat-timing-selftest
flat-timing:
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		($(call flat_session,$(FLAT_OUT),$(mode),$(corner),$(FLAT_TOP_NETLIST),$(FLAT_RX_NETLIST),\
			$(FLAT_TOP_SPEF_$(corner)),$(call flat_by_instance,$(FLAT_RX_SPEF_$(corner))))) || status=1;)) \
	for summary in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner)/summary.txt)); do \
		grep -qx "flat timing PASS" $$summary 2>/dev/null || { echo "flat timing: no pass in $$summary"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "flat timing: every mode and corner passed"; exit $$status

# development inputs from the placed databases, with wires estimated from placement and no clock tree. The
# databases are read where they stand and never named as prerequisites, so that make leaves the layout flow alone.
flat_export_level = if ! test -f $(2); then echo "flat timing: missing $(2)"; exit 1; fi; mkdir -p $(1) && \
	EXPORT_DB=$(2) EXPORT_NETLIST=$(1)/$(3).v EXPORT_SPEF=$(1)/$(3).spef EXPORT_EDIT=$(4) \
	openroad -no_init -exit -threads $(FLAT_THREADS) $(flat_export) > $(1)/export_$(3).log 2>&1 || \
	{ echo "flat timing: no export from $(2) (export_$(3).log)"; exit 1; }
flat_dev_levels = $(call flat_export_level,$(1),build/drx_rx/3_place.odb,drx_rx); \
	$(call flat_export_level,$(1),build/drx_top/3_place.odb,drx_top)

flat_dev := build/flat/dev
flat-timing-dev:
	@$(call flat_dev_levels,$(flat_dev))
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		($(call flat_session,$(flat_dev),$(mode),$(corner),$(flat_dev)/drx_top.v,$(flat_dev)/drx_rx.v,\
			$(flat_dev)/drx_top.spef,$(call flat_by_instance,$(flat_dev)/drx_rx.spef),FLAT_DEV=1)) || status=1;)) \
	exit $$status

# the check must fail without parasitics, with one instance's parasitics left out, with one load of a top net
# left out of its parasitics (naming the driver), and with a slow boundary net
flat_selftest := build/flat/selftest
flat-timing-selftest:
	$(call flat_dev_levels,$(flat_selftest))
	$(call flat_export_level,$(flat_selftest),build/drx_top/3_place.odb,drx_top_delay,tests/cases/flat_bad/boundary_delay.tcl)
	! ($(call flat_session,$(flat_selftest)/no_spef,func,slow,$(flat_selftest)/drx_top.v,$(flat_selftest)/drx_rx.v,,))
	grep -q "^FAIL inputs: no parasitics for u_rx0" $(flat_selftest)/no_spef/func_slow/summary.txt
	$(call flat_session,$(flat_selftest)/good,func,slow,$(flat_selftest)/drx_top.v,$(flat_selftest)/drx_rx.v,\
		$(flat_selftest)/drx_top.spef,\
		$(call flat_by_instance,$(flat_selftest)/drx_rx.spef),FLAT_DEV=1) || true
	grep -q "^ok   parasitics:" $(flat_selftest)/good/func_slow/summary.txt
	! grep -q "^FAIL boundary:" $(flat_selftest)/good/func_slow/summary.txt
	! ($(call flat_session,$(flat_selftest)/missing_u_rx2,func,slow,$(flat_selftest)/drx_top.v,$(flat_selftest)/drx_rx.v,\
		$(flat_selftest)/drx_top.spef,\
		$(call flat_by_instance,$(flat_selftest)/drx_rx.spef,$(filter-out u_rx2,$(FLAT_INSTANCES))),FLAT_DEV=1))
	grep -q "^FAIL parasitics: .*u_rx2/" $(flat_selftest)/missing_u_rx2/func_slow/summary.txt
	python3 tests/cases/flat_bad/drop_load.py $(flat_selftest)/drx_top.spef $(flat_selftest)/drx_top_partial.spef \
		> $(flat_selftest)/partial_driver.txt
	! ($(call flat_session,$(flat_selftest)/partial,func,slow,$(flat_selftest)/drx_top.v,$(flat_selftest)/drx_rx.v,\
		$(flat_selftest)/drx_top_partial.spef,$(call flat_by_instance,$(flat_selftest)/drx_rx.spef),FLAT_DEV=1))
	# OpenSTA escapes the hierarchy divider inside a flattened instance's name (u_matcher\/place1/X)
	sed 's/\\//g' $(flat_selftest)/partial/func_slow/summary.txt | \
		grep -q "^FAIL parasitics: .*1 partially annotated: $$(cat $(flat_selftest)/partial_driver.txt)"
	! ($(call flat_session,$(flat_selftest)/delay,func,slow,$(flat_selftest)/drx_top_delay.v,$(flat_selftest)/drx_rx.v,\
		$(flat_selftest)/drx_top_delay.spef,$(call flat_by_instance,$(flat_selftest)/drx_rx.spef),FLAT_DEV=1))
	grep -q "^ok   parasitics:" $(flat_selftest)/delay/func_slow/summary.txt
	grep -q "^FAIL boundary: max u_rx1 in -" $(flat_selftest)/delay/func_slow/summary.txt
	@echo "flat timing selftest: passed"
