# region of a clock sink: the regional gate that it hangs under, or ungated
proc clock_region {iterm} {
  global region_of_net
  set net [$iterm getNet]
  set trail {}
  set region ungated
  while {$net ne "NULL"} {
    if {[info exists region_of_net([$net getName])]} {
      set region $region_of_net([$net getName])
      break
    }
    lappend trail [$net getName]
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {u_gate_(\w+)} [$inst getName] -> name] && [string match ICG* [[$inst getMaster] getName]]} {
      set region $name
      break
    }
    set input "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $trail {
    set region_of_net($name) $region
  }
  return $region
}

# late arrival of the rising clock edge at a pin, in ps, for each corner
proc sink_arrivals {pin} {
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    dict set arrivals $clock $corner $time
  }
  $paths finish
  return $arrivals
}

# Insertion delay and skew of each clock, by region and corner, from the
# late arrival of the rising edge at every register and macro clock pin.
proc report_clock_tree {file_name} {
  global region_of_net
  array unset region_of_net
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set table [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set region [clock_region $iterm]
    dict for {clock corners} [sink_arrivals $pin] {
      dict for {corner time} $corners {
        dict lappend table [list $clock $corner $region] $time
        dict lappend table [list $clock $corner all] $time
      }
    }
  }
  set report [open $file_name w]
  puts $report [format "%-9s %-6s %-9s %6s %9s %9s %9s" clock corner region sinks min_ps max_ps skew_ps]
  foreach key [lsort [dict keys $table]] {
    lassign $key clock corner region
    set times [dict get $table $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-9s %-6s %-9s %6d %9.1f %9.1f %9.1f" $clock $corner $region [llength $times] \
      $low $high [expr {$high - $low}]]
  }

  # regional gates against the core_clk pin
  set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  puts $report ""
  foreach inst [$block getInsts] {
    if {![regexp {u_gate_(\w+)} [$inst getName] -> name] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $report [format "gate %-8s at %7.2f %7.2f um, %5.2f um from the core_clk pin, %s" $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {hypot($x - $pin_x, $y - $pin_y) / double($dbu)}] [$inst getPlacementStatus]]
  }
  close $report
}

# worst and total slack of each clock, by default setup at the slow corner
# and hold at the fast one
proc report_slack {file_name {checks {slow max fast min}}} {
  set report [open $file_name w]
  foreach {corner delay} $checks {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      set paths [find_timing_paths -path_delay $delay -path_group $clock -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [get_property [find_timing_paths -path_delay $delay -path_group $clock -corner $corner] slack]
      puts $report [format "%-5s %-5s %-8s worst %8.1f ps  total %10.1f ps  failing %d" \
        $corner [expr {$delay eq "max" ? "setup" : "hold"}] $clock $worst $total [llength $paths]]
    }
  }
  close $report
}

# global route overflow, in all and inside the fabric band
proc report_overflow {congestion_file file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_y0 [expr {[[odb::dbIntProperty_find $block fabric_band_y0] getValue] / double($dbu)}]
  set band_y1 [expr {[[odb::dbIntProperty_find $block fabric_band_y1] getValue] / double($dbu)}]
  set overflow 0
  set band_overflow 0
  # the router writes no congestion report when nothing overflows
  if {[file exists $congestion_file]} {
    set file [open $congestion_file]
    # each marker gives its overflow on one line and its box on a later one
    set amount ""
    while {[gets $file line] >= 0} {
      regexp {(?:overflow|congestion):(\d+)} $line -> amount
      if {![regexp {bbox = \(\s*\S+,\s*([-\d.]+)\s*\) - \(\s*\S+,\s*([-\d.]+)\s*\)} $line -> y0 y1]} continue
      if {$amount eq ""} {
        error "congestion marker without an overflow: $line"
      }
      incr overflow $amount
      if {$y1 > $band_y0 && $y0 < $band_y1} {
        incr band_overflow $amount
      }
      set amount ""
    }
    close $file
  }
  set report [open $file_name a]
  puts $report "[file tail $congestion_file]: overflow $overflow tracks in all, $band_overflow in the fabric band"
  close $report
}
