NUM_CORES ?= 8
export NUM_CORES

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

.PHONY: all synth floorplan pdn place ci-place cts route views signoff model check-floorplan clean FORCE
all: place

# synthesis
$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) flow/synth.mk,$(MACROS))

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
	$(call stamp,$(BUILD)/pdn.odb $(SDC_FLOW) $(SDC_FUNC) $(FLOW_TCL) flow/place.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl,)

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

cts route views signoff:
	@echo "$@: not written yet" >&2
	@false

model:
	$(MAKE) -C formal

clean:
	rm -rf $(BUILD)

FORCE:

include flow/ci.mk
include flow/checks.mk
