# Detailed route of the changed nets alone, in a scratch session read from
# the edited block's DEF. The router moves the wires of any regular net
# near its work, FIXED ones too, and when it writes its result it deletes
# the wire of every net that is not FIXED, special nets included. It reads
# a special net's special wiring only and never changes it. Every other
# signal net is therefore made special here, those near the changed nets
# with a copy of their wires as special wiring, and only the changed nets'
# wires leave this session. On the routed database itself the router also
# stopped in its access point update (signal 11).
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/eco_wires.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach threshold $threshold_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
set work $::env(WORK_DIR)
read_def $work/edited.def

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

set file [open $work/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set nets [lmap name $changed {$block findNet $name}]

# Only wires that reach into a window around the pins of a changed net are
# copied, and the net must stay inside its window.
set windows [lmap net $nets {pin_window [list $net] $eco_route_margin}]
foreach name $changed window $windows {
  puts "eco route: $name, window [lmap value $window {expr {$value / 1000.0}}] um"
}
set bins [window_bins $windows]
set wires [def_wires $work/edited.def]
set held 0
set copies 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $changed} continue
  if {[dict exists $wires $name] && [text_overlaps [dict get $wires $name] $bins]} {
    incr shapes [hold_wire $net [dict get $wires $name]]
    incr copies
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, $copies of them by $shapes copied shapes"

# The router finds access points on every cell of the block, which took
# nine minutes on three threads, so cells away from the windows leave the
# scratch block, with the held nets that have no copy.
set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[box_overlaps $bins [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco route: $kept cells and [llength [$block getNets]] nets kept in the scratch block"

global_route -allow_congestion -verbose
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : $eco_route_passes}]
detailed_route -output_drc $work/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $passes -verbose 1

set markers 0
set file [open $work/route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts "eco route: $markers DRC markers"
if {$markers > 0} {
  error "eco route: $markers DRC markers in $work/route_drc.rpt"
}

write_def $work/routed.def
set wires [def_wires $work/routed.def]
foreach name $changed window $windows {
  lassign $window x0 y0 x1 y1
  if {![dict exists $wires $name]} {
    error "eco route: $name has no wire"
  }
  regsub -all {RECT \([^)]*\)} [dict get $wires $name] {} text
  foreach {match x y} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)} $text] {
    if {($x ne "*" && ($x < $x0 || $x > $x1)) || ($y ne "*" && ($y < $y0 || $y > $y1))} {
      error "eco route: the wire of $name leaves the window at ($x, $y)"
    }
  }
}
