NUM_CORES ?= 8
export NUM_CORES

# The flow, the kit and a Python with the klayout module come from the
# machine's environment.
FLOW_HOME_HELP := the OpenROAD-flow-scripts flow folder (for example /opt/orfs/flow)
PDK_ROOT_HELP := the folder of the process kits, which holds asap7
PYTHON_EXE_HELP := a Python interpreter with the klayout module
$(foreach name,FLOW_HOME PDK_ROOT PYTHON_EXE,$(if $(strip $($(name))),,$(error $(name) is not set; it names $($(name)_HELP))))

BUILD ?= build/ocb
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports

RTL_FILES ?= $(shell jq -r '.files[]' design.json)
MACROS ?= $(shell jq -r '.macros[]' design.json)
SDC_FUNC ?= constraints/ocb_func.sdc
SDC_FLOW ?= constraints/ocb_flow.sdc
export MACROS

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
export QT_QPA_PLATFORM := offscreen

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 is added because it has no scan twin.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/synth.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	SDC_FILE=$(abspath $(SDC_FUNC)) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/ocb/base

# A stage runs again only when the content of its inputs changes. Each stamp
# holds the checksums of its inputs and is rewritten only when they differ,
# after the stage before it has been brought up to date.
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_TCL := flow/settings.tcl flow/common.tcl

.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn place ci-place cts grt route eco final views picture floorplan-picture clock-picture signoff model check-floorplan clean FORCE
all: place

# synthesis
$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) flow/synth.mk flow/synth_canonicalize.tcl,$(MACROS))

$(BUILD)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(REPORTS)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/1_synth.sdc $(BUILD)/synth.sdc
	cp $(BUILD)/orfs/reports/asap7/ocb/base/synth_stat.txt $(REPORTS)/synth_stat.txt

synth: $(BUILD)/synth.v

# floorplan, with the flops replaced by their scan twins
$(STAMPS)/floorplan.md5: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(FLOW_TCL) flow/floorplan.tcl flow/scan_replace.tcl,$(MACROS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.md5
	SYNTH_NETLIST=$(BUILD)/synth.v OUTPUT_DB=$@ \
		$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

floorplan: $(BUILD)/floorplan.odb

# power grid
$(STAMPS)/pdn.md5: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(FLOW_TCL) flow/pdn.tcl,)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.md5
	INPUT_DB=$(BUILD)/floorplan.odb OUTPUT_DB=$@ \
		$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

pdn: $(BUILD)/pdn.odb

# placement, scan stitching and timing repair
$(STAMPS)/place.md5: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb $(SDC_FLOW) $(SDC_FUNC) $(FLOW_TCL) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl,)

$(BUILD)/place.odb: $(STAMPS)/place.md5
	INPUT_DB=$(BUILD)/pdn.odb SDC_FILE=$(SDC_FLOW) OUTPUT_DB=$@ REPORTS_DIR=$(REPORTS) \
		CHAIN_FILE=$(BUILD)/scan_chains.txt \
		$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl

# Reports read the placed database in a session of their own, so that a
# report can be made again without placing again.
$(REPORTS)/place_timing.rpt: $(BUILD)/place.odb flow/place_report.tcl
	PLACED_DB=$(BUILD)/place.odb SDC_FILE=$(SDC_FLOW) REPORTS_DIR=$(REPORTS) \
		$(OPENROAD) -log $(BUILD)/place_report.log flow/place_report.tcl

place: $(BUILD)/place.odb $(REPORTS)/place_timing.rpt

check-floorplan: $(BUILD)/place.odb
	PLACED_DB=$(BUILD)/place.odb FLOORPLAN_DB=$(BUILD)/floorplan.odb CHAIN_FILE=$(BUILD)/scan_chains.txt \
		$(OPENROAD) scripts/check_floorplan.tcl

# The flow for CI stops after global placement, with the checks that must
# hold there: constraints, macros, supplies, pins and chains.
$(BUILD)/ci/global.odb: $(STAMPS)/place.md5
	@mkdir -p $(BUILD)/ci
	INPUT_DB=$(BUILD)/pdn.odb SDC_FILE=$(SDC_FLOW) OUTPUT_DB=$@ REPORTS_DIR=$(BUILD)/ci \
		CHAIN_FILE=$(BUILD)/ci/scan_chains.txt PLACE_STOP=global \
		$(OPENROAD) -log $(BUILD)/ci/place.log flow/place.tcl

ci-place: $(BUILD)/ci/global.odb
	PLACED_DB=$< FLOORPLAN_DB=$(BUILD)/floorplan.odb CHAIN_FILE=$(BUILD)/ci/scan_chains.txt \
		$(OPENROAD) scripts/check_floorplan.tcl

ROUTE_TCL := $(FLOW_TCL) flow/route_settings.tcl flow/report.tcl flow/clock_balance.tcl flow/trunk_rule.tcl

# clock tree and its timing repair
$(STAMPS)/cts.md5: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(SDC_FLOW) $(SDC_FUNC) $(ROUTE_TCL) flow/cts.tcl,)

$(BUILD)/cts.odb: $(STAMPS)/cts.md5
	INPUT_DB=$(BUILD)/place.odb SDC_FILE=$(SDC_FLOW) OUTPUT_DB=$@ REPORTS_DIR=$(REPORTS) \
		$(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl

cts: $(BUILD)/cts.odb

# global route and repair, saved so that detailed routing can start again from it
$(STAMPS)/grt.md5: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(SDC_FLOW) $(SDC_FUNC) $(ROUTE_TCL) flow/global_route.tcl,)

$(BUILD)/grt.odb: $(STAMPS)/grt.md5
	INPUT_DB=$(BUILD)/cts.odb SDC_FILE=$(SDC_FLOW) OUTPUT_DB=$@ REPORTS_DIR=$(REPORTS) \
		$(OPENROAD) -log $(BUILD)/grt.log flow/global_route.tcl

grt: $(BUILD)/grt.odb

# detailed route
$(STAMPS)/route.md5: $(BUILD)/grt.odb FORCE
	$(call stamp,$(BUILD)/grt.odb $(SDC_FLOW) $(SDC_FUNC) $(ROUTE_TCL) flow/route.tcl,)

$(BUILD)/route.odb: $(STAMPS)/route.md5
	INPUT_DB=$(BUILD)/grt.odb SDC_FILE=$(SDC_FLOW) OUTPUT_DB=$@ REPORTS_DIR=$(REPORTS) \
		$(OPENROAD) -log $(BUILD)/route.log flow/route.tcl

route: $(BUILD)/route.odb

# the last repair on the routed block, from extracted parasitics
$(STAMPS)/eco.md5: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(BUILD)/route.spef $(SDC_FLOW) $(SDC_FUNC) $(ROUTE_TCL) flow/eco_settings.tcl flow/eco.tcl,)

$(BUILD)/eco.odb: $(STAMPS)/eco.md5
	INPUT_DB=$(BUILD)/route.odb SDC_FILE=$(SDC_FLOW) OUTPUT_DB=$@ REPORTS_DIR=$(REPORTS) \
		$(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl

eco: $(BUILD)/eco.odb

# fill, then the GDS merged with the platform's cell layouts
$(STAMPS)/final.md5: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb $(ROUTE_TCL) flow/final.tcl,)

$(BUILD)/final.odb: $(STAMPS)/final.md5
	@mkdir -p $(BUILD)/gds
	INPUT_DB=$(BUILD)/eco.odb OUTPUT_DB=$@ DEF_FILE=$(BUILD)/gds/ocb.def REPORTS_DIR=$(REPORTS) \
		$(OPENROAD) -log $(BUILD)/final.log flow/final.tcl

# The layer file names its LEFs relative to the DEF's folder, so the copy
# made for this run sits beside the DEF. The fakeram macros have no layout
# in the platform and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# GDS from the DEF in folder $(1), written to $(2) with the log $(3)
define def_to_gds
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(1)/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(1)/ocb.lyt --lef-files $(1)/tech.lef $(GDS_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ocb -rd in_def=$(1)/ocb.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(2) \
		-rd tech_file=$(1)/ocb.lyt -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 \
		|| { tail -20 $(3) >&2; false; }
endef

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(call def_to_gds,$(BUILD)/gds,$@,$(BUILD)/gds.log)

final: $(BUILD)/final.odb $(BUILD)/final.gds

# hand-off views: GDS, abstract, netlist, SDC of both modes, and timing
# models and parasitics for each corner, written in a session each
VIEWS := $(BUILD)/views
$(STAMPS)/views.md5: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb $(SDC_FUNC) constraints/ocb_shift.sdc $(ROUTE_TCL) flow/views.tcl flow/abstract.tcl flow/sdc_view.tcl,)

# The models are those of the func mode, written from its SDC without
# set_driving_cell, and each session writes its corner's SPEF too. The text
# views that are committed open with the target that made them.
$(VIEWS)/ocb_%.lib: $(STAMPS)/views.md5
	INPUT_DB=$(BUILD)/final.odb SDC_FILE=$(SDC_FUNC) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* \
		$(OPENROAD) -log $(BUILD)/views_$*.log flow/views.tcl
	sed -i '1i /* generated by make views */' $@

$(VIEWS)/ocb_%.spef: $(VIEWS)/ocb_%.lib ;

$(VIEWS)/ocb.lef: $(STAMPS)/views.md5
	INPUT_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) \
		$(OPENROAD) -log $(BUILD)/abstract.log flow/abstract.tcl
	sed -i '1i # generated by make views' $@

$(VIEWS)/ocb.v: $(VIEWS)/ocb.lef ;

$(VIEWS)/ocb.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The SDC of each mode and corner is written by the timer once the mode's
# constraints are read on the final database, so that every port budget is
# a number against a named register and the file needs nothing else.
SDC_VIEWS := $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS)/ocb_$(mode)_$(corner).sdc))

$(SDC_VIEWS): $(VIEWS)/ocb_%.sdc: $(STAMPS)/views.md5 $(VIEWS)/ocb_slow.spef $(VIEWS)/ocb_fast.spef
	INPUT_DB=$(BUILD)/final.odb SDC_FILE=constraints/ocb_$(firstword $(subst _, ,$*)).sdc VIEWS_DIR=$(VIEWS) \
		VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
		$(OPENROAD) -log $(BUILD)/sdc_$*.log flow/sdc_view.tcl

views: $(VIEWS)/ocb.gds $(VIEWS)/ocb.lef $(VIEWS)/ocb.v $(VIEWS)/ocb_slow.lib $(VIEWS)/ocb_fast.lib \
	$(VIEWS)/ocb_slow.spef $(VIEWS)/ocb_fast.spef $(SDC_VIEWS)

# picture of the routed block's wires on M2 to M9, for the README
$(BUILD)/route.png: $(VIEWS)/ocb.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 900

picture: $(BUILD)/route.png

# floorplan and clock pictures, drawn from objects that the final database
# gives by query
$(BUILD)/picture_objects.txt: $(BUILD)/final.odb scripts/picture_objects.tcl
	PICTURE_DB=$< OBJECTS=$@ $(OPENROAD) -log $(BUILD)/picture_objects.log scripts/picture_objects.tcl

$(BUILD)/floorplan.png $(BUILD)/clock.png: $(BUILD)/%.png: $(BUILD)/picture_objects.txt scripts/block_picture.py
	$(PYTHON_EXE) scripts/block_picture.py $* $< $@ 1200

floorplan-picture: $(BUILD)/floorplan.png

clock-picture: $(BUILD)/clock.png

# The whole flow, then the sign-off command and the project's own checks.
# Both run even when the first fails, so that one run shows every miss.
SIGNOFF_CONFIG ?= signoff/ocb.toml
SIGNOFF_TARGETS ?= final views
SIGNOFF_FLAGS ?=
OWN_CHECKS ?= own-checks
signoff: $(SIGNOFF_TARGETS)
	@failed=0; \
	signoff run -j $(NUM_CORES) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) || failed=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

model:
	$(MAKE) -C formal

clean:
	rm -rf $(BUILD)

FORCE:

include flow/ci.mk
include flow/checks.mk
include flow/ir.mk
include flow/views.mk
include formal/mutants.mk
include flow/metal_eco.mk
