CHECK_DB ?= $(BUILD)/final.odb
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_SDC_func ?= $(SDC_FUNC)
CHECK_SDC_shift ?= constraints/ocb_shift.sdc
CHECK_LIMITS ?= signoff/ocb.limits.toml
CHECK_SPEF_slow ?= $(BUILD)/views/ocb_slow.spef
CHECK_SPEF_fast ?= $(BUILD)/views/ocb_fast.spef
CHECK_DIR ?= $(BUILD)/checks
SELFTEST := $(CHECK_DIR)/selftest

CLOCK_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,check-clock-report-$(corner)-$(mode)))
OWN_CHECK_TARGETS := check-scan-shift check-four-state check-clock-report check-gated-share check-slvt-share check-spares check-model \
	check-trunk-spacing

.PHONY: own-checks own-checks-selftest $(OWN_CHECK_TARGETS) $(OWN_CHECK_TARGETS:=-selftest) \
	$(CLOCK_REPORTS)

# Every check runs even after an earlier one has failed, so that one run
# reports them all.
own-checks own-checks-selftest:
	@failed=0; \
	for target in $(if $(filter %-selftest,$@),$(OWN_CHECK_TARGETS:=-selftest),$(OWN_CHECK_TARGETS)); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED: $$target"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed of $(words $(OWN_CHECK_TARGETS)) failed"; \
	test $$failed -eq 0

# cell models
# Run-time copies of the platform's models, renamed for each threshold that
# the design uses. The models have no delays, so flop and latch outputs get
# 50 ps, to avoid races between flops at different depths of the clock tree.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODELS = $(CHECK_DIR)/cells/*.v $(wildcard macros/*.v)

$(CHECK_DIR)/cells/models.stamp:
	@mkdir -p $(@D)
	for threshold in L SL; do \
	  for model in $(CELL_MODELS)/asap7sc7p5t_*.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.05 (\2,/' \
	      $$model > $(@D)/$$(basename $$model .v)_$$threshold.v || exit 1; \
	  done; \
	done
	grep -q 'buf #0.05 (QN' $(@D)/asap7sc7p5t_SEQ_*_L.v
	touch $@

# netlist of a database for the simulations, without fill, decap and tap cells
$(CHECK_DIR)/netlist.tcl: flow/checks.mk
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $$::env(NETLIST_DB)' \
	  'set physical {}' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {' \
	  '    lappend physical $$inst' \
	  '  }' \
	  '}' \
	  'foreach inst $$physical {' \
	  '  odb::dbInst_destroy $$inst' \
	  '}' \
	  'write_verilog $$::env(NETLIST)' > $@

$(CHECK_DIR)/database.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(CHECK_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_DIR)/ocb.v: $(CHECK_DIR)/database.md5 $(CHECK_DIR)/netlist.tcl
	NETLIST_DB=$(CHECK_DB) NETLIST=$@ $(OPENROAD) $(CHECK_DIR)/netlist.tcl

# scan shift through every chain
check-scan-shift: $(CHECK_DIR)/ocb.v $(CHECK_DIR)/cells/models.stamp
	scripts/scan_shift --netlist $< --chains $(CHECK_CHAINS) --library $(MODELS) --work $(CHECK_DIR)/scan_shift

check-scan-shift-selftest: $(CHECK_DB) $(CHECK_DIR)/netlist.tcl $(CHECK_DIR)/cells/models.stamp
	@mkdir -p $(SELFTEST)
	CHECK_DB=$(CHECK_DB) CHAIN_FILE=$(CHECK_CHAINS) OUTPUT_DB=$(SELFTEST)/scan_rewired.odb \
		$(OPENROAD) tests/cases/scan_rewired.tcl
	NETLIST_DB=$(SELFTEST)/scan_rewired.odb NETLIST=$(SELFTEST)/scan_rewired.v $(OPENROAD) $(CHECK_DIR)/netlist.tcl
	if scripts/scan_shift --netlist $(SELFTEST)/scan_rewired.v --chains $(CHECK_CHAINS) --library $(MODELS) \
		--work $(SELFTEST)/scan_shift > $(SELFTEST)/scan_shift.out; then \
	  echo "scan_shift passed a netlist with a rewired chain"; exit 1; \
	fi
	grep '^FAIL chain 3: ' $(SELFTEST)/scan_shift.out

# four-state simulation from reset
check-four-state: $(CHECK_DIR)/ocb.v $(CHECK_DIR)/cells/models.stamp
	scripts/four_state --netlist $< --library $(MODELS) --work $(CHECK_DIR)/four_state

check-four-state-selftest: $(CHECK_DB) $(CHECK_DIR)/netlist.tcl $(CHECK_DIR)/cells/models.stamp
	@mkdir -p $(SELFTEST)
	CHECK_DB=$(CHECK_DB) OUTPUT_DB=$(SELFTEST)/four_state_credit_open.odb $(OPENROAD) tests/cases/four_state_credit_open.tcl
	NETLIST_DB=$(SELFTEST)/four_state_credit_open.odb NETLIST=$(SELFTEST)/four_state_credit_open.v \
		$(OPENROAD) $(CHECK_DIR)/netlist.tcl
	if scripts/four_state --netlist $(SELFTEST)/four_state_credit_open.v --library $(MODELS) \
		--work $(SELFTEST)/four_state > $(SELFTEST)/four_state.out; then \
	  echo "four_state passed a netlist with ob_credit unknown"; exit 1; \
	fi
	grep -m 1 '^unknown at .* ob_credit [xz]' $(SELFTEST)/four_state.out

# trunk report, one corner and mode a session
# The four sessions run from one recipe, without a recursive make, so that
# every corner and mode is reported even after one has failed.
define clock_report
CHECK_DB=$(CHECK_DB) CHECK_LIMITS=$(CHECK_LIMITS) CHECK_CORNER=$(1) CHECK_MODE=$(2) \
	CHECK_SDC=$(CHECK_SDC_$(2)) CHECK_SPEF=$(CHECK_SPEF_$(1)) CHECK_REPORT=$(CHECK_DIR)/clock_report_$(1)_$(2).rpt \
	$(OPENROAD) scripts/clock_report.tcl
endef

check-clock-report: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	$(foreach run,$(CLOCK_REPORTS:check-clock-report-%=%), \
	  $(call clock_report,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run)))) \
	    > $(CHECK_DIR)/clock_report_$(subst -,_,$(run)).out 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^(core_clk|io_clk|fab_clk) |^FAIL|^PASS' $(CHECK_DIR)/clock_report_$(subst -,_,$(run)).out \
	    || echo "FAIL clock_report at $(run) ended without a summary, see $(CHECK_DIR)/clock_report_$(subst -,_,$(run)).out";) \
	echo "$$failed of $(words $(CLOCK_REPORTS)) trunk reports failed"; \
	test $$failed -eq 0

$(CLOCK_REPORTS): check-clock-report-%: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	$(call clock_report,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

check-clock-report-selftest: $(CHECK_DB)
	@mkdir -p $(SELFTEST)
	CHECK_DB=$(CHECK_DB) OUTPUT_DB=$(SELFTEST)/clock_gate_moved.odb $(OPENROAD) tests/cases/clock_gate_moved.tcl
	if CHECK_DB=$(SELFTEST)/clock_gate_moved.odb CHECK_LIMITS=$(CHECK_LIMITS) CHECK_CORNER=slow CHECK_MODE=func \
		CHECK_SDC=$(CHECK_SDC_func) CHECK_SPEF=$(CHECK_SPEF_slow) CHECK_REPORT=$(SELFTEST)/clock_report.rpt \
		$(OPENROAD) scripts/clock_report.tcl > $(SELFTEST)/clock_report.out; then \
	  echo "clock_report passed a database with the log gate 60 um away"; exit 1; \
	fi
	grep '^FAIL log gate .* from the core_clk pin' $(SELFTEST)/clock_report.out

# share of gated core_clk flops
check-gated-share: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/gated_share.tcl

check-gated-share-selftest: $(CHECK_DB)
	@mkdir -p $(SELFTEST)
	CHECK_DB=$(CHECK_DB) OUTPUT_DB=$(SELFTEST)/clock_gate_bypassed.odb $(OPENROAD) tests/cases/clock_gate_bypassed.tcl
	if CHECK_DB=$(SELFTEST)/clock_gate_bypassed.odb $(OPENROAD) scripts/gated_share.tcl > $(SELFTEST)/gated_share.out; then \
	  echo "gated_share passed a database with the ingress gate bypassed"; exit 1; \
	fi
	grep '^FAIL .* core_clk flops gated' $(SELFTEST)/gated_share.out

# share of SLVT cells
# spare cells by region and kind, and the reach to each kind
check-spares: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) openroad -exit -no_init -python scripts/spare_report.py | tee $(CHECK_DIR)/spares.rpt

# every spare inverter of the north-west quarter's clusters taken into use
check-spares-selftest: $(CHECK_DB)
	@mkdir -p $(SELFTEST)
	CHECK_DB=$(CHECK_DB) OUTPUT_DB=$(SELFTEST)/spares_used.odb $(OPENROAD) tests/cases/spares_used.tcl
	if CHECK_DB=$(SELFTEST)/spares_used.odb openroad -exit -no_init -python scripts/spare_report.py > $(SELFTEST)/spares.out; then \
	  echo "spare_report passed a database with no free inverter in a quarter"; exit 1; \
	fi
	grep '^FAIL inv2' $(SELFTEST)/spares.out

# The routing check holds rule nets to the technology's spacing only.
CHECK_DEF ?= $(BUILD)/gds/ocb.def
CHECK_LYT ?= $(BUILD)/gds/ocb.lyt
CHECK_GDS ?= $(BUILD)/final.gds

check-trunk-spacing: $(CHECK_GDS)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/trunk_spacing.py $(CHECK_DEF) $(CHECK_LYT) > $(CHECK_DIR)/trunk_spacing.rpt; \
	status=$$?; cat $(CHECK_DIR)/trunk_spacing.rpt; test $$status -eq 0

# The rule's M6 spacing raised above what the router kept. The damaged copy
# sits beside the DEF, because the layer file finds its LEFs from there.
TIGHT_DEF := $(dir $(CHECK_DEF))selftest_trunk_tight.def

check-trunk-spacing-selftest: $(CHECK_GDS)
	@mkdir -p $(SELFTEST)
	sed 's/^\( *+ LAYER M6 WIDTH [0-9]* SPACING \)[0-9]*/\1100/' $(CHECK_DEF) > $(TIGHT_DEF)
	grep -q '+ LAYER M6 WIDTH [0-9]* SPACING 100$$' $(TIGHT_DEF)
	if $(PYTHON_EXE) scripts/trunk_spacing.py $(TIGHT_DEF) $(CHECK_LYT) > $(SELFTEST)/trunk_spacing.out; then \
	  rm -f $(TIGHT_DEF); echo "trunk_spacing passed a layout routed closer than its rule"; exit 1; \
	fi
	rm -f $(TIGHT_DEF)
	grep '^FAIL trunk rule spacing' $(SELFTEST)/trunk_spacing.out

check-slvt-share: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/slvt_share.tcl

# every LVT cell swapped for its SLVT twin
check-slvt-share-selftest: $(CHECK_DB)
	@mkdir -p $(SELFTEST)
	printf '%s\n' 'read_db $(CHECK_DB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[regsub {_ASAP7_75t_L$$} [[$$inst getMaster] getName] _ASAP7_75t_SL name]} {' \
	  '    set twin [[ord::get_db] findMaster $$name]' \
	  '    if {$$twin ne "NULL"} {' \
	  '      $$inst swapMaster $$twin' \
	  '    }' \
	  '  }' \
	  '}' \
	  'write_db $(SELFTEST)/slvt_swapped.odb' > $(SELFTEST)/slvt_swap.tcl
	$(OPENROAD) $(SELFTEST)/slvt_swap.tcl
	if CHECK_DB=$(SELFTEST)/slvt_swapped.odb $(OPENROAD) scripts/slvt_share.tcl > $(SELFTEST)/slvt_share.out; then \
	  echo "slvt_share passed a database with every cell SLVT"; exit 1; \
	fi
	grep '^FAIL SLVT share' $(SELFTEST)/slvt_share.out

# bench at another queue count
# Sign-off runs the bench at the default NUM_QUEUES alone. The script builds a
# generated copy of the RTL, the model and the bench with the count given here
# and makes every bench run of design.json on it as sign-off does.
BENCH_QUEUES ?= 24
BENCH_QUEUES_DIR ?= $(BUILD)/bench_queues_$(BENCH_QUEUES)

.PHONY: check-bench-queues check-bench-queues-selftest
check-bench-queues:
	scripts/bench_queues --queues $(BENCH_QUEUES) --work $(BENCH_QUEUES_DIR) --jobs $(NUM_CORES)

# a copy whose device port drops bit 4 of dv_queue, which only queues 16 and up use
check-bench-queues-selftest:
	@mkdir -p $(SELFTEST)
	if scripts/bench_queues --queues 24 --work $(SELFTEST)/bench_queues --damage rtl/ocb_device_port.sv tests/cases/bench_queue_bit.sed \
		> $(SELFTEST)/bench_queues.out; then \
	  echo "bench_queues passed a copy that sends queues 16 to 23 as 0 to 7"; exit 1; \
	fi
	grep '^FAIL test=workload: BENCH FAIL .*dv_' $(SELFTEST)/bench_queues.out

# the release and inbound rates over seeds
# Sign-off runs +test=full_buffer with the bench's default seed alone. This
# runs it, +test=io_rate and +test=inbound_rate with seeds RATE_SEEDS at
# NUM_QUEUES 8 and 24 on the generated copies of scripts/bench_queues: the
# pause with the buffer full, the settled rates at one packet in eight and in
# two of one beat, the io_clk rate at one packet in three with the buffer full
# and at one in eight in 16 windows while it fills, the round-robin order
# among backlogged queues, and ib_ taken at the io_clk rate.
RATE_SEEDS ?= 1 10
RATE_SEEDS_DIR ?= $(BUILD)/rate_seeds
RATE_TESTS = full_buffer io_rate inbound_rate

.PHONY: check-rate-seeds check-rate-seeds-selftest
check-rate-seeds:
	@failed=0; \
	for queues in 8 24; do \
	  scripts/bench_queues --queues $$queues --work $(RATE_SEEDS_DIR)/$$queues --jobs $(NUM_CORES) \
	    $(addprefix --test ,$(RATE_TESTS)) --seeds $(RATE_SEEDS) || failed=1; \
	done; \
	test $$failed -eq 0

# Damaged copies, each of which must fail: at 8 queues an outbound FIFO of 8
# entries (one in three with the buffer full on every seed, and windows of
# one in eight while it fills) and an inbound port whose ready returns only
# once it is empty, at 24 queues an arbiter that may pass over a waiting
# queue again. A copy whose two-beat reads never go ahead of staged hold
# bank writes passes since the outbound FIFO has 16 entries (0.750 to 0.757
# at one packet in two, seeds 1 to 10 at 8 queues), so it is not among them.
check-rate-seeds-selftest:
	@mkdir -p $(SELFTEST)
	if scripts/bench_queues --queues 8 --work $(SELFTEST)/rate_fifo --jobs $(NUM_CORES) --test io_rate --seeds $(RATE_SEEDS) \
		--damage rtl/ocb.sv tests/cases/outbound_fifo_depth8.sed > $(SELFTEST)/rate_fifo.out; then \
	  echo "the io_clk rate over seeds passed a copy with an outbound FIFO of 8 entries"; exit 1; \
	fi
	grep '^FAIL test=io_rate,seed=[0-9]*: BENCH FAIL .*full_rate: .* one packet in 3 of one beat' $(SELFTEST)/rate_fifo.out
	grep -l 'BENCH FAIL .*windows below .* one packet in 8 of one beat, cycles 300 to 1800' $(SELFTEST)/rate_fifo/run.*.log
	if scripts/bench_queues --queues 8 --work $(SELFTEST)/rate_inbound --jobs $(NUM_CORES) --test inbound_rate --seeds 1 2 \
		--damage rtl/ocb_inbound_port.sv tests/cases/inbound_ready_late.sed > $(SELFTEST)/rate_inbound.out; then \
	  echo "the inbound rate passed a copy whose ready waits for an empty port"; exit 1; \
	fi
	grep '^FAIL test=inbound_rate,seed=[0-9]*: BENCH FAIL .*inbound_rate' $(SELFTEST)/rate_inbound.out
	if scripts/bench_queues --queues 24 --work $(SELFTEST)/rate_order --jobs $(NUM_CORES) --test full_buffer --seeds $(RATE_SEEDS) \
		--damage rtl/ocb_queue_mgr.sv tests/cases/queue_pick_reach_off.sed > $(SELFTEST)/rate_order.out; then \
	  echo "the full buffer over seeds passed a copy whose arbiter may pass over a waiting queue again"; exit 1; \
	fi
	grep '^FAIL test=full_buffer,seed=[0-9]*: BENCH FAIL .*full_order: ' $(SELFTEST)/rate_order.out

# replay log at a commit's edge
# The unit is driven at its own ports, because the block's inbound FIFO keeps
# the block bench from handing a write over in a chosen cycle.
LOG_EDGE_RTL ?= rtl/ocb_replay_log.sv
LOG_EDGE_DIR ?= $(BUILD)/log_commit_edge
LOG_EDGE_SOURCES = macros/fakeram_256x128.v macros/fakeram7_128x64.v rtl/ocb_sram_256x128.sv rtl/ocb_sram_128x64.sv \
	$(LOG_EDGE_RTL) tb/ocb_replay_log_tb.sv

.PHONY: check-log-commit-edge check-log-commit-edge-selftest
check-log-commit-edge:
	@mkdir -p $(LOG_EDGE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD --x-initial unique --x-assign unique --build-jobs $(NUM_CORES) -j $(NUM_CORES) \
		--top-module ocb_replay_log_tb --Mdir $(LOG_EDGE_DIR)/obj -o bench $(LOG_EDGE_SOURCES) \
		> $(LOG_EDGE_DIR)/build.log 2>&1 || { tail -n 20 $(LOG_EDGE_DIR)/build.log; exit 1; }
	$(LOG_EDGE_DIR)/obj/bench > $(LOG_EDGE_DIR)/run.log 2>&1; status=$$?; \
	grep -v '^- ' $(LOG_EDGE_DIR)/run.log; \
	test $$status -eq 0 && test "$$(grep -v '^- ' $(LOG_EDGE_DIR)/run.log | tail -n 1)" = "BENCH PASS"

# a copy whose intake decision reads the dropped set as it stood before the commit
check-log-commit-edge-selftest:
	@mkdir -p $(SELFTEST)/log_commit_edge
	sed -f tests/cases/log_stale_set.sed rtl/ocb_replay_log.sv > $(SELFTEST)/log_commit_edge/ocb_replay_log.sv
	if cmp -s rtl/ocb_replay_log.sv $(SELFTEST)/log_commit_edge/ocb_replay_log.sv; then \
	  echo "tests/cases/log_stale_set.sed left rtl/ocb_replay_log.sv unchanged"; exit 1; \
	fi
	if $(MAKE) --no-print-directory check-log-commit-edge LOG_EDGE_RTL=$(SELFTEST)/log_commit_edge/ocb_replay_log.sv \
		LOG_EDGE_DIR=$(SELFTEST)/log_commit_edge > $(SELFTEST)/log_commit_edge.out 2>&1; then \
	  echo "the replay log bench passed a copy that reads the stale dropped set"; exit 1; \
	fi
	grep '^BENCH FAIL commit, 1 beat, offset 0: replayed on rp_' $(SELFTEST)/log_commit_edge.out
