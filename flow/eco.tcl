source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/trunk_rule.tcl
read_db $::env(INPUT_DB)
source [file dirname [info script]]/common.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# flat names of balance nets
# insert_buffer names a balance net inside the hierarchy of the load when the
# load is a regional gate's clock pin (u_gate_hold/balance_2_clk4072), and the
# netlist readers and the parasitics take the separator for a hierarchy. Such
# a net takes its flat name here, so its routed parasitics are not read and
# the repair estimates it from placement until the route below.
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first / $name] >= 0 && [string match *balance_* $name]} {
    set flat [lindex [split $name /] end]
    if {[$block findNet $flat] ne "NULL" || [$block findInst $flat] ne "NULL"} {
      error "eco: balance net $name cannot take the flat name $flat"
    }
    $net rename $flat
    puts "eco: balance net $name renamed $flat"
  }
}

# parasitics of the routed block, as the route stage extracted them, each
# corner read on its own
# Extraction rewrites every routed wire and drops the router's patches, so
# it must not run in this session before the detailed route, which then
# counted 1.6 million markers in its first pass. Nets that the repair
# changes are estimated from placement, because the resizer cannot build
# trees from this block's global routes (RSZ-0074, found route to 1 pins,
# expected 10, on a net that no repair had touched).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT_DB)].spef
}
report_slack $reports/eco_timing_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt

# A net that shares its name with an instance breaks the netlist readers
# and the parasitics. Such a name is fixed in the stage that makes the net,
# so a clash stops here.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: net $name clashes with an instance name"
  }
}

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# pins of every net as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# A net keeps the route stage's extraction while it connects the pins that
# were routed, also after a cell on it was resized. In the fifth routed run
# the repair timed resized cells on placement estimates, which put six
# setup paths 47 ps ahead of their extraction after the ECO. Nets with other
# pins, and the nets of clock leaves that the ECO resizes, are estimated
# from placement. The leaves are resized for a slew that comes from their
# wire, which the detailed route builds again.
set estimated_nets {}
proc annotate_parasitics {} {
  global block routed_pins estimated_nets
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT_DB)].spef
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]
        && $name ni $estimated_nets} continue
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco: net $name not found for its placement estimate"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  puts "eco: $count changed nets estimated from placement"
}

# Cells that kept their master and place stay where they are. New and
# resized cells are legalized around them.
proc legalize_changed_cells {} {
  global block routed
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Each repair runs inside an incremental global route, which reroutes the
# nets that it changes and drops their wires. Congestion is allowed, as in
# the global route stage, because otherwise the router also rips up the
# routed nets around any overflowing edge.
file delete $reports/eco_overflow.rpt
legalize_changed_cells
global_route -start_incremental -allow_congestion

# clock leaves
# Sign-off holds every clock pin to 60 ps of slew at TT. A leaf buffer whose
# sinks see more than eco_clock_slew at SS takes the next larger buffer,
# together with the balancing moves below. A sink over the limit that lies
# more than eco_far_sink from its leaf buffer, and above eco_far_slew, is
# limited by the wire and not by the driver, so it is moved behind a buffer
# of its own placed beside it.
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set upsized [dict create]
set far_sinks [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_clock_slew} continue
  set driver "NULL"
  set sink [sta::sta_to_db_pin $pin]
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  lassign [$driver getLocation] driver_x driver_y
  lassign [[$sink getInst] getLocation] sink_x sink_y
  set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu)}]
  if {$distance > $eco_far_sink && $slew > $eco_far_slew} {
    dict lappend far_sinks [$driver getName] $pin
    puts [format "eco: clock pin %s at %.1f ps, %.1f um from %s" [get_full_name $pin] $slew $distance [$driver getName]]
    continue
  }
  if {[dict exists $upsized [$driver getName]]} continue
  set size [lsearch -exact $leaf_sizes [[$driver getMaster] getName]]
  if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
    puts "eco: clock pin [get_full_name $pin] at $slew ps, driver [$driver getName] not upsized"
    continue
  }
  dict set upsized [$driver getName] [lindex $leaf_sizes [expr {$size + 1}]]
}

# leaf balancing on extracted parasitics
# Balancing on the global route's estimate still left a few leaves of each
# clock well apart from the rest, from within-leaf wires and layer changes
# that only detailed routing shows. A leaf whose mean arrival at SS lies more
# than eco_balance_window from the median leaf of its clock is moved towards
# it by whole balance buffers: added in front of an early leaf, and taken
# away in front of a late one where the clock stage put them. Macros keep
# their lead of macro_clock_lead.
# A balance buffer is taken away only where it and its driver form a chain
# of their own, since a net that gains or loses a pin is routed again in
# full. In the first run of release 1.5 a hold leaf lost the balance buffer
# that hung on its branch's shared net, the net was routed again from 180 to
# 99 um, and its nine other leaves came 34 ps earlier.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc balance_buffer_before {leaf} {
  set net [input_net $leaf]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *balance_* [$buffer getName]]} {
      set feed [input_net $buffer]
      if {$feed eq "NULL" || [llength [$feed getITerms]] != 2} {
        return ""
      }
      return $buffer
    }
  }
  return ""
}

proc remove_balance_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# The moves are planned first and made together, insertions before
# removals and resizes, because the resizer's parasitics stop (EST-0104)
# once a net that it estimates has been changed behind it. Placement
# estimates and the route stage's extraction are then read again.

# A leaf whose latest sink lies above eco_insertion_ceiling also loses the
# balance buffers that bring it under, and no leaf gains one that would take
# its latest sink over. A far sink that gets a buffer of its own counts
# with that buffer's delay.
sta::worst_slack_cmd max
set far_pins [dict create]
dict for {leaf pins} $far_sinks {
  foreach pin $pins {
    dict set far_pins [get_full_name $pin] $leaf
  }
}
set latest_sink [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set driver "NULL"
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  set far_delay 0.0
  if {[dict exists $far_pins [get_full_name $pin]]} {
    set far_delay $eco_far_delay
  }
  dict for {clock corners} [sink_arrivals $pin] {
    if {![dict exists $corners slow]} continue
    set key [list $clock [$driver getName]]
    set time [expr {[dict get $corners slow] + $far_delay}]
    if {![dict exists $latest_sink $key] || $time > [dict get $latest_sink $key]} {
      dict set latest_sink $key $time
    }
  }
}

set balance_count(eco_balance) 0
set balance_removed 0
set insertions {}
set removals {}
dict for {clock means} [leaf_means] {
  set sorted [lsort -real [dict values $means]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  dict for {leaf mean} $means {
    set offset [expr {$mean - $median}]
    if {[string match macro_leaf_* $leaf]} {
      set offset [expr {$offset + $macro_clock_lead}]
    }
    set over [expr {-$eco_insertion_ceiling}]
    if {[dict exists $latest_sink [list $clock $leaf]]} {
      set over [expr {[dict get $latest_sink [list $clock $leaf]] - $eco_insertion_ceiling}]
    }
    set count 0
    if {abs($offset) > $eco_balance_window} {
      set count [expr {max(1, int(round(abs($offset) / $eco_balance_step)))}]
    }
    set inst [$block findInst $leaf]
    if {$offset < -$eco_balance_window && [drives_registers_only $inst]} {
      set count [expr {min($count, int(floor(-$over / $eco_balance_step)))}]
      if {$count > 0 && [llength [[input_net $inst] getITerms]] != 2} {
        puts [format "eco balance %s: leaf %s %.1f ps early on a shared net, left as it is" $clock $leaf [expr {-$offset}]]
      } elseif {$count > 0} {
        lappend insertions $inst $count
      }
    } elseif {$offset > $eco_balance_window || $over > 0} {
      if {$over > 0} {
        set count [expr {max($count, int(ceil($over / $eco_balance_step)))}]
      }
      lappend removals $inst $count
      if {$over > 0} {
        puts [format "eco balance %s: leaf %s latest sink %.1f ps, %d balance buffers to remove" $clock $leaf \
          [expr {$over + $eco_insertion_ceiling}] $count]
      }
    }
  }
  puts [format "eco balance %s: median leaf %.1f ps, leaves %.1f to %.1f ps" $clock $median \
    [lindex $sorted 0] [lindex $sorted end]]
}
foreach {inst count} $insertions {
  add_delay [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] \
    $count eco_balance
}
# far sinks of one leaf, in groups of sinks within eco_far_sink of the
# group's first sink, each behind a buffer at the group's centre
set far_count 0
dict for {leaf sinks} $far_sinks {
  while {[llength $sinks] > 0} {
    lassign [[[sta::sta_to_db_pin [lindex $sinks 0]] getInst] getLocation] first_x first_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign [[[sta::sta_to_db_pin $sink] getInst] getLocation] x y
      if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $eco_far_sink} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [[[sta::sta_to_db_pin $sink] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set number [incr far_count]
    insert_buffer -buffer_cell $balance_buffer \
      -load_pins $group \
      -location [list [expr {$sum_x / double($dbu) / [llength $group]}] [expr {$sum_y / double($dbu) / [llength $group]}]] \
      -buffer_name eco_leaf_$number -net_name eco_leaf_${number}_clk
    puts "eco: [llength $group] far sinks of $leaf behind eco_leaf_$number"
  }
}
foreach {inst count} $removals {
  for {set index 0} {$index < $count} {incr index} {
    set buffer [balance_buffer_before $inst]
    if {$buffer eq ""} {
      puts "eco balance: leaf [$inst getName] has no balance buffer of its own left, [expr {$count - $index}] not removed"
      break
    }
    remove_balance_buffer $buffer
    incr balance_removed
  }
}
puts "eco balance: $balance_count(eco_balance) buffers added, $balance_removed removed"
dict for {name master} $upsized {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend estimated_nets [[[$inst findITerm Y] getNet] getName]
}
puts "eco: [dict size $upsized] clock leaf buffers upsized"
estimate_parasitics -placement
annotate_parasitics

repair_design -slew_margin $eco_slew_margin -verbose
legalize_changed_cells
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/eco_congestion_design.rpt
report_overflow $reports/eco_congestion_design.rpt $reports/eco_overflow.rpt

# On a routed block repair_timing always works from global routes, so setup
# is repaired by sizing, threshold swaps and pin swaps only, which need no
# route tree. The resizer times every net that it touches from placement,
# so the extraction is read again after each repair, and the next repair
# starts from the slack that the extraction gives.
annotate_parasitics
global_route -start_incremental -allow_congestion
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -sequence $eco_setup_moves -verbose
annotate_parasitics

# repeaters on critical wires
# Sizing cannot mend a gate of the largest size of its kind that drives a
# long wire. A net on a path under the setup margin whose driver's output
# slew at SS is above eco_repeater_slew gets a buffer a third of the way
# from its driver to the centre of its loads.
set path_file $reports/eco_critical_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $eco_setup_margin -fields {slew} -digits 2 > $path_file
set file [open $path_file]
set repeated {}
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \(\S+\)$} $line -> slew delay time name]} continue
  if {$slew <= $eco_repeater_slew} continue
  set driver [sta::sta_to_db_pin [get_pins $name]]
  if {![$driver isOutputSignal]} continue
  set net [$driver getNet]
  if {[$net getSigType] eq "CLOCK" || $name in $repeated} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set x [expr {$driver_x + ($sum_x / double([llength $loads]) - $driver_x) / 3.0}]
  set y [expr {$driver_y + ($sum_y / double([llength $loads]) - $driver_y) / 3.0}]
  lappend repeated $name
  set number [llength $repeated]
  insert_buffer -buffer_cell $eco_repeater -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_repeater_$number -net_name eco_repeater_${number}_net
  puts [format "eco: repeater %d on %s, driver slew %.1f ps" $number [$net getName] $slew]
}
close $file
annotate_parasitics
foreach round {2 3} {
  repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -sequence $eco_setup_moves -verbose
  annotate_parasitics
}
report_slack $reports/eco_timing_estimate.rpt
legalize_changed_cells
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/eco_congestion_timing.rpt
report_overflow $reports/eco_congestion_timing.rpt $reports/eco_overflow.rpt

# changes
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $added cells added, $resized resized, [expr {[dict size $routed] + $added - [llength [$block getInsts]]}] removed, $unrouted nets to route"

# In a full route every signal net loses its wires and keeps its guides,
# and the detailed router routes the block again. Supply nets and special
# wires stay.
if {$eco_detailed_route eq "full"} {
  set unrouted 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      if {[llength [$net getGuides]] == 0} {
        incr unguided
      }
    }
  }
  puts "eco: wires of $unrouted nets removed for a full detailed route, $unguided of them without guides"

  # the trunk rule as the settings give it now, for the new route
  trunk_rule
} elseif {$eco_detailed_route ne "incremental"} {
  error "eco_detailed_route is $eco_detailed_route, not incremental or full"
}

# The detailed router assigns tracks to every guide that it reads, also on
# nets that keep their wires. Only the nets that the incremental global
# route left without wires keep their guides, which took track assignment
# from about 1.1 million wires to 15,000.
set kept_guides [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
  }
}

# The router can stop on a pin without an access point (DRT-1231), also on a
# net that kept its wires. The error names only the pin, so each attempt logs
# to a file of its own, and the nets that it names lose their wires and get
# their guides back before the next attempt.
set attempt 0
set cleared {}
file delete $reports/eco_drc.rpt
while {$unrouted > 0} {
  set route_log $reports/eco_route_[incr attempt].log
  utl::redirectFileBegin $route_log
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  utl::redirectFileEnd
  set file [open $route_log]
  set lines [read $file]
  close $file
  puts -nonewline $lines
  if {!$failed} break
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $lines] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] $pin
    }
  }
  if {$message ne "DRT-1231" || $eco_detailed_route eq "full" || $attempt >= $eco_route_attempts || [dict size $nets] == 0} {
    error $message
  }
  dict for {name pin} $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $kept_guides $name]} {
      foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x0 $y0 $x1 $y1] $congested
      }
      dict unset kept_guides $name
    }
    lappend cleared $name
    puts "eco: wires of $name removed, DRT-1231 at $pin"
  }
}
check_antennas -report_file $reports/eco_antennas.rpt

set markers 0
if {$attempt > 0} {
  set file [open $reports/eco_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
set report [open $reports/eco_summary.rpt w]
puts $report "eco: $added cells added, $resized resized, $unrouted nets routed again"
puts $report "eco detailed route: $markers DRC markers, $attempt attempts, wires removed for DRT-1231 on [llength $cleared] nets [lsort -unique $cleared]"
close $report
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_placement -verbose
write_db $::env(OUTPUT_DB)

# timing after the change, from a fresh extraction
set spef [file rootname $::env(OUTPUT_DB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_slack $reports/eco_timing.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
report_clock_tree $reports/eco_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/eco_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/eco_hold_paths.rpt
