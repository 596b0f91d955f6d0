# Chain 3 loses its 100th flop: the SI pin of the flop after it is moved to
# the net that feeds the 100th, so the chain is one flop shorter than its
# listing and its output polarity flips.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set file [open $::env(CHAIN_FILE)]
set members {}
set chain ""
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
  } elseif {$chain == 3} {
    lappend members [string map {\[ \\[ \] \\]} [string trim $line]]
  }
}
close $file

set skipped [$block findInst [lindex $members 99]]
set next [$block findInst [lindex $members 100]]
set input [$next findITerm SI]
$input disconnect
$input connect [[$skipped findITerm SI] getNet]
puts "scan input of [$next getName] moved to the net of [$skipped getName]/SI"
write_db $::env(OUTPUT_DB)
