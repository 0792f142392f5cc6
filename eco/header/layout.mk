# Release 1.1's netlist steps: the new synthesis of each level, the registers whose inputs changed, their cones and
# the patch that the insertion takes, on release 1.0's ECO netlists. They need no database.
HEADER_RX := build/header_rx
HEADER_TOP := build/header_top
# release 1.0's ECO partition netlist, made by its own netlist step; release 1.0's ECO top kept the base top's
HEADER_FROZEN_RX ?= $(ECO_RX)
HEADER_FROZEN_TOP ?= $(ECO_TOP_FROZEN)
HEADER_RX_RTL = $(sort $(wildcard $(CURDIR)/$(HEADER_RTL)/*.v))
header_step = NUM_CORES=$(NUM_CORES) HEADER_BASE_RX=$(ECO_RX_FROZEN) HEADER_FROZEN_RX=$(HEADER_FROZEN_RX) \
	HEADER_FROZEN_TOP=$(HEADER_FROZEN_TOP) \
	bash eco/header/layout/run.sh $(1)

.PHONY: header-layout-help header-rx-synth header-top-synth header-rx-netlist header-top-netlist

header-layout-help:
	@echo "make header-rx-synth    synthesis of the release 1.1 partition RTL with the partition's settings"
	@echo "make header-top-synth   synthesis of the release 1.1 top, the changed modules kept as modules"
	@echo "make header-rx-netlist  the partition's netlist, changed registers, cones and patch in $(HEADER_RX)"
	@echo "make header-top-netlist the top's netlist, changed registers, cones and patch in $(HEADER_TOP)"
	@echo "make header-rx-layout   the partition's patch on release 1.0's ECO partition database, through GDS"
	@echo "make header-rx-abstract the 1.1 partition's abstract (LEF, Liberty at fast, typ and slow)"
	@echo "make header-top-layout  the top's patch on release 1.0's ECO top database, through GDS"
	@echo "make header-top-merged-selftest  the GDS merge check, which must fail on release 1.0's ECO top"

# keyed by content, as the ECO steps are: the patched RTL, the synthesis settings, the netlist scripts and the
# frozen netlists, which are read but never made here (release 1.0's partition netlist comes from its own step)
$(HEADER_RTL)/content.sha: $(HEADER_RTL)/.patched
	$(call hash,$(HEADER_RTL)/*.v)
$(HEADER_RX)/stamps/synth.sha: FORCE
	$(call hash,flow/drx_rx/config.mk flow/drx_rx/keep_row_registers.tcl)
$(HEADER_TOP)/stamps/synth.sha: FORCE
	$(call hash,flow/drx_top/config.mk eco/header/layout/keep_changed.tcl)
$(HEADER_RX)/stamps/netlist.sha: FORCE
	$(call hash,$(addprefix eco/header/layout/,run.sh apply.py prove.py) $(addprefix eco/layout/,cones.py patch.py netlist.py))
$(HEADER_TOP)/stamps/netlist.sha: FORCE
	$(call hash,$(addprefix eco/header/layout/,run.sh apply.py prove.py flatten.py equivalent.py rectify.py) \
		$(addprefix eco/layout/,cones.py patch.py netlist.py))
$(HEADER_RX)/stamps/frozen.sha: FORCE
	@test -f $(HEADER_FROZEN_RX)/patch.txt || { echo "no $(HEADER_FROZEN_RX)/patch.txt: run release 1.0's netlist step"; \
		exit 1; }
	$(call hash,$(ECO_RX_FROZEN)/1_synth.v $(HEADER_FROZEN_RX)/patch.txt)
$(HEADER_TOP)/stamps/frozen.sha: FORCE
	@test -f $(HEADER_FROZEN_TOP)/1_synth.v || { echo "no $(HEADER_FROZEN_TOP)/1_synth.v: make top-synth first"; exit 1; }
	$(call hash,$(HEADER_FROZEN_TOP)/1_synth.v)

header-rx-synth: $(HEADER_RX)/synth.v
$(HEADER_RX)/orfs/results/ihp-sg13g2/drx_rx/base/1_2_yosys.v: $(HEADER_RTL)/content.sha $(HEADER_RX)/stamps/synth.sha
	rm -f $(dir $@)1_*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/drx_rx/config.mk WORK_HOME=$(CURDIR)/$(HEADER_RX)/orfs \
		PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) RX_RTL="$(HEADER_RX_RTL)" $(CURDIR)/$@
$(HEADER_RX)/synth.v: $(HEADER_RX)/orfs/results/ihp-sg13g2/drx_rx/base/1_2_yosys.v
	cmp -s $< $@ || cp $< $@

# the top's flat synthesis, with the modules that release 1.1 changes kept as modules of their own
header-top-synth: $(HEADER_TOP)/synth.v
$(HEADER_TOP)/orfs/results/ihp-sg13g2/drx_top/base/1_2_yosys.v: $(HEADER_RTL)/content.sha $(HEADER_TOP)/stamps/synth.sha
	rm -f $(dir $@)1_*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/drx_top/config.mk WORK_HOME=$(CURDIR)/$(HEADER_TOP)/orfs \
		PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) RX_RTL="$(HEADER_RX_RTL)" TOP_RTL="$(HEADER_RX_RTL)" \
		SYNTH_CANONICALIZE_TCL=$(CURDIR)/eco/header/layout/keep_changed.tcl $(CURDIR)/$@
# the partitions' default parameter goes, as in the top's own netlist
$(HEADER_TOP)/synth.v: $(HEADER_TOP)/orfs/results/ihp-sg13g2/drx_top/base/1_2_yosys.v
	sed -e '/^  drx_rx #($$/,/^  ) u_rx[0-3] ($$/{/^  drx_rx #($$/d;/CHANNELS/d;s/^  ) \(u_rx[0-3]\) ($$/  drx_rx \1 (/}' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# each step writes its netlist beside its patch; both keep their dates when written again unchanged, so the step
# itself is marked done by a stamp of its own, which a new synthesis with the same patch leaves behind
header_keep = for file in patch.txt 1_synth.v; do if [ -f $(1)/$$file ]; then cp -p $(1)/$$file $(1)/$$file.old; fi; done
header_restore = for file in patch.txt 1_synth.v; do if cmp -s $(1)/$$file $(1)/$$file.old; then \
	touch -r $(1)/$$file.old $(1)/$$file; fi; rm -f $(1)/$$file.old; done

header-rx-netlist: $(HEADER_RX)/stamps/netlist.done
$(HEADER_RX)/stamps/netlist.done: $(HEADER_RX)/synth.v $(HEADER_RX)/stamps/netlist.sha $(HEADER_RX)/stamps/frozen.sha
	$(call header_keep,$(HEADER_RX))
	$(call header_step,rx-netlist)
	$(call header_restore,$(HEADER_RX))
	touch $@
$(HEADER_RX)/patch.txt $(HEADER_RX)/1_synth.v: $(HEADER_RX)/stamps/netlist.done ;

header-top-netlist: $(HEADER_TOP)/stamps/netlist.done
$(HEADER_TOP)/stamps/netlist.done: $(HEADER_TOP)/synth.v $(HEADER_TOP)/stamps/netlist.sha $(HEADER_TOP)/stamps/frozen.sha
	$(call header_keep,$(HEADER_TOP))
	$(call header_step,top-netlist)
	$(call header_restore,$(HEADER_TOP))
	touch $@
$(HEADER_TOP)/patch.txt $(HEADER_TOP)/1_synth.v: $(HEADER_TOP)/stamps/netlist.done ;

# Release 1.1's layouts, each an ECO on release 1.0's ECO database of its level as make signoff builds it: the
# partition's patch on build/eco_rx/6_final.odb by release 1.0's ECO steps (insert beside the unit, route the
# touched nets, repair on the final wires, shift mode, final stage, GDS, abstract); the top's patch on
# build/eco_top/6_final.odb by the same insertion, then the top's repair rounds, final stages and GDS with the
# 1.1 partition's layout in every instance. Each step is keyed by the content of the scripts it runs; the frozen
# databases by their GDS digests, which leave out the dates.
.PHONY: header-rx-layout header-rx-abstract header-top-layout header-top-merged-selftest
header_rx_layout = NUM_CORES=$(NUM_CORES) ECO_RX_BUILD=$(HEADER_RX) ECO_FROZEN_DIR=$(ECO_RX) bash eco/layout/run.sh $(1)
header_top_layout = NUM_CORES=$(NUM_CORES) ECO_TOP_BUILD=$(HEADER_TOP) ECO_TOP_FROZEN=$(ECO_TOP) \
	ECO_RX_VIEWS=$(or $(2),$(HEADER_RX)/abstract) ECO_RX_GDS=$(HEADER_RX)/6_final.gds bash eco/layout/top.sh $(1)

$(HEADER_RX)/stamps/insert.sha: FORCE
	$(call hash,eco/layout/run.sh eco/layout/insert.tcl flow/scripts/setup.tcl)
$(HEADER_RX)/stamps/fix.sha: FORCE
	$(call hash,eco/layout/run.sh eco/layout/shift_misses.py $(addprefix flow/scripts/,fix_rounds.sh fix.tcl \
		extract.tcl timing.tcl final.tcl setup.tcl))
$(HEADER_RX)/stamps/gds.sha: FORCE
	$(call hash,eco/layout/run.sh)
$(HEADER_RX)/stamps/abstract.sha: FORCE
	$(call hash,eco/layout/run.sh flow/scripts/abstract.tcl flow/scripts/setup.tcl constraints/drx_rx.func.sdc)

header-rx-layout: $(HEADER_RX)/6_final.gds.sha
$(HEADER_RX)/5_3_eco.odb: $(HEADER_RX)/patch.txt $(ECO_RX)/6_final.gds.sha $(HEADER_RX)/stamps/insert.sha
	$(call header_rx_layout,insert)
$(HEADER_RX)/6_final.odb: $(HEADER_RX)/5_3_eco.odb $(HEADER_RX)/stamps/fix.sha
	$(call header_rx_layout,fix)
	$(call header_rx_layout,shift)
	$(call header_rx_layout,final)
$(HEADER_RX)/6_final.gds: $(HEADER_RX)/6_final.odb $(HEADER_RX)/stamps/gds.sha
	$(call header_rx_layout,gds)
$(HEADER_RX)/6_final.gds.sha: $(HEADER_RX)/6_final.gds
	$(call gds_hash,$<)

header-rx-abstract: $(HEADER_RX)/abstract/content.sha
$(HEADER_RX)/abstract/drx_rx.lef: $(HEADER_RX)/6_final.odb $(HEADER_RX)/stamps/abstract.sha
	$(call header_rx_layout,abstract)
$(HEADER_RX)/abstract/content.sha: $(HEADER_RX)/abstract/drx_rx.lef
	$(call hash,$(addprefix $(HEADER_RX)/abstract/,drx_rx.lef drx_rx_fast.lib drx_rx_typ.lib drx_rx_slow.lib))

$(HEADER_TOP)/stamps/insert.sha: FORCE
	$(call hash,eco/layout/top.sh eco/layout/insert.tcl flow/scripts/setup.tcl)
$(HEADER_TOP)/stamps/fix.sha: FORCE
	$(call hash,eco/layout/top.sh $(addprefix flow/scripts/,fix_rounds.sh fix.tcl extract.tcl timing.tcl final.tcl \
		final_lef.tcl setup.tcl))
$(HEADER_TOP)/stamps/gds.sha: FORCE
	$(call hash,eco/layout/top.sh eco/layout/merged.py)

header-top-layout: $(HEADER_TOP)/6_final.gds.sha
# The insertion and the repair rounds time the top against release 1.0's ECO partition views, whose pins, pin
# shapes and abstract the 1.1 partition keeps, so that the top's change need not wait for the partition's own.
# The repaired top is then timed against the 1.1 partition's views; where it misses there, the rounds run again
# from the insertion with those views.
$(HEADER_TOP)/5_3_eco.odb: $(HEADER_TOP)/patch.txt $(ECO_TOP)/6_final.gds.sha $(ECO_RX)/abstract/content.sha \
		$(HEADER_TOP)/stamps/insert.sha
	$(call header_top_layout,insert,$(ECO_RX)/abstract)
$(HEADER_TOP)/stamps/fixed.done: $(HEADER_TOP)/5_3_eco.odb $(HEADER_TOP)/stamps/fix.sha
	$(call header_top_layout,fix,$(ECO_RX)/abstract)
	touch $@
$(HEADER_TOP)/stamps/timed.done: $(HEADER_TOP)/stamps/fixed.done $(HEADER_RX)/abstract/content.sha
	$(call header_top_layout,timing)
	if grep -q " worst -\| electrical misses [1-9]" $(HEADER_TOP)/reports/6_final/timing.txt; then \
		$(call header_top_layout,fix); fi
	touch $@
$(HEADER_TOP)/6_final.odb: $(HEADER_TOP)/stamps/timed.done ;
$(HEADER_TOP)/6_final.gds: $(HEADER_TOP)/6_final.odb $(HEADER_RX)/6_final.gds.sha $(HEADER_TOP)/stamps/gds.sha
	$(call header_top_layout,gds)
	$(call header_top_layout,merged)
$(HEADER_TOP)/6_final.gds.sha: $(HEADER_TOP)/6_final.gds
	$(call gds_hash,$<)

# the merge check must fail on release 1.0's ECO top, whose instances hold release 1.0's ECO partition
header-top-merged-selftest:
	if MERGED_TOP_GDS=$(ECO_TOP)/6_final.gds MERGED_LOG=merged_frozen $(call header_top_layout,merged); then \
		echo "selftest: release 1.0's ECO top passed as holding the 1.1 partition"; exit 1; fi
	grep -q "^FAIL merged: drx_rx in the top .* differs from" $(HEADER_TOP)/logs/merged_frozen.log
	@echo "merge check selftest: passed"

# the project's own checks of release 1.1's layouts: macros against release 1.0's ECO databases (the check's
# self-test on the top's database, where it must name a moved SRAM), scan shift through every chain of both
# levels, the top simulating the 1.1 partition's netlist in each instance, and flat timing across both levels
.PHONY: header-rx-frozen header-top-frozen header-frozen-selftest header-rx-scan header-top-scan header-flat-timing
header-rx-frozen:
	$(MAKE) check-frozen-rx FROZEN_DB=$(ECO_RX)/6_final.odb ECO_DB=$(HEADER_RX)/6_final.odb \
		FROZEN_CHECK_DIR=$(HEADER_RX)/checks
header-top-frozen:
	$(MAKE) check-frozen-rx FROZEN_DB=$(ECO_TOP)/6_final.odb ECO_DB=$(HEADER_TOP)/6_final.odb \
		FROZEN_CHECK_DIR=$(HEADER_TOP)/checks FROZEN_LEVEL=drx_top
header-frozen-selftest:
	$(MAKE) check-frozen-selftest FROZEN_DB=$(ECO_TOP)/6_final.odb FROZEN_CHECK_DIR=$(HEADER_TOP)/checks

header-rx-scan:
	SCAN_FOUR_STATE=1 $(scan_shift) drx_rx $(HEADER_RX)/6_final.odb build/scan/header_rx
header-top-scan: header-rx-scan
	SCAN_FOUR_STATE=$(SCAN_TOP_FOUR_STATE) SCAN_PARTITION_DIR=build/scan/header_rx $(scan_shift) drx_top \
		$(HEADER_TOP)/6_final.odb build/scan/header_top

# flat timing of release 1.1 on both levels' sign-off netlists and parasitics
HEADER_TOP_SIGNOFF ?= $(HEADER_TOP)/signoff
HEADER_RX_SIGNOFF ?= $(HEADER_RX)/signoff
header-flat-timing:
	$(MAKE) flat-timing FLAT_OUT=build/flat/header \
		FLAT_TOP_NETLIST=$(HEADER_TOP_SIGNOFF)/layout/final.v FLAT_RX_NETLIST=$(HEADER_RX_SIGNOFF)/layout/final.v \
		FLAT_TOP_SPEF_slow=$(HEADER_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		FLAT_TOP_SPEF_fast=$(HEADER_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		FLAT_RX_SPEF_slow=$(HEADER_RX_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		FLAT_RX_SPEF_fast=$(HEADER_RX_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# pictures of release 1.1's layouts: the cells that release 1.0's ECO database does not hold in red
.PHONY: header-pictures
header-pictures: $(HEADER_RX)/6_final.odb $(HEADER_TOP)/6_final.odb
	PICTURE_FROZEN=$(ECO_RX)/6_final.odb PICTURE_DB=$(HEADER_RX)/6_final.odb PICTURE_SVG=$(HEADER_RX)/reports/eco.svg \
		PICTURE_WIDTH=600 openroad -no_init -exit eco/layout/picture.tcl
	convert $(HEADER_RX)/reports/eco.svg -resize 600x -colors 24 PNG8:doc/images/header_rx_final.png
	PICTURE_FROZEN=$(ECO_TOP)/6_final.odb PICTURE_DB=$(HEADER_TOP)/6_final.odb PICTURE_SVG=$(HEADER_TOP)/reports/eco.svg \
		openroad -no_init -exit eco/layout/picture.tcl
	convert $(HEADER_TOP)/reports/eco.svg -resize 900x -colors 24 PNG8:doc/images/header_top_final.png
