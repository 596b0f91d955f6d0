# Layout of release 1.3 on the block of release 1.2: the edited database,
# whose new cells are connected and unplaced, is placed around the released
# cells, routed, repaired on its new cells alone, routed again and filled.
# Every route is a scratch route of the changed nets with all other wires
# held (flow/eco_route.tcl), spliced into the database.
EPOCHS_BASE ?= $(BUILD)
EPOCHS_EDITED_DB ?= build/epochs/edited.odb
EPOCHS_NEW_CELLS ?= build/epochs/new_cells.txt
EPOCHS_LAYOUT ?= build/epochs/layout
EPOCHS_LAYOUT_ENV = WORK_DIR=$(EPOCHS_LAYOUT) NEW_CELLS=$(EPOCHS_NEW_CELLS) BASE_DB=$(EPOCHS_BASE)/final.odb \
	BASE_SPEF=$(EPOCHS_BASE)/eco.spef BASE_DEF=$(EPOCHS_BASE)/gds/ocb.def
EPOCHS_SCRATCH_TCL := flow/eco_route.tcl flow/eco_wires.tcl flow/eco_settings.tcl flow/route_settings.tcl $(FLOW_TCL)
EPOCHS_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(EPOCHS_LAYOUT)/reports/timing_$(mode)_$(corner).rpt))

.PHONY: epochs-layout epochs-layout-trial

# Scratch route of the nets listed in folder $(1), which may list none,
# from the database $(2). After an attempt that leaves markers, the held
# nets that they name are routed too. On the first trial the markers
# settled by the fourth pass, and further passes took the router past 30 GB.
EPOCHS_ROUTE_PASSES ?= 5
EPOCHS_ROUTE_ATTEMPTS ?= 3
define epochs_scratch_route
	rm -f $(1)/route_drc.rpt*
	if [ ! -s $(1)/changed_nets.txt ]; then : > $(1)/routed.def; exit 0; fi; \
	for attempt in $$(seq $(EPOCHS_ROUTE_ATTEMPTS)); do \
	  WORK_DIR=$(1) ROUTE_PASSES=$(EPOCHS_ROUTE_PASSES) \
	    $(OPENROAD) -log $(1)/route_$$attempt.log flow/eco_route.tcl && exit 0; \
	  test -f $(1)/route_drc.rpt -a $$attempt -lt $(EPOCHS_ROUTE_ATTEMPTS) || exit 1; \
	  $(EPOCHS_LAYOUT_ENV) INPUT_DB=$(2) ROUTE_DIR=$(1) \
	    $(OPENROAD) -log $(1)/release_$$attempt.log flow/epochs_release.tcl || exit 1; \
	  rm -f $(1)/route_drc.rpt*; \
	done
endef

$(EPOCHS_LAYOUT)/placed.odb: $(EPOCHS_EDITED_DB) $(EPOCHS_NEW_CELLS) $(EPOCHS_BASE)/final.odb $(EPOCHS_BASE)/eco.spef \
		$(SDC_FLOW) $(SDC_FUNC) $(ROUTE_TCL) flow/eco_settings.tcl flow/eco_wires.tcl flow/epochs_place.tcl
	@mkdir -p $(EPOCHS_LAYOUT)
	$(EPOCHS_LAYOUT_ENV) EDITED_DB=$(EPOCHS_EDITED_DB) SDC_FILE=$(SDC_FLOW) \
		$(OPENROAD) -log $(EPOCHS_LAYOUT)/place.log flow/epochs_place.tcl

$(EPOCHS_LAYOUT)/route_place/routed.def: $(EPOCHS_LAYOUT)/placed.odb $(EPOCHS_SCRATCH_TCL) flow/epochs_release.tcl
	$(call epochs_scratch_route,$(@D),$<)

$(EPOCHS_LAYOUT)/routed.odb: $(EPOCHS_LAYOUT)/route_place/routed.def $(EPOCHS_BASE)/gds/ocb.def flow/epochs_route.tcl
	$(EPOCHS_LAYOUT_ENV) INPUT_DB=$(EPOCHS_LAYOUT)/placed.odb ROUTE_DIR=$(<D) OUTPUT_DB=$@ EXTRACT=1 \
		$(OPENROAD) -log $(EPOCHS_LAYOUT)/route.log flow/epochs_route.tcl

# timing repair of the new cells and nets
$(EPOCHS_LAYOUT)/repaired.odb: $(EPOCHS_LAYOUT)/routed.odb flow/epochs_repair.tcl
	$(EPOCHS_LAYOUT_ENV) INPUT_DB=$< SDC_FILE=$(SDC_FLOW) OUTPUT_DB=$@ \
		$(OPENROAD) -log $(EPOCHS_LAYOUT)/repair.log flow/epochs_repair.tcl

$(EPOCHS_LAYOUT)/route_repair/routed.def: $(EPOCHS_LAYOUT)/repaired.odb $(EPOCHS_SCRATCH_TCL) flow/epochs_release.tcl
	$(call epochs_scratch_route,$(@D),$<)

$(EPOCHS_LAYOUT)/rerouted.odb: $(EPOCHS_LAYOUT)/route_repair/routed.def flow/epochs_route.tcl
	$(EPOCHS_LAYOUT_ENV) INPUT_DB=$(EPOCHS_LAYOUT)/repaired.odb ROUTE_DIR=$(<D) OUTPUT_DB=$@ \
		$(OPENROAD) -log $(EPOCHS_LAYOUT)/reroute.log flow/epochs_route.tcl

# fill, DEF and parasitics, then the GDS
$(EPOCHS_LAYOUT)/final.odb: $(EPOCHS_LAYOUT)/rerouted.odb flow/epochs_finish.tcl
	$(EPOCHS_LAYOUT_ENV) INPUT_DB=$< OUTPUT_DB=$@ \
		$(OPENROAD) -log $(EPOCHS_LAYOUT)/finish.log flow/epochs_finish.tcl

$(EPOCHS_LAYOUT)/ocb.def $(EPOCHS_LAYOUT)/ocb_slow.spef $(EPOCHS_LAYOUT)/ocb_fast.spef: $(EPOCHS_LAYOUT)/final.odb ;

$(EPOCHS_LAYOUT)/ocb.gds: $(EPOCHS_LAYOUT)/final.odb
	$(call def_to_gds,$(EPOCHS_LAYOUT),$@,$(EPOCHS_LAYOUT)/gds.log)

# timing of each mode at each corner, one session each
$(EPOCHS_TIMING): $(EPOCHS_LAYOUT)/reports/timing_%.rpt: $(EPOCHS_LAYOUT)/final.odb flow/epochs_timing.tcl
	$(EPOCHS_LAYOUT_ENV) INPUT_DB=$< SDC_FILE=constraints/ocb_$(firstword $(subst _, ,$*)).sdc \
		SPEF_FILE=$(EPOCHS_LAYOUT)/ocb_$(lastword $(subst _, ,$*)).spef \
		TIMING_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
		$(OPENROAD) -log $(EPOCHS_LAYOUT)/timing_$*.log flow/epochs_timing.tcl

epochs-layout: $(EPOCHS_LAYOUT)/ocb.gds $(EPOCHS_TIMING)
	@cd $(EPOCHS_LAYOUT)/reports && head -1 cells_moved.rpt && cat cells_added.rpt repair_cells.rpt && \
	  head -8 nets_rerouted_routed.rpt nets_rerouted_rerouted.rpt && grep -h worst timing_*.rpt

# A trial edit made by tests/cases/epochs_trial_edit.tcl on the released
# block, laid out in a folder of its own.
EPOCHS_TRIAL ?= build/epochs/trial

$(EPOCHS_TRIAL)/edited.odb: $(EPOCHS_BASE)/final.odb tests/cases/epochs_trial_edit.tcl
	@mkdir -p $(EPOCHS_TRIAL)
	BASE_DB=$< OUTPUT_DB=$@ NEW_CELLS=$(EPOCHS_TRIAL)/new_cells.txt \
		$(OPENROAD) -log $(EPOCHS_TRIAL)/edit.log tests/cases/epochs_trial_edit.tcl

$(EPOCHS_TRIAL)/new_cells.txt: $(EPOCHS_TRIAL)/edited.odb ;

epochs-layout-trial: $(EPOCHS_TRIAL)/edited.odb
	$(MAKE) --no-print-directory epochs-layout EPOCHS_EDITED_DB=$(EPOCHS_TRIAL)/edited.odb \
		EPOCHS_NEW_CELLS=$(EPOCHS_TRIAL)/new_cells.txt EPOCHS_LAYOUT=$(EPOCHS_TRIAL)/layout
