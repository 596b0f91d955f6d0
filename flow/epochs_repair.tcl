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
puts "epochs repair: [llength $new_cells] cells and [dict size $new_nets] nets open to the repair,\
  [llength $boundary] released cells on new nets"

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
    if {$name ni $new_cells} {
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
