# mean late arrival at the slow corner below each leaf buffer, by clock
proc leaf_means {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict for {clock corners} [sink_arrivals $pin] {
      if {[dict exists $corners slow]} {
        dict lappend times $clock [$driver getName] [dict get $corners slow]
      }
    }
  }
  return [dict map {clock values} $times {
    dict map {leaf arrivals} $values {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}
  }]
}

# A chain of delay buffers in front of an input pin, halfway between the
# pin's cell and its driver, so that the chain also splits a long wire.
proc add_delay {iterm count prefix} {
  global balance_buffer balance_count
  set inst [$iterm getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set driver "NULL"
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set number [incr balance_count($prefix)]
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$number -net_name ${prefix}_${number}_clk
  }
}


# A buffer that also drives other buffers is no leaf, since delay in front
# of it would delay the leaves below it too.
proc drives_registers_only {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
        return 0
      }
    }
  }
  return 1
}
