PLACED_DB ?= $(BUILD)/place.odb
IR_DIR ?= $(BUILD)/ir
IR_TOTAL_MW ?= 129.6
IR_ACTIVITY ?= 0.1
IR_LIMIT_PCT ?= 2.5
IR_LIMITS ?= signoff/ocb.limits.toml
IR_SELFTEST := $(IR_DIR)/selftest

IR_ENV = IR_TOTAL_MW=$(IR_TOTAL_MW) IR_ACTIVITY=$(IR_ACTIVITY) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	IR_LIMITS=$(IR_LIMITS) SDC_FILE=$(SDC_FUNC) PYTHON_EXE=$(PYTHON_EXE)

.PHONY: ir-estimate ir-estimate-selftest

# static drop at placement
# The total is the power of the first routed run's sign-off (129.6 mW with
# the workload's activity), since placement has no clock tree to count.
ir-estimate: $(PLACED_DB)
	@mkdir -p $(IR_DIR)
	PLACED_DB=$(PLACED_DB) IR_DIR=$(IR_DIR) $(IR_ENV) $(OPENROAD) -log $(IR_DIR)/power.log flow/ir_power.tcl
	PLACED_DB=$(PLACED_DB) IR_DIR=$(IR_DIR) $(IR_ENV) $(OPENROAD) -log $(IR_DIR)/grid.log flow/ir_estimate.tcl

# the same database with its M8 to M9 vias outside the fabric band removed
ir-estimate-selftest: $(PLACED_DB)
	@mkdir -p $(IR_SELFTEST)
	INPUT_DB=$(PLACED_DB) OUTPUT_DB=$(IR_SELFTEST)/band_feed.odb $(OPENROAD) tests/cases/ir_band_feed.tcl
	PLACED_DB=$(IR_SELFTEST)/band_feed.odb IR_DIR=$(IR_SELFTEST) $(IR_ENV) \
		$(OPENROAD) -log $(IR_SELFTEST)/power.log flow/ir_power.tcl
	if PLACED_DB=$(IR_SELFTEST)/band_feed.odb IR_DIR=$(IR_SELFTEST) $(IR_ENV) \
		$(OPENROAD) flow/ir_estimate.tcl > $(IR_SELFTEST)/grid.out; then \
	  echo "ir_estimate passed a grid fed through the fabric band alone"; exit 1; \
	fi
	grep '^FAIL static drop above' $(IR_SELFTEST)/grid.out

# drop maps of the routed block from the sign-off command's static analysis,
# at a full scale of the specification's 3% of 0.7 V
SIGNOFF_IR ?= build/signoff/ocb/ir
.PHONY: drop-maps
drop-maps:
	@mkdir -p $(BUILD)
	@for net in VDD VSS; do \
	  $(PYTHON_EXE) flow/ir_map.py $(SIGNOFF_IR)/$$net.voltage.csv $(BUILD)/drop_$$net.png $$net 0.7 0.021 || exit 1; \
	done
