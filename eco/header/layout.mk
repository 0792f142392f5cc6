# Release 1.1's netlist steps: the new synthesis of each level, the registers whose inputs changed, their cones and
# the patch that the insertion takes, on release 1.0's ECO netlists. They need no database.
HEADER_RX := build/header_rx
HEADER_TOP := build/header_top
# release 1.0's ECO partition netlist, made by its own netlist step; release 1.0's ECO top kept the base top's
HEADER_FROZEN_RX ?= $(ECO_RX)
HEADER_FROZEN_TOP ?= $(ECO_TOP_FROZEN)
HEADER_RX_RTL = $(sort $(wildcard $(CURDIR)/$(HEADER_RTL)/*.v))
header_step = NUM_CORES=$(NUM_CORES) HEADER_FROZEN_RX=$(HEADER_FROZEN_RX) HEADER_FROZEN_TOP=$(HEADER_FROZEN_TOP) \
	bash eco/header/layout/run.sh $(1)

.PHONY: header-layout-help header-rx-synth header-top-synth header-rx-netlist header-top-netlist

header-layout-help:
	@echo "make header-rx-synth    synthesis of the release 1.1 partition RTL with the partition's settings"
	@echo "make header-top-synth   synthesis of the release 1.1 top, the changed modules kept as modules"
	@echo "make header-rx-netlist  the partition's netlist, changed registers, cones and patch in $(HEADER_RX)"
	@echo "make header-top-netlist the top's netlist, changed registers, cones and patch in $(HEADER_TOP)"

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
	@test -f $(HEADER_FROZEN_RX)/1_synth.v || { echo "no $(HEADER_FROZEN_RX)/1_synth.v: run release 1.0's netlist step"; \
		exit 1; }
	$(call hash,$(HEADER_FROZEN_RX)/1_synth.v)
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
