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
set before [dict create]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    dict set before [$net getName] [[$net getWire] getLength]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "epochs route: [llength $unrouted] nets to route, [dict size $before] nets with wires"

# Every net gets a global route, also the nets that keep their wires, whose
# guides the detailed router then drops. The incremental global route, from
# the guides of release 1.2, rerouted none of the nets without wires. Extra
# iterations are capped, because the router leaves the remaining overflow to
# the detailed route of the new nets.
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
check_antennas -report_file $reports/${tag}_antennas.rpt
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
  if {[[$net getWire] getLength] != [dict get $before $name]} {
    lappend moved $name
  }
}
set report [open $reports/${tag}_nets.rpt w]
puts $report "[llength $unrouted] nets routed that had no wires, [llength $moved] nets with wires moved by the router"
foreach name $moved {
  puts $report "moved $name"
}
close $report
puts "epochs route: [llength $unrouted] nets routed, [llength $moved] other nets moved by the router"

write_db $::env(OUTPUT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
