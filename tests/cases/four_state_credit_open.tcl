# The cell that drives ob_credit loses its inputs, so the port is unknown
# in every cycle.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set driver ""
foreach iterm [[[$block findBTerm ob_credit] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
foreach iterm [$driver getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
puts "inputs of [$driver getName] ([[$driver getMaster] getName]) left open"
write_db $::env(OUTPUT_DB)
