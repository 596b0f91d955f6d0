source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/eco_wires.tcl
source [file dirname [info script]]/report.tcl
read_db $::env(EDITED_DB)

set block [ord::get_db_block]
set work $::env(WORK_DIR)
set reports $work/reports
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]

# released block, in a database of its own
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_DB)
set base_block [[$base getChip] getBlock]
set released [dict create]
foreach inst [$base_block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set released_pins [dict create]
foreach net [$base_block getNets] {
  if {![$net isSpecial]} {
    dict set released_pins [$net getName] [net_pins $net]
  }
}
odb::dbDatabase_destroy $base

# new cells, as the edit lists them
set file [open $::env(NEW_CELLS)]
set new_names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set new_cells {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "epochs place: new cell $name is not in the edited block"
  }
  if {[dict exists $released $name]} {
    error "epochs place: new cell $name is a released cell"
  }
  if {[$inst isPlaced]} {
    error "epochs place: new cell $name is placed already"
  }
  lappend new_cells $inst
}
set unlisted {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![[$inst getMaster] isFiller] && [$inst getName] ni $new_names} {
    lappend unlisted [$inst getName]
  }
}
if {[llength $unlisted] > 0} {
  error "epochs place: [llength $unlisted] cells are neither released nor listed as new: [lrange $unlisted 0 9]"
}
set removed [lmap name [dict keys $released] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
puts "epochs place: [llength $new_cells] new cells, [llength $removed] released cells removed"

remove_fillers

# starting points
# Each new cell starts at the mean of the cells that it shares a net with,
# over signal nets of no more than epochs_place_fanout pins. New cells that
# meet only other new cells take their places from those, so the means are
# taken again until they settle.
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set epochs_place_fanout 40
set neighbours [dict create]
foreach inst $new_cells {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $epochs_place_fanout} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend list $bterm
    }
  }
  dict set neighbours $inst $list
}
set start [dict create]
set core [$block getCoreArea]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [dict get $neighbours $inst] {
      if {[string match *dbBTerm $other]} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$other isPlaced]} {
        lassign [cell_centre $other] x y
        lappend xs $x
        lappend ys $y
      } elseif {[dict exists $start $other]} {
        lassign [dict get $start $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set start $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $start $inst]} {
    error "epochs place: [$inst getName] shares no net with a placed cell"
  }
  lassign [dict get $start $inst] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  $inst setDoNotTouch 0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# global placement and legalization of the new cells, every released cell locked
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
# New cells keep two sites free on each side. Legalized without it, the new
# logic of ingress's dropped set filled one 20 um square beside the set's
# flops, and the global route overflowed 1,105 places there.
set epochs_pad_sites 2
# The new cells move from their starting points by a global placement of
# their own. Legalized straight from the means of their neighbours, their
# nets were twice as long (183,880 um against 92,794 um of half-perimeter),
# and a global route of every signal net needed 1,448,118 um of wire against
# 1,178,677 um. The density bounds the new cells' share of each bin's free
# area.
set epochs_place_density 0.75
# one thread, so that a rebuild on another machine places the same
set_thread_count 1
global_placement -skip_initial_place -skip_io -density $epochs_place_density \
  -pad_left $epochs_pad_sites -pad_right $epochs_pad_sites
set padded [get_cells [lmap inst $new_cells {$inst getName}]]
set_placement_padding -instances $padded -left $epochs_pad_sites -right $epochs_pad_sites
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# released cells where they were
set moved {}
dict for {name placement} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $placement} {
    lappend moved "$name $placement now $now"
  }
}
set report [open $reports/cells_moved.rpt w]
puts $report "released cells moved: [llength $moved]"
puts $report [join $moved \n]
close $report
if {[llength $moved] > 0} {
  error "epochs place: [llength $moved] released cells moved: [lrange $moved 0 4]"
}

set masters [dict create]
set distances {}
foreach inst $new_cells {
  dict incr masters [[$inst getMaster] getName]
  lassign [dict get $start $inst] x0 y0
  lassign [cell_centre $inst] x1 y1
  lappend distances [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
set report [open $reports/cells_added.rpt w]
puts $report [format "%-28s %6s" master added]
foreach master [lsort [dict keys $masters]] {
  puts $report [format "%-28s %6d" $master [dict get $masters $master]]
}
puts $report [format "%-28s %6d" total [llength $new_cells]]
puts $report ""
puts $report [format "legalization moved new cells %.2f um on average and %.2f um at most from their starting points" \
  [expr {[tcl::mathop::+ 0.0 {*}$distances] / max(1, [llength $distances])}] [tcl::mathfunc::max 0.0 {*}$distances]]
puts $report ""
puts $report "released cells removed: [llength $removed]"
puts $report [join $removed \n]
close $report

# clock leaves, by region and distance
# Each new flop moves to the nearest leaf buffer of its own region. Leaves
# whose registers hold by less than epochs_hold_guard at FF are passed over,
# because the added load delays their clock. The flow's timing read the
# worst port path 5 ps better than sign-off's did on release 1.2, which put
# it at +0.009 ps.
set epochs_hold_guard 12.0
set epochs_leaf_additions 2
source [file dirname [info script]]/common.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The released parasitics name the nets and pins that the edit removed.
suppress_message STA 1650
suppress_message STA 1651
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_SPEF)
}
set guarded [dict create]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $epochs_hold_guard] {
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin eq ""} continue
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  if {$net ne "NULL"} {
    dict set guarded [$net getName] 1
  }
}

proc leaf_key {net} {
  set region [clock_region [lindex [$net getITerms] 0]]
  if {$region eq "ungated"} {
    regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> region
  }
  return $region
}
set leaves [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves [leaf_key $net] [list $net {*}[cell_centre [$iterm getInst]]]
    }
  }
}

set hookups {}
set additions [dict create]
foreach inst $new_cells {
  if {![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} {
    error "epochs place: new flop [$inst getName] is on no clock leaf"
  }
  set key [leaf_key $net]
  lassign [cell_centre $inst] x y
  set best "NULL"
  foreach leaf [dict get $leaves $key] {
    lassign $leaf candidate leaf_x leaf_y
    set name [$candidate getName]
    if {[dict exists $guarded $name]} continue
    if {[dict exists $additions $name] && [dict get $additions $name] >= $epochs_leaf_additions} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "epochs place: no leaf of $key is free for [$inst getName]"
  }
  dict incr additions [$best getName]
  lappend hookups [format "%-44s %-10s %-32s %-32s %6.1f um" [$inst getName] $key [$net getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  $clock disconnect
  $clock connect $best
}
set report [open $reports/clock_hookup.rpt w]
puts $report "[llength $hookups] new flops, [dict size $guarded] leaves passed over for hold under $epochs_hold_guard ps at FF"
puts $report [format "%-44s %-10s %-32s %-32s %9s" flop region "edited leaf" "leaf" "distance"]
puts $report [join $hookups \n]
close $report

# nets to route
# A net is routed again when its pins differ from the released net's. Its
# released wire still reaches the pins that it lost, so it is removed.
set changed {}
set reasons {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq $pins} continue
  set reason [expr {[dict exists $released_pins $name] ? "pins changed" : "new"}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $pins] < 2} {
    lappend reasons [format "%-48s %s, %d pin, left unrouted" $name $reason [llength $pins]]
    continue
  }
  lappend changed $name
  lappend reasons [format "%-48s %s" $name $reason]
}
foreach name [dict keys $released_pins] {
  if {[$block findNet $name] eq "NULL"} {
    lappend reasons [format "%-48s %s" $name removed]
  }
}
set file [open $work/place_nets.txt w]
puts $file [join $changed \n]
close $file
set report [open $reports/place_nets.rpt w]
puts $report [join $reasons \n]
close $report
puts "epochs place: [llength $changed] nets to route"

write_db $work/placed.odb
file mkdir $work/route_place
write_def $work/route_place/edited.def
file copy -force $work/place_nets.txt $work/route_place/changed_nets.txt
