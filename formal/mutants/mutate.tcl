# usage: tclsh mutate.tcl MUTANT OUTPUT
# Writes a copy of the mutant's unit with the change applied and the module
# renamed to <unit>_mutant. Each text must occur exactly once in the unit, so a
# later edit of the RTL stops the proof instead of mutating the wrong line.

# The first five are the survivors of signoff's mutant check, the others the
# checks that must fail: a chain refill that ignores read_next_is_data, an
# active output without refill_need, a watermark_sent with no reset at all,
# a hold bank without a reset whose staged write never clears, and a mutant
# hold bank that writes the wrong row during reset.
set mutants {
  hold_staging_reset {
    file rtl/ocb_hold_bank.sv
    module ocb_hold_bank
    edits {
      {"if (local_rst) begin\n      staging_valid <= 1'b0;"
       "if (local_rst) begin\n      staging_valid <= 1'b1;"}
    }
  }
  hold_local_reset {
    file rtl/ocb_hold_bank.sv
    module ocb_hold_bank
    edits {
      {"    local_rst <= core_rst;"
       "    local_rst <= 1'b0;"}
    }
  }
  checkpoint_watermark_reset {
    file rtl/ocb_checkpoint.sv
    module ocb_checkpoint
    edits {
      {"      ck_rsp_data <= '0;\n      watermark_sent <= '0;\n"
       "      ck_rsp_data <= '0;\n"}
      {"      if (send_watermark) begin\n        watermark_sent <= watermark;\n      end\n"
       ""}
      {"  // error queue of four errors"
       "  always_ff @(posedge core_clk) begin\n    if (response_load && send_watermark) begin\n      watermark_sent <= watermark;\n    end\n  end\n\n  // error queue of four errors"}
    }
  }
  queue_chain_pick {
    file rtl/ocb_queue_mgr.sv
    module ocb_queue_mgr
    edits {
      {"if (land[q] && !head_valid[q] && !pick[q]) begin"
       "if (land[q] && !head_valid[q] && !(pick[q] && q != 0)) begin"}
    }
  }
  queue_active_grant {
    file rtl/ocb_queue_mgr.sv
    module ocb_queue_mgr
    edits {
      {"assign active = grant_valid\n"
       "assign active = 1'b0\n"}
    }
  }
  queue_chain_pick_check {
    file rtl/ocb_queue_mgr.sv
    module ocb_queue_mgr
    edits {
      {"chain_valid = pick_enable && read_next_is_data;"
       "chain_valid = pick_enable;"}
    }
  }
  queue_active_grant_check {
    file rtl/ocb_queue_mgr.sv
    module ocb_queue_mgr
    edits {
      {"               || refill_need != '0;"
       "               ;"}
    }
  }
  checkpoint_watermark_reset_check {
    file rtl/ocb_checkpoint.sv
    module ocb_checkpoint
    edits {
      {"      ck_rsp_data <= '0;\n      watermark_sent <= '0;\n"
       "      ck_rsp_data <= '0;\n"}
    }
  }
  hold_local_reset_check {
    file rtl/ocb_hold_bank.sv
    module ocb_hold_bank
    edits {
      {"    local_rst <= core_rst;"
       "    local_rst <= 1'b0;"}
      {"staging_valid <= write_valid || (staging_valid && read_first);"
       "staging_valid <= write_valid || staging_valid;"}
    }
  }
  hold_staging_reset_check {
    file rtl/ocb_hold_bank.sv
    module ocb_hold_bank
    edits {
      {"if (local_rst) begin\n      staging_valid <= 1'b0;"
       "if (local_rst) begin\n      staging_valid <= 1'b1;"}
      {"assign macro_row = macro_write ? staging_row : read_row;"
       "assign macro_row = macro_write ? staging_row ^ 8'(local_rst) : read_row;"}
    }
  }
}

lassign $argv name output
if {![dict exists $mutants $name]} {
  puts stderr "unknown mutant $name"
  exit 1
}
set mutant [dict get $mutants $name]
set source [open [dict get $mutant file]]
set text [read $source]
close $source

foreach edit [dict get $mutant edits] {
  lassign $edit before after
  set before [subst -nocommands -novariables $before]
  set after [subst -nocommands -novariables $after]
  set count 0
  set start 0
  while {[set start [string first $before $text $start]] >= 0} {
    incr count
    incr start
  }
  if {$count != 1} {
    puts stderr "$name: [dict get $mutant file] holds the text $count times, not once: [string range $before 0 60]"
    exit 1
  }
  set text [string map [list $before $after] $text]
}

set module [dict get $mutant module]
set count [regsub "module $module\\M" $text "module ${module}_mutant" text]
if {$count != 1} {
  puts stderr "$name: module $module not found"
  exit 1
}

file mkdir [file dirname $output]
set sink [open $output w]
puts -nonewline $sink $text
close $sink
