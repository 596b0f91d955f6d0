# surviving mutants
# Each proof compares the unit with a copy that mutate.tcl makes from the
# mutant's description. Both start from zeros, and the SRAM wrappers are cut
# out, so that their pins are compared and their read data is shared. Every
# register except those in EXCLUDE_* becomes a port, and the miter requires
# all ports to be equal in every cycle, unless OWN_ASSERTS_* leaves the
# comparison to the harness. Every proof is followed by its check, the same
# harness on a copy that is not equivalent, which must fail.

MUTANT_BUILD ?= build/formal/mutants
MUTANTS := queue_chain_pick queue_active_grant checkpoint_watermark_reset hold_staging_reset hold_local_reset
MUTANT_TIMEOUT ?= 900

TOP_queue_chain_pick := ocb_queue_mgr
GOLD_queue_chain_pick := rtl/ocb_queue_mgr.sv
GATE_queue_chain_pick := MUTANT
PARAMS_queue_chain_pick := -G NUM_QUEUES=8

TOP_queue_active_grant := release_region
GOLD_queue_active_grant := formal/mutants/release_region.sv rtl/ocb_queue_mgr.sv rtl/ocb_release.sv rtl/ocb_clock_ctrl.sv
GATE_queue_active_grant := formal/mutants/release_region.sv MUTANT rtl/ocb_release.sv rtl/ocb_clock_ctrl.sv
DEFINES_queue_active_grant := -D MUTANT

TOP_checkpoint_watermark_reset := ocb_checkpoint
GOLD_checkpoint_watermark_reset := rtl/ocb_checkpoint.sv
GATE_checkpoint_watermark_reset := MUTANT
EXCLUDE_checkpoint_watermark_reset := w:watermark_sent %d
DEPTH_checkpoint_watermark_reset := 64

TOP_hold_staging_reset := ocb_hold_bank
GOLD_hold_staging_reset := rtl/ocb_hold_bank.sv
GATE_hold_staging_reset := MUTANT
EXCLUDE_hold_staging_reset := w:staging_valid %d
OWN_ASSERTS_hold_staging_reset := yes

TOP_hold_local_reset := ocb_hold_bank
GOLD_hold_local_reset := rtl/ocb_hold_bank.sv
GATE_hold_local_reset := MUTANT
EXCLUDE_hold_local_reset := w:staging_valid %d w:local_rst %d
OWN_ASSERTS_hold_local_reset := yes

.PHONY: mutant-proofs
mutant-proofs: $(foreach m,$(MUTANTS),$(MUTANT_BUILD)/$(m)/proof.pass $(MUTANT_BUILD)/$(m)_check/proof.fail)
	@for m in $(MUTANTS); do echo "$$m: proved, and its check fails as it must"; done

# mutated copy of the unit
$(MUTANT_BUILD)/%/mutant.sv: formal/mutants/mutate.tcl FORCE
	@mkdir -p $(@D)
	tclsh formal/mutants/mutate.tcl $* $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The name of a check's directory ends in _check, and it shares the proof's
# unit, harness and settings.
mutant_name = $(patsubst %_check,%,$(1))
mutant_gate = $(subst MUTANT,$(MUTANT_BUILD)/$(1)/mutant.sv,$(GATE_$(call mutant_name,$(1))))

# gold and mutated units with their SRAM pins and registers as ports
.SECONDEXPANSION:
$(MUTANT_BUILD)/%/miter.il: $(MUTANT_BUILD)/%/mutant.sv formal/mutants.mk formal/mutants/boxes.v $$(GOLD_$$(call mutant_name,$$*))
	yosys -q -l $(@D)/gold.log -p "read_verilog -sv -lib formal/mutants/boxes.v; \
	  read_slang --top $(TOP_$(call mutant_name,$*)) $(PARAMS_$(call mutant_name,$*)) $(GOLD_$(call mutant_name,$*)); \
	  hierarchy -top $(TOP_$(call mutant_name,$*)); proc; flatten; memory; opt_clean; \
	  expose -evert t:ocb_sram_*; zinit -all; opt_clean; \
	  select -set state t:*dff* %x:+[Q] t:*dff* %d $(EXCLUDE_$(call mutant_name,$*)); expose @state; \
	  rename $(TOP_$(call mutant_name,$*)) gold; write_rtlil $(@D)/gold.il"
	yosys -q -l $(@D)/gate.log -p "read_verilog -sv -lib formal/mutants/boxes.v; \
	  read_slang --top $(TOP_$(call mutant_name,$*))$(if $(DEFINES_$(call mutant_name,$*)),,_mutant) \
	    $(PARAMS_$(call mutant_name,$*)) $(DEFINES_$(call mutant_name,$*)) $(call mutant_gate,$*); \
	  hierarchy -top $(TOP_$(call mutant_name,$*))$(if $(DEFINES_$(call mutant_name,$*)),,_mutant); proc; flatten; memory; opt_clean; \
	  expose -evert t:ocb_sram_*; zinit -all; opt_clean; \
	  select -set state t:*dff* %x:+[Q] t:*dff* %d $(EXCLUDE_$(call mutant_name,$*)); expose @state; \
	  rename $(TOP_$(call mutant_name,$*))$(if $(DEFINES_$(call mutant_name,$*)),,_mutant) gate; write_rtlil $(@D)/gate.il"
	yosys -q -l $(@D)/miter.log -p "read_rtlil $(@D)/gold.il; read_rtlil $(@D)/gate.il; \
	  miter -equiv -flatten -make_outputs $(if $(OWN_ASSERTS_$(call mutant_name,$*)),,-make_assert) gold gate miter; hierarchy -top miter; write_rtlil $@"

# A proof runs to an inductive answer, and an undecided proof or a time-out
# leaves no PASS. A check needs only a counterexample, so it is a bounded run
# past the power-up reset.
mutant_mode = $(if $(filter %_check,$(1)),'mode bmc' 'depth $(or $(DEPTH_$(call mutant_name,$(1))),40)','mode prove')
mutant_engine = $(if $(filter %_check,$(1)),'smtbmc yices','abc pdr')

$(MUTANT_BUILD)/%/proof.status: $(MUTANT_BUILD)/%/miter.il formal/mutants/$$(call mutant_name,$$*).sv
	printf '%s\n' '[options]' $(call mutant_mode,$*) 'timeout $(MUTANT_TIMEOUT)' '' '[engines]' $(call mutant_engine,$*) '' \
	  '[script]' 'read_rtlil miter.il' 'read -formal harness.sv' 'prep -top harness' 'setundef -undriven -anyseq' '' \
	  '[files]' 'miter.il' 'harness.sv $(CURDIR)/formal/mutants/$(call mutant_name,$*).sv' > $(@D)/proof.sby
	cd $(@D) && sby -f proof.sby > proof.out 2>&1; \
	  awk '{print $$1}' proof/status > proof.status
	grep -E 'summary|DONE' $(@D)/proof.out | sed 's/^SBY [0-9:]* //'

$(MUTANT_BUILD)/%/proof.pass: $(MUTANT_BUILD)/%/proof.status
	test "$$(cat $<)" = PASS
	touch $@

$(MUTANT_BUILD)/%/proof.fail: $(MUTANT_BUILD)/%/proof.status
	test "$$(cat $<)" = FAIL
	touch $@

.SECONDARY: $(foreach m,$(MUTANTS) $(MUTANTS:=_check),$(addprefix $(MUTANT_BUILD)/$(m)/,mutant.sv miter.il proof.status))
