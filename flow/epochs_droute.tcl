source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/eco_wires.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(WORK_DIR)
set reports $work/reports
file mkdir $reports
set epochs_congestion_iterations 10
# reports are named after the round of routing
set tag [expr {[info exists ::env(ROUTE_TAG)] ? $::env(ROUTE_TAG) : "droute"}]

# Detailed route on the block itself. The scratch route of the metal-only
# stage holds every other net as special wiring, and with the 19,906 nets of
# this change its global route was still removing overflow after 18 minutes.
# Here every net that kept its wires loses its guides, so the detailed router
# routes only the nets without wires and keeps the others unless they are in
# its way.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set core [$block getCoreArea]
set core_xc [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set band_y0 [expr {[[odb::dbIntProperty_find $block fabric_band_y0] getValue] / double($dbu)}]
set band_y1 [expr {[[odb::dbIntProperty_find $block fabric_band_y1] getValue] / double($dbu)}]
set_global_routing_region_adjustment \
  [list [expr {$core_xc - $column_half_width}] $band_y0 [expr {$core_xc + $column_half_width}] $band_y1] \
  -layer $crossing_bypass_layer -adjustment 1.0

# wires before the route, to tell which nets the router moved
# A wire is told by the length of its encoding and its number of shapes.
proc wire_key {wire} {
  list [$wire length] [$wire count]
}
set before [dict create]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    dict set before [$net getName] [wire_key [$net getWire]]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "epochs route: [llength $unrouted] nets to route, [dict size $before] nets with wires"

# Scope of the route: "signal" routes every signal net again, "changed"
# only the nets without wires. With every released wire held, the global
# route of the edit's 14,204 new and changed nets overflowed 2,021 edges in
# one square of new dropped-set logic, and the detailed router stalled there
# on one worker for 20 minutes. A global route of every signal net, with
# the clock nets' wires held, had no overflow. Clock nets keep their wires
# in both scopes, so the trunk and its rule stay as released.
set scope [expr {[info exists ::env(ROUTE_SCOPE)] ? $::env(ROUTE_SCOPE) : "changed"}]
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set cleared 0
set clock_nets 0
if {$scope eq "signal"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[clock_net $net]} {
      incr clock_nets
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend unrouted [$net getName]
    dict unset before [$net getName]
    incr cleared
  }
  set epochs_congestion_iterations $congestion_iterations
} elseif {$scope ne "changed"} {
  error "epochs route: ROUTE_SCOPE is $scope, not signal or changed"
}
puts "epochs route: scope $scope, wires of $cleared nets removed, $clock_nets clock nets keep theirs"

# Every net gets a global route, also the nets that keep their wires, whose
# guides the detailed router then drops. The incremental global route, from
# the guides of release 1.2, rerouted none of the nets without wires. Extra
# iterations are capped for the changed nets alone, because the router
# leaves the remaining overflow to their detailed route.
global_route -congestion_iterations $epochs_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $reports/${tag}_congestion.rpt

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

# A pin without an access point (DRT-1231) stops the router, also on a net
# that kept its wires. That net loses its wires and gets its guides back.
set attempt 0
file delete $reports/${tag}_drc.rpt
while 1 {
  set route_log $reports/${tag}_[incr attempt].log
  utl::redirectFileBegin $route_log
  set failed [catch {detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1} message]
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
  if {$message ne "DRT-1231" || $attempt >= $eco_route_attempts || [dict size $nets] == 0} {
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
    puts "epochs route: wires of $name removed, DRT-1231 at $pin"
  }
}
if {[check_antennas -report_file $reports/${tag}_antennas.rpt] > 0} {
  repair_antennas -iterations $antenna_iterations
  detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
  check_antennas -report_file $reports/${tag}_antennas.rpt
}
set open_nets [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        ? [$net getName] : [continue]}
}]
if {[llength $open_nets] > 0} {
  error "epochs route: [llength $open_nets] nets without wires: [lrange $open_nets 0 9]"
}

# nets rerouted: those that had no wires, and those whose wire length the
# router changed
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [$net getWire] eq "NULL"} continue
  if {[wire_key [$net getWire]] ne [dict get $before $name]} {
    lappend moved $name
  }
}
set report [open $reports/${tag}_nets.rpt w]
puts $report "scope $scope: [llength $unrouted] nets routed without wires ($cleared of them had theirs removed),\
  [llength $moved] nets that kept wires moved by the router, $clock_nets clock nets kept"
foreach name $moved {
  puts $report "moved $name"
}
close $report
puts "epochs route: [llength $unrouted] nets routed, [llength $moved] other nets moved by the router"

write_db $::env(OUTPUT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
