# The loads of the ingress gate move to the gate's own clock input, so the
# largest region runs ungated.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate_ingress* [$inst getName]]} {
    set gate $inst
  }
}
set clock [[$gate findITerm CLK] getNet]
set moved 0
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $clock
    incr moved
  }
}
puts "$moved loads of [$gate getName] moved to its clock input"
write_db $::env(OUTPUT_DB)
