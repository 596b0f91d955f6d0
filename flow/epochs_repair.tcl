source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/eco_wires.tcl
source [file dirname [info script]]/report.tcl
read_db $::env(INPUT_DB)
source [file dirname [info script]]/common.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set work $::env(WORK_DIR)
set reports $work/reports
# reports are named after the round of repair
set tag [expr {[info exists ::env(REPAIR_TAG)] ? $::env(REPAIR_TAG) : "repair"}]
set_dont_use $dont_use_cells

# The route stage's extraction, for each corner. Nets that the repair
# changes are estimated from placement.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT_DB)].spef
}
report_slack $reports/${tag}_before.rpt

# cells and nets as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# Only the new cells and the new nets may change. Every other cell and net
# is marked dont-touch for the repair, and its own mark is restored after.
set file [open $::env(NEW_CELLS)]
set new_cells [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set new_nets [dict create]
set file [open $reports/place_nets.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+new\M} $line -> name]} {
    dict set new_nets $name 1
  }
}
close $file
set marks [dict create]
set new_set [dict create]
foreach name $new_cells {
  dict set new_set $name 1
}

# Cells and nets that the released block does not have are new as well, so
# that the second round can change what the first one added.
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_DB)
set base_block [[$base getChip] getBlock]
set released_cells [dict create]
foreach inst [$base_block getInsts] {
  dict set released_cells [$inst getName] 1
}
set released_nets [dict create]
foreach net [$base_block getNets] {
  dict set released_nets [$net getName] 1
}
odb::dbDatabase_destroy $base
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    dict set new_set [$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $released_nets [$net getName]]} {
    dict set new_nets [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set marks $net [$net isDoNotTouch]
  $net setDoNotTouch [expr {![dict exists $new_nets [$net getName]]}]
}

# Released cells with a pin on a new net are opened for the repairs that only
# add buffers, so that a buffer can sit in front of them. For the setup
# repair, which resizes, every released cell is closed. The check below still
# fails on any released cell that changed.
set boundary {}
foreach inst [$block getInsts] {
  dict set marks $inst [$inst isDoNotTouch]
  if {[dict exists $new_set [$inst getName]]} {
    $inst setDoNotTouch 0
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $new_nets [$net getName]]} {
      lappend boundary $inst
      break
    }
  }
}
proc open_boundary {open} {
  foreach inst $::boundary {
    $inst setDoNotTouch [expr {!$open}]
  }
}
puts "epochs repair: [dict size $new_set] cells and [dict size $new_nets] nets open to the repair,\
  [llength $boundary] released cells on new nets"

# Fanout trees of the new logic, on the routed block
# The first repair buffered the widest new nets (the select lines of the
# dropped set's read and the committed epoch into both range masks) in
# chains of up to four BUFx24 cells with 50 to 75 sinks each, whose wires
# read 30 to 90 ps each once extracted: setup at SS was -111.6 ps on the
# routed block against +13.2 ps on placement estimates. Those chains are
# removed, and every new net with more sinks than eco_tree_sinks gets a tree
# of buffers, each at the centre of a group of at most eco_tree_group sinks
# split across the longer side of their box.
# Nets whose pins differ from the routed block's are estimated from
# placement, the others keep the route's extraction.
proc changed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT_DB)].spef
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [net_pins $net]} {
      est::estimate_parasitic_net [sta::find_net $name]
    }
  }
}
set eco_tree_sinks 24
set eco_tree_group 16
set eco_tree_buffer BUFx6f_ASAP7_75t_L
if {$tag eq "route_repair"} {
  # The edit named some cells and nets after a top-level net
  # (hold_write[1]/eco_drive6), which the timer reads as a hierarchical name,
  # so their parasitics were lost (STA-1648, STA-1650 on the route's SPEF).
  # The slash becomes an underscore.
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] < 0 || [string match u_* $name]} continue
    set new_name [string map {/ _} $name]
    $object rename $new_name
    if {[dict exists $new_set $name]} {
      dict set new_set $new_name 1
    }
    if {[dict exists $new_nets $name]} {
      dict set new_nets $new_name 1
    }
    incr renamed
  }
  puts "epochs repair: $renamed cells and nets renamed"

  set chain_buffers {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]] && [regexp {^(wire|load_slew)\d+$} [$inst getName]]} {
      lappend chain_buffers [$inst getName]
    }
  }
  if {[llength $chain_buffers] > 0} {
    remove_buffers {*}$chain_buffers
  }
  set tree_master [[ord::get_db] findMaster $eco_tree_buffer]
  set tree_count 0
  proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $sinks
  }
  proc tree_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
      return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [tree_groups [lrange $sorted 0 $half-1] $limit] [tree_groups [lrange $sorted $half end] $limit]
  }
  set trees {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $new_nets [$net getName]]} continue
    if {[$net getITermCount] - 1 <= $eco_tree_sinks} continue
    lappend trees $net
  }
  foreach net $trees {
    set sinks [expr {[$net getITermCount] - 1}]
    set levels 0
    while {[llength [tree_sinks $net]] > $eco_tree_group} {
      foreach group [tree_groups [tree_sinks $net] $eco_tree_group] {
        set name eco_tree[incr tree_count]
        set buffer [odb::dbInst_create $block $tree_master $name]
        set output [odb::dbNet_create $block ${name}_y]
        set x 0
        set y 0
        foreach sink $group {
          lassign $sink iterm sink_x sink_y
          $iterm disconnect
          $iterm connect $output
          incr x $sink_x
          incr y $sink_y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        dict set new_set $name 1
        dict set new_nets ${name}_y 1
      }
      incr levels
    }
    puts [format "epochs repair: tree on %-40s %5d sinks, %d levels" [$net getName] $sinks $levels]
  }
  puts "epochs repair: [llength $chain_buffers] chain buffers removed, $tree_count tree buffers on [llength $trees] nets"
  changed_parasitics
}

open_boundary 1
repair_design -slew_margin $eco_slew_margin -verbose
open_boundary 0

# Resizing a new cell reconnects its pins, which a dont-touch released net
# refuses (ODB-0373), so released nets are open from here on and the
# released cells alone are closed.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch 0
  }
}
# A released cell that a repair resized gets its master back.
proc restore_masters {} {
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::routed $name] || [dict exists $::new_set $name]} continue
    set master [lindex [dict get $::routed $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "epochs repair: $restored released cells given their masters back"
}

# Setup first with every cell open, since OpenROAD refuses a buffer in front
# of a dont-touch load (RSZ-3009). Buffer removal is left out: it builds its
# trees from the global route of the released block and stopped the first
# trial with signal 11. The released cells that it resized then get their
# masters back, and a second pass resizes new cells alone.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,sizedown,vt_swap,buffer -verbose
restore_masters
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![dict exists $new_set [$inst getName]]}]
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,sizedown,vt_swap -verbose

# Hold adds buffers and resizes nothing, so every cell is open.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
restore_masters

# Resized and inserted cells are legalized around every routed cell that
# kept its master and place.
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]
      && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# Legalizing moves the new trees' buffers from the centres of their groups.
# On the routed block setup is repaired once more on the legal places, by
# the sizes of new cells alone, hold after it, and the changed cells are
# legalized again.
if {$tag eq "route_repair"} {
  changed_parasitics
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {![dict exists $new_set [$inst getName]]}]
  }
  repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,sizedown,vt_swap -verbose
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  restore_masters
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]
        && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  check_placement -verbose
}

dict for {object mark} $marks {
  $object setDoNotTouch $mark
}

# cells that the repair added or changed
set added [dict create]
set changed_cells [dict create]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed $name]} {
    dict incr added [[$inst getMaster] getName]
    dict set changed_cells $name 1
  } elseif {[dict get $routed $name] ne $now} {
    dict set changed_cells $name 1
    if {![dict exists $new_set $name]} {
      lappend moved "$name [dict get $routed $name] now $now"
    }
  }
}
if {[llength $moved] > 0} {
  error "epochs repair: [llength $moved] released cells changed: [lrange $moved 0 4]"
}
set report [open $reports/${tag}_cells.rpt w]
puts $report "[dict size $changed_cells] cells added or changed by the repair, none of them released"
dict for {master count} $added {
  puts $report [format "%-28s %6d added" $master $count]
}
close $report

# nets to route again: pins changed, or on a cell that changed
set reroute {}
set reasons {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $routed_pins $name]} {
    set reason "new in the repair"
  } elseif {[dict get $routed_pins $name] ne $pins} {
    set reason "pins changed in the repair"
  } else {
    set reason ""
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set reason "cell resized or moved in the repair"
        break
      }
    }
    if {$reason eq ""} continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $pins] < 2} continue
  lappend reroute $name
  lappend reasons [format "%-48s %s" $name $reason]
}
set report [open $reports/${tag}_nets.rpt w]
puts $report [join $reasons \n]
close $report
puts "epochs repair: [llength $reroute] nets to route again"

# timing on extraction and placement estimates
proc annotate_parasitics {} {
  global block routed_pins reroute
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT_DB)].spef
  }
  foreach name $reroute {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
annotate_parasitics
report_slack $reports/${tag}_estimate.rpt {slow max slow min fast max fast min}

write_db $::env(OUTPUT_DB)
file mkdir $work/route_repair
write_def $work/route_repair/edited.def
set file [open $work/route_repair/changed_nets.txt w]
puts $file [join $reroute \n]
close $file
