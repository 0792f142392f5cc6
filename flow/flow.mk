NUM_CORES ?= 4
FLOW_DIR := $(CURDIR)/flow
SHELL := /bin/bash

RX_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
TOP_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))

rx_build := build/drx_rx
RX_ABSTRACT ?= $(rx_build)/abstract
top_build := build/drx_top
rx_synth := $(rx_build)/orfs/results/ihp-sg13g2/drx_rx/base/1_2_yosys.v
top_synth := $(top_build)/orfs/results/ihp-sg13g2/drx_top/base/1_2_yosys.v

orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) RX_RTL="$(RX_RTL)" TOP_RTL="$(TOP_RTL)"

# one openroad session per stage, each reading the previous database. The top's sessions load one corner, the
# slow one unless the stage names the fast one (flow/scripts/setup.tcl gives the reason).
stage = mkdir -p build/$(1)/logs && set -o pipefail && $(if $(filter drx_top,$(1)),CORNERS=slow) $(4) \
	LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST=$(2) SDC_FUNC=constraints/$(1).func.sdc SDC_SCAN=constraints/$(1).scan_shift.sdc \
	ABSTRACT_DIR=$(RX_ABSTRACT) \
	openroad -no_init -exit -threads $(NUM_CORES) $(FLOW_DIR)/scripts/$(3).tcl 2>&1 | tee build/$(1)/logs/$(3)$(5).log

# after the detailed route, rounds of repair on the routed wires (fix_rounds.sh) lead to the final stage. The
# partition comes to them through its repair stage (eco.tcl), which routes every net again; the top comes
# straight from its detailed route, having been repaired on its global routes.
FIX_START_drx_rx := 5_3_eco
FIX_START_drx_top := 5_3_clock
FIX_ROUNDS ?= 5

rx_stages := floorplan macros pins scan_replace pdn place scan_stitch legalize cts cts_scan groute droute eco fix final gds
top_stages := $(filter-out eco,$(rx_stages)) clock_eco

.PHONY: rx-synth top-synth $(addprefix rx-,$(rx_stages)) $(addprefix top-,$(top_stages)) rx-report top-report

# stamps hold a hash of a step's own sources and are rewritten only when it changes, so that new dates alone,
# as after a fresh checkout, redo nothing
hash = @mkdir -p $(@D) && sha256sum $(1) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
# a GDS is keyed by its content without the dates that KLayout writes into it
gds_hash = @python3 scripts/gds_digest.py $(1) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: FORCE
FORCE:

# synthesis by ORFS
# ORFS redoes synthesis only for newer sources, so its results go first when the settings change
rx-synth: $(rx_build)/1_synth.v
$(rx_synth): $(rx_build)/stamps/synth.sha
	rm -f $(dir $@)1_*
	$(call orfs,drx_rx) $(CURDIR)/$(rx_synth)
$(rx_build)/stamps/synth.sha: FORCE
	$(call hash,$(RX_RTL) $(FLOW_DIR)/drx_rx/config.mk $(FLOW_DIR)/drx_rx/keep_row_registers.tcl)
# an unchanged netlist keeps its date, so that the stages after it stand
$(rx_build)/1_synth.v: $(rx_synth)
	cmp -s $< $@ || cp $< $@

top-synth: $(top_build)/1_synth.v
$(top_synth): $(top_build)/stamps/synth.sha
	rm -f $(dir $@)1_*
	$(call orfs,drx_top) $(CURDIR)/$(top_synth)
$(top_build)/stamps/synth.sha: FORCE
	$(call hash,$(TOP_RTL) $(FLOW_DIR)/drx_top/config.mk $(FLOW_DIR)/drx_top/keep_matcher.tcl)
# the black-box partitions keep their default parameter in the netlist, which OpenROAD's reader rejects
$(top_build)/1_synth.v: $(top_synth)
	sed -e '/^  drx_rx #($$/,/^  ) u_rx[0-3] ($$/{/^  drx_rx #($$/d;/CHANNELS/d;s/^  ) \(u_rx[0-3]\) ($$/  drx_rx \1 (/}' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# stages, each writing its own database
define stage_rules
$(1)-floorplan: build/$(2)/2_1_floorplan.odb
build/$(2)/2_1_floorplan.odb: $(3) build/$(2)/stamps/floorplan.sha $(4)
	$$(call stage,$(2),$(3),floorplan)
build/$(2)/stamps/floorplan.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/scripts/setup.tcl constraints/$(2).func.sdc)
$(1)-macros: build/$(2)/2_2_macros.odb
build/$(2)/2_2_macros.odb: build/$(2)/2_1_floorplan.odb build/$(2)/stamps/macros.sha
	$$(call stage,$(2),$(3),macros)
build/$(2)/stamps/macros.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/macros.tcl)
$(1)-pins: build/$(2)/2_3_pins.odb
build/$(2)/2_3_pins.odb: build/$(2)/2_2_macros.odb build/$(2)/stamps/pins.sha
	$$(call stage,$(2),$(3),pins)
build/$(2)/stamps/pins.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/pins.tcl $(FLOW_DIR)/scripts/pin_plan.tcl)
$(1)-scan_replace: build/$(2)/2_4_scan.odb
build/$(2)/2_4_scan.odb: build/$(2)/2_3_pins.odb build/$(2)/stamps/scan_replace.sha
	$$(call stage,$(2),$(3),scan_replace)
build/$(2)/stamps/scan_replace.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/scan_replace.tcl)
$(1)-pdn: build/$(2)/2_5_pdn.odb
build/$(2)/2_5_pdn.odb: build/$(2)/2_4_scan.odb build/$(2)/stamps/pdn.sha
	$$(call stage,$(2),$(3),pdn)
build/$(2)/stamps/pdn.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/pdn.tcl)
$(1)-place: build/$(2)/3_1_global.odb
build/$(2)/3_1_global.odb: build/$(2)/2_5_pdn.odb build/$(2)/stamps/place.sha
	$$(call stage,$(2),$(3),place)
build/$(2)/stamps/place.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/pin_plan.tcl)
$(1)-scan_stitch: build/$(2)/3_2_stitch.odb
build/$(2)/3_2_stitch.odb: build/$(2)/3_1_global.odb build/$(2)/stamps/scan_stitch.sha
	$$(call stage,$(2),$(3),scan_stitch)
build/$(2)/stamps/scan_stitch.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/scan_stitch.tcl)
$(1)-legalize: build/$(2)/3_place.odb
build/$(2)/3_place.odb: build/$(2)/3_2_stitch.odb build/$(2)/stamps/legalize.sha
	$$(call stage,$(2),$(3),legalize)
build/$(2)/stamps/legalize.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/legalize.tcl)
$(1)-cts: build/$(2)/4_1_cts.odb
build/$(2)/4_1_cts.odb: build/$(2)/3_place.odb build/$(2)/stamps/cts.sha
	$$(call stage,$(2),$(3),cts)
build/$(2)/stamps/cts.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/cts.tcl $(if $(filter drx_top,$(2)),$(FLOW_DIR)/scripts/partition_clock.tcl))
$(1)-cts_scan: build/$(2)/4_cts.odb
build/$(2)/4_cts.odb: build/$(2)/4_1_cts.odb build/$(2)/stamps/cts_scan.sha
	$(if $(filter drx_top,$(2)),$$(call stage,$(2),$(3),skew,CORNERS=slow) && \
		$$(call stage,$(2),$(3),hold,CORNERS=fast) && \
		$$(call stage,$(2),$(3),cts_scan,CORNERS=fast),$$(call stage,$(2),$(3),cts_scan))
build/$(2)/stamps/cts_scan.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/cts_scan.tcl constraints/$(2).scan_shift.sdc \
		$(if $(filter drx_top,$(2)),$(FLOW_DIR)/scripts/skew.tcl $(FLOW_DIR)/scripts/hold.tcl $(FLOW_DIR)/scripts/setup.tcl))
$(1)-groute: build/$(2)/5_1_grt.odb
build/$(2)/5_1_grt.odb: build/$(2)/4_cts.odb build/$(2)/stamps/groute.sha
	$$(call stage,$(2),$(3),groute)
build/$(2)/stamps/groute.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/groute.tcl)
$(1)-droute: build/$(2)/5_route.odb
build/$(2)/5_route.odb: build/$(2)/5_1_grt.odb build/$(2)/stamps/droute.sha
	$$(call stage,$(2),$(3),droute)
build/$(2)/stamps/droute.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/droute.tcl)
$(1)-eco: build/$(2)/5_3_eco.odb
build/$(2)/5_3_eco.odb: build/$(2)/5_route.odb build/$(2)/stamps/eco.sha
	$(if $(filter drx_top,$(2)),$$(call stage,$(2),$(3),eco_hold,CORNERS=fast) && )$$(call stage,$(2),$(3),eco)
build/$(2)/stamps/eco.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/eco.tcl $(if $(filter drx_top,$(2)),$(FLOW_DIR)/scripts/eco_hold.tcl))
$(1)-fix: build/$(2)/5_4_fix.odb
build/$(2)/5_4_fix.odb: build/$(2)/$$(FIX_START_$(2)).odb build/$(2)/stamps/fix.sha
	set -o pipefail && $(if $(filter drx_top,$(2)),,CORNERS="slow fast") LEVEL=$(2) BUILD_DIR=build/$(2) \
		FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) SDC_FUNC=constraints/$(2).func.sdc \
		SDC_SCAN=constraints/$(2).scan_shift.sdc ABSTRACT_DIR=$(RX_ABSTRACT) FIX_START=$$(FIX_START_$(2)) \
		FIX_ROUNDS=$(FIX_ROUNDS) bash $(FLOW_DIR)/scripts/fix_rounds.sh
build/$(2)/stamps/fix.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/fix.tcl $(FLOW_DIR)/scripts/fix_rounds.sh $(FLOW_DIR)/scripts/extract.tcl)
$(1)-clock_eco: build/$(2)/5_3_clock.odb
build/$(2)/5_3_clock.odb: build/$(2)/5_route.odb build/$(2)/stamps/clock_eco.sha
	$$(call stage,$(2),$(3),extract,EXTRACT_STAGE=5_route EXTRACT_DIR=build/$(2)/reports/5_3_clock/parasitics,.clock)
	$$(call stage,$(2),$(3),clock_eco,CLOCK_ECO_INPUT=5_route CLOCK_ECO_OUTPUT=5_3_clock \
		EXTRACT_DIR=build/$(2)/reports/5_3_clock/parasitics)
build/$(2)/stamps/clock_eco.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/clock_eco.tcl $(FLOW_DIR)/scripts/extract.tcl)
$(1)-final: build/$(2)/6_final.odb
build/$(2)/6_final.odb: build/$(2)/5_4_fix.odb build/$(2)/stamps/final.sha $(4)
	$$(call stage,$(2),$(3),final)$(if $(filter drx_top,$(2)), && $$(call stage,$(2),$(3),final_lef))
build/$(2)/stamps/final.sha: FORCE
	$$(call hash,$(FLOW_DIR)/scripts/final.tcl $(if $(filter drx_top,$(2)),$(FLOW_DIR)/scripts/final_lef.tcl))
$(1)-gds: build/$(2)/6_final.gds.sha
build/$(2)/6_final.gds: build/$(2)/6_final.odb $(if $(5),$(5).sha)
	$$(call gds,$(2),$(5))
build/$(2)/6_final.gds.sha: build/$(2)/6_final.gds
	$$(call gds_hash,$$<)
$(1)-report: build/$(2)/3_place.odb
	$$(call stage,$(2),$(3),report,MODE=func REPORT_STAGE=3_place,.func)
	$$(call stage,$(2),$(3),report,MODE=scan_shift REPORT_STAGE=3_place,.scan_shift)
$(1)-report-%: build/$(2)/%.odb
	$$(call stage,$(2),$(3),report,MODE=func REPORT_STAGE=$$*,.$$*.func)
	$$(call stage,$(2),$(3),report,MODE=scan_shift REPORT_STAGE=$$*,.$$*.scan_shift)
endef

# GDS: the DEF streamed with the cells' and macros' layouts. KLayout's technology file names the LEFs relative to
# the DEF's folder, so it is generated there.
gds_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
gds_files = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
gds = set -o pipefail && mkdir -p build/$(1)/logs && rm -f build/$(1)/6_final.gds && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
		--output build/$(1)/klayout.lyt --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(gds_lefs) \
		$(if $(2),$(RX_ABSTRACT)/drx_rx.lef) --reference-dir build/$(1) \
		--map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map && \
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def -rd in_files="$(gds_files) $(2)" \
		-rd seal_file="" -rd out_file=build/$(1)/6_final.gds -rd tech_file=build/$(1)/klayout.lyt \
		-rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/gds.log

$(eval $(call stage_rules,rx,drx_rx,$(rx_build)/1_synth.v,))
$(eval $(call stage_rules,top,drx_top,$(top_build)/1_synth.v,$(RX_ABSTRACT)/content.sha,$(rx_build)/6_final.gds))

# partition abstract for the top, one corner a session, from the routed partition. ABSTRACT_STAGE=3_place gives
# a preliminary one from placement, so that the top can start early.
ABSTRACT_STAGE ?= 6_final
.PHONY: rx-abstract
rx-abstract: $(rx_build)/abstract/content.sha
$(rx_build)/abstract/drx_rx.lef: $(rx_build)/$(ABSTRACT_STAGE).odb $(rx_build)/stamps/abstract.sha
	$(call stage,drx_rx,$(rx_build)/1_synth.v,abstract,CORNER=fast ABSTRACT_STAGE=$(ABSTRACT_STAGE),.fast)
	$(call stage,drx_rx,$(rx_build)/1_synth.v,abstract,CORNER=typ ABSTRACT_STAGE=$(ABSTRACT_STAGE),.typ)
	$(call stage,drx_rx,$(rx_build)/1_synth.v,abstract,CORNER=slow ABSTRACT_STAGE=$(ABSTRACT_STAGE),.slow)
# the stages behind the abstract read its content, which an abstract written again unchanged keeps
$(rx_build)/abstract/content.sha: $(rx_build)/abstract/drx_rx.lef
	$(call hash,$(addprefix $(rx_build)/abstract/,drx_rx.lef drx_rx_fast.lib drx_rx_typ.lib drx_rx_slow.lib))
$(rx_build)/stamps/abstract.sha: FORCE
	$(call hash,$(FLOW_DIR)/scripts/abstract.tcl constraints/drx_rx.func.sdc)

# the top's own abstract, for the chip, from its final database
.PHONY: top-abstract
top-abstract: $(top_build)/abstract/drx_top.lef
$(top_build)/abstract/drx_top.lef: $(top_build)/6_final.odb $(top_build)/stamps/abstract.sha
	$(call stage,drx_top,$(top_build)/1_synth.v,abstract,CORNER=fast ABSTRACT_STAGE=6_final ABSTRACT_OUT=$(top_build)/abstract,.fast)
	$(call stage,drx_top,$(top_build)/1_synth.v,abstract,CORNER=typ ABSTRACT_STAGE=6_final ABSTRACT_OUT=$(top_build)/abstract,.typ)
	$(call stage,drx_top,$(top_build)/1_synth.v,abstract,CORNER=slow ABSTRACT_STAGE=6_final ABSTRACT_OUT=$(top_build)/abstract,.slow)
$(top_build)/stamps/abstract.sha: FORCE
	$(call hash,$(FLOW_DIR)/scripts/abstract.tcl constraints/drx_top.func.sdc)

# parasitics of each level's final database at the typical, slow and fast corners, as sign-off extracts them
.PHONY: rx-spef top-spef
rx-spef: $(rx_build)/spef/slow.spef
top-spef: $(top_build)/spef/slow.spef
build/%/spef/slow.spef: build/%/6_final.odb
	$(call stage,$*,build/$*/1_synth.v,extract,EXTRACT_STAGE=6_final EXTRACT_DIR=build/$*/spef,.views)

# checks on a placed level
check_level = $(call stage,$(1),$(2),ci_checks,MODE=func,.func) && \
	$(call stage,$(1),$(2),ci_checks,MODE=scan_shift,.scan_shift) && \
	! grep -H -E "\[WARNING STA-[0-9]+\] .*not found|\[WARNING STA-0471\]" build/$(1)/logs/*.log && \
	LEVEL=$(1) CHECK_DB=build/$(1)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: ci-flow rx-check top-check floorplan-check-selftest
ci-flow: rx-check floorplan-check-selftest
rx-check: $(rx_build)/3_place.odb
	$(call check_level,drx_rx,$(rx_build)/1_synth.v)
top-check: $(top_build)/3_place.odb
	$(call check_level,drx_top,$(top_build)/1_synth.v)

# the floorplan check must fail on a broken copy of the placed partition
floorplan-check-selftest: $(rx_build)/3_place.odb
	set -o pipefail; LEVEL=drx_rx CHECK_DB=$(rx_build)/3_place.odb CHECK_EDIT=tests/cases/floorplan_bad/edit.tcl \
		openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(rx_build)/logs/floorplan_bad.log; \
		status=$$?; test $$status -ne 0
	@while read -r key; do grep -q "^FAIL $$key:" $(rx_build)/logs/floorplan_bad.log || \
		{ echo "selftest: no $$key failure"; exit 1; }; done < tests/cases/floorplan_bad/expected.txt
	@echo "floorplan check selftest: passed"

# pictures for the documents
.PHONY: rx-picture top-picture rx-picture-final top-picture-final
rx-picture-final: $(rx_build)/6_final.odb
	$(call stage,drx_rx,$(rx_build)/1_synth.v,picture,PICTURE_STAGE=6_final)
	convert $(rx_build)/reports/placement.svg -resize 600x -colors 24 PNG8:doc/images/drx_rx_final.png
rx-picture: $(rx_build)/3_place.odb
	$(call stage,drx_rx,$(rx_build)/1_synth.v,picture)
	convert $(rx_build)/reports/placement.svg -resize 600x -colors 24 PNG8:doc/images/drx_rx_placement.png
top-picture-final: $(top_build)/6_final.odb
	$(call stage,drx_top,$(top_build)/1_synth.v,picture,PICTURE_STAGE=6_final)
	convert $(top_build)/reports/placement.svg -resize 900x -colors 24 PNG8:doc/images/drx_top_final.png
top-picture: $(top_build)/3_place.odb
	$(call stage,drx_top,$(top_build)/1_synth.v,picture)
	convert $(top_build)/reports/placement.svg -resize 900x -colors 24 PNG8:doc/images/drx_top_placement.png
