source [file dirname [info script]]/sdc_view.tcl

# Port budgets against a register of each interface's own unit
# The constraints count every budget from the mean clock arrival, which the
# timer names by the register nearest the mean. That register belongs to any
# unit and moves with the layout. The view names instead, for each interface,
# the first by name of the registers of its unit that its anchor input reaches,
# which depends on the netlist alone. Each budget is moved by the difference
# between the two registers' arrivals at this corner, so the view times every
# path as the constraints do.
set interfaces {
  ob_       u_ingress       ob_valid
  ck_       u_checkpoint    ck_req_valid
  rp_       u_replay_log    rp_ready
  dv_       u_device_port   dv_ready
  ib_       u_inbound_port  ib_valid
  fab_      u_fabric_pipe   fab_in[0]
}

proc reached_registers {port unit} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  set names {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {[[$inst getMaster] isSequential]} {
        if {$unit eq "" || [string match $unit/* [$inst getName]]} {
          lappend names [string map {\\ {}} [$inst getName]]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  lsort -unique $names
}

# references: interface key and clock pin
# In the shift mode OpenSTA passes no clock edge through a regional gate whose
# test enable is held, so only registers that a clock reaches count. An
# interface whose unit has none keeps the register nearest the mean.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
proc clocked {register} {
  set vertex [lindex [[get_pins [string map {[ \\[ ] \\]} $register/CLK]] vertices] 0]
  expr {[dict size [::clock_arrival::edges $vertex rise max]] > 0}
}
set references [dict create]
foreach {prefix unit anchor} $interfaces {
  set registers [reached_registers $anchor $unit]
  if {[llength $registers] == 0} {
    error "epochs sdc view: $anchor reaches no register of $unit"
  }
  set registers [lmap register $registers {expr {[clocked $register] ? $register : [continue]}}]
  if {[llength $registers] > 0} {
    dict set references $prefix [lindex $registers 0]/CLK
  }
}
# A scan chain counts from the register whose scan input its port drives.
foreach port [get_ports scan_in*] {
  set name [get_property $port full_name]
  regexp {\[(\d+)\]} $name -> chain
  set registers [reached_registers $name ""]
  if {[llength $registers] != 1} {
    error "epochs sdc view: $name reaches [llength $registers] registers, not one"
  }
  if {[clocked [lindex $registers 0]]} {
    dict set references scan$chain [lindex $registers 0]/CLK
  }
}

# early and late arrival of a rising clock at a pin, in ps
proc arrival {pin clock side} {
  set vertex [lindex [[get_pins [string map {[ \\[ ] \\]} $pin]] vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name
    if {$name eq $clock && [lindex $key 2] eq "rise"} {
      lappend found [sta::time_sta_ui $time]
    }
  }
  if {[llength $found] == 0} {
    error "epochs sdc view: no rising $clock edge reaches $pin"
  }
  tcl::mathfunc::$side {*}$found
}

proc interface_key {port} {
  if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $port -> chain]} {
    return scan$chain
  }
  foreach prefix {ob_ ck_ rp_ dv_ ib_ fab_} {
    if {[string match $prefix* $port]} {
      return $prefix
    }
  }
  error "epochs sdc view: $port belongs to no interface"
}

# A max delay counts from the late arrival of its reference, a min delay
# from the early one. An output's budget moves the other way, since it is
# taken from the capturing edge.
set file [open $views/ocb_${mode}_$corner.sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
set rewritten {}
set moved 0
set offsets [dict create]
foreach line $lines {
  if {[string match {*-reference_pin*} $line]} {
    if {![regexp $pattern $line -> direction delay clock side old port]} {
      error "epochs sdc view: unexpected budget line: $line"
    }
    set key [interface_key $port]
    if {![dict exists $references $key]} {
      lappend rewritten $line
      continue
    }
    set new [dict get $references $key]
    set edge $side
    set key [list $old $new $clock $edge]
    if {![dict exists $offsets $key]} {
      dict set offsets $key [expr {[arrival $old $clock $edge] - [arrival $new $clock $edge]}]
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set value [format %.4f [expr {$delay + $sign * [dict get $offsets $key]}]]
    set line "set_${direction}_delay $value -clock \[get_clocks {$clock}\] -$side -add_delay -reference_pin \[get_pins {$new}\] \[get_ports {$port}\]"
    incr moved
  }
  lappend rewritten $line
}
set rewritten [lreplace $rewritten 0 0 \
  "# generated by make epochs-views: write_sdc at $tag after $::env(SDC_FILE) on the final database,\
 port budgets moved to registers of their interfaces' units"]
set file [open $views/ocb_${mode}_$corner.sdc w]
puts $file [join $rewritten \n]
close $file

set report [open $views/ocb_${mode}_${corner}_references.txt w]
dict for {key pin} $references {
  puts $report [format "%-8s %s" $key $pin]
}
dict for {key offset} $offsets {
  lassign $key old new clock edge
  puts $report [format "%-8s %-4s %8.4f ps  %s -> %s" $clock $edge $offset $old $new]
}
close $report
puts "epochs sdc view: $moved budgets moved to [dict size $references] references"
