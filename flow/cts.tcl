source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/report.tcl
read_db $::env(INPUT_DB)
source [file dirname [info script]]/common.tcl
source $platform_dir/setRC.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_wire_rc -clock -layer $clock_wire_layer

set core [$block getCoreArea]
set core_xc [expr {([$core xMin] + [$core xMax]) / 2}]
set band_y0 [[odb::dbIntProperty_find $block fabric_band_y0] getValue]
set band_y1 [[odb::dbIntProperty_find $block fabric_band_y1] getValue]

# A cell is set on the row nearest to y, at the first free site from x
# outwards, and fixed there while the rest is legalized around it.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + $width} continue
    if {$best eq "NULL" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  if {$best eq "NULL"} {
    error "no row for [$inst getName] at $x $y"
  }
  set box [$best getBBox]
  set row_y [$box yMin]
  set step [[$best getSite] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || $other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] > $row_y && [$other_box yMin] < $row_y + [$box dy]} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
  for {set offset 0} {$offset < 1000} {incr offset} {
    foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      set clash 0
      foreach interval $taken {
        if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
          set clash 1
        }
      }
      if {!$clash} {
        $inst setOrient [$best getOrient]
        $inst setLocation $candidate $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

# SRAM clock pins
# The tree builder clocks macros from a tree of their own, which ran well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and hung on the nearest leaf of their own region afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# regional gates beside the core_clk pin
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set row_ys [lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]
set gate_y [lindex [lsort -integer -unique -decreasing $row_ys] $gate_row]
set gates [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {u_gate_(\w+)} [$inst getName] -> name]} {
    dict set gates $name $inst
  }
}
if {[lsort [dict keys $gates]] ne {hold ingress log release}} {
  error "regional gates found: [dict keys $gates]"
}
dict for {name inst} $gates {
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
}

# The ungated registers hang on a buffer beside the gates, so that the tree
# builder balances five branches below the root instead of delaying a
# register tree of the root against the gates.
set root_net [[$block findBTerm core_clk] getNet]
set ungated [odb::dbInst_create $block [[ord::get_db] findMaster $ungated_buffer] ungated_branch]
set ungated_net [odb::dbNet_create $block ungated_clk]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $ungated_net
  }
}
[$ungated findITerm A] connect $root_net
[$ungated findITerm Y] connect $ungated_net
dict set gates ungated $ungated

set index 0
foreach name {ingress hold ungated release log} {
  set x [expr {round($pin_x + ($index - 2) * $gate_pitch * $dbu)}]
  place_fixed [dict get $gates $name] $x $gate_y
  incr index
}

# band crossings
# Sinks of the release and log regions south of the band move to a buffer
# below the band, fed from a buffer above it, so that the branch crosses
# in the centre column, where no macro stands.
set crossings {}
set index 0
foreach name $crossing_gates {
  set gate [dict get $gates $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set south {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [lindex [$iterm getAvgXY] 2] < $band_y0} {
      lappend south $iterm
    }
  }
  if {[llength $south] == 0} continue
  set master [[ord::get_db] findMaster $crossing_buffer]
  set x [expr {round($core_xc + ($index - 0.5) * $crossing_pitch * $dbu)}]
  set upper [odb::dbInst_create $block $master crossing_${name}_north]
  set lower [odb::dbInst_create $block $master crossing_${name}_south]
  set trunk [odb::dbNet_create $block crossing_${name}_trunk]
  set branch [odb::dbNet_create $block crossing_${name}_branch]
  [$upper findITerm A] connect $gated_net
  [$upper findITerm Y] connect $trunk
  [$lower findITerm A] connect $trunk
  [$lower findITerm Y] connect $branch
  foreach iterm $south {
    $iterm disconnect
    $iterm connect $branch
  }
  place_fixed $upper $x [expr {$band_y1 + [[$upper getMaster] getHeight]}]
  place_fixed $lower $x [expr {$band_y0 - 2 * [[$lower getMaster] getHeight]}]
  lappend crossings $upper $lower
  puts "crossing $name: [llength $south] sinks south of the band"
  incr index
}

global_connect
detailed_placement
foreach inst [concat [dict values $gates] $crossings] {
  $inst setPlacementStatus LOCKED
}

# tree
# Dummy loads are left out, because the tree builder takes them from the
# second corner's libraries, whose cells have no master (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# each macro clock pin on the nearest leaf net below its own clock net, one
# that drives registers only
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set leaves {}
  set frontier [list [$block findNet $net_name]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set leaf 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isSequential]} continue
        set leaf 0
        if {[string match ICG* [$master getName]]} continue
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set nearest "NULL"
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      lassign [$candidate getAvgXY] - x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf below $net_name for [[$iterm getInst] getName]"
  }
  $iterm connect $nearest
  puts [format "macro %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
}

# Delay buffers that the tree builder put above the gates are taken out,
# because it delayed every branch there, and the branches are balanced
# below instead.
set top_delays {}
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || $inst in [dict values $gates]} continue
      if {[string match *delaybuf_* [$inst getName]]} {
        lappend top_delays [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
if {[llength $top_delays] > 0} {
  remove_buffers {*}$top_delays
}
puts "core_clk trunk: [llength $top_delays] delay buffers removed"
global_connect
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# mean late arrival at the slow corner of each core_clk branch
proc branch_means {} {
  global region_of_net
  array unset region_of_net
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrivals [sink_arrivals $pin]
    if {[dict exists $arrivals core_clk slow]} {
      dict lappend times [clock_region [sta::sta_to_db_pin $pin]] [dict get $arrivals core_clk slow]
    }
  }
  return [dict map {region values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Each early branch gets buffers in front of its gate, one a round, until
# its mean arrival is within three quarters of a buffer of the latest
# branch as the tree builder left it. The target stays fixed, because a
# moving one raised every branch a buffer at a time.
set added [dict create]
set target [tcl::mathfunc::max {*}[dict values [branch_means]]]
for {set round 0} {$round < $balance_rounds} {incr round} {
  set means [branch_means]
  puts "balance round $round: [dict map {region mean} $means {format %.1f $mean}]"
  set changed 0
  dict for {name mean} $means {
    if {$target - $mean < 0.75 * $balance_step} continue
    set inst [dict get $gates $name]
    set pin [expr {$name eq "ungated" ? "A" : "CLK"}]
    set count [expr {[dict exists $added $name] ? [dict get $added $name] + 1 : 1}]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$inst getName]/$pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name balance_${name}_$count -net_name balance_${name}_$count
    dict set added $name $count
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}
puts "balance buffers: $added"
global_connect
detailed_placement
estimate_parasitics -placement

# Port delays count from the mean clock arrival once the tree exists, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_cts -out_file $reports/cts_tree.rpt
report_clock_tree $reports/cts_clock_before_repair.rpt
report_slack $reports/cts_timing_before_repair.rpt

# timing repair, setup first, then hold at both corners
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_max_passes -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)

estimate_parasitics -placement
report_clock_tree $reports/cts_clock.rpt
report_slack $reports/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/cts_hold_paths.rpt
