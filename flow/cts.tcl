source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/trunk_rule.tcl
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
set band_yc [expr {($band_y0 + $band_y1) / 2}]

# A cell is set on the row nearest to x and y, at the first free site from
# x outwards, and fixed there while the rest is legalized around it. Rows
# stop at the macros, so a row beside a macro may serve a point above it.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
      set best_x $row_x
    }
  }
  if {$best eq "NULL"} {
    error "no row for [$inst getName] at $x $y"
  }
  set x $best_x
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
# Sinks of the release and log regions south of the band's middle move to a buffer
# below the band, fed from a buffer above it, so that the branch crosses
# in the centre column, where no macro stands. The sinks north of the band
# hang on a buffer beside the gate, so that the gate drives two buffers and
# the tree builder sees registers only below each branch root.
set branches [dict create ingress [[[dict get $gates ingress] findITerm GCLK] getNet] \
  hold [[[dict get $gates hold] findITerm GCLK] getNet] ungated $ungated_net]
set heads [dict create ingress [[dict get $gates ingress] findITerm CLK] \
  hold [[dict get $gates hold] findITerm CLK] ungated [$ungated findITerm A]]
set crossings {}
set index 0
foreach name $crossing_gates {
  set gate [dict get $gates $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set south {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [lindex [$iterm getAvgXY] 2] < $band_yc} {
      lappend south $iterm
    }
  }
  if {[llength $south] == 0} {
    dict set branches $name $gated_net
    dict set heads $name [$gate findITerm CLK]
    continue
  }
  set master [[ord::get_db] findMaster $crossing_buffer]
  set x [expr {round($core_xc + ($index - 0.5) * $crossing_pitch * $dbu)}]
  set upper [odb::dbInst_create $block $master crossing_${name}_north]
  set lower [odb::dbInst_create $block $master crossing_${name}_south]
  set trunk [odb::dbNet_create $block crossing_${name}_trunk]
  set branch [odb::dbNet_create $block crossing_${name}_branch]
  foreach iterm $south {
    $iterm disconnect
    $iterm connect $branch
  }
  set north_root [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] ${name}_north_root]
  set north_net [odb::dbNet_create $block ${name}_north_clk]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $north_net
    }
  }
  [$north_root findITerm A] connect $gated_net
  [$north_root findITerm Y] connect $north_net
  [$upper findITerm A] connect $gated_net
  [$upper findITerm Y] connect $trunk
  [$lower findITerm A] connect $trunk
  [$lower findITerm Y] connect $branch
  lassign [$gate getLocation] gate_x gate_y
  place_fixed $north_root $gate_x [expr {$gate_y - [[$north_root getMaster] getHeight]}]
  place_fixed $upper $x [expr {$band_y1 + [[$upper getMaster] getHeight]}]
  place_fixed $lower $x [expr {$band_y0 - 2 * [[$lower getMaster] getHeight]}]
  lappend crossings $upper $lower $north_root
  dict set branches ${name}_north $north_net
  dict set heads ${name}_north [$north_root findITerm A]
  dict set branches ${name}_south $branch
  dict set heads ${name}_south [$upper findITerm A]
  puts "crossing $name: [llength $south] sinks south of the band"
  incr index
}

# fab_clk
# The two pass-through stages stand at the west and east edges. The west
# stage hangs on a buffer beside the pin, and the east stage on a chain of
# repeaters along the band, so that each stage gets a tree of its own
# instead of one tree spanning the block.
set fab_net [[$block findBTerm fab_clk] getNet]
set fab_pin [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set fab_pin_x [expr {[$fab_pin xMax]}]
set fab_pin_y [expr {([$fab_pin yMin] + [$fab_pin yMax]) / 2}]
set fab_west [odb::dbNet_create $block fab_west_clk]
set fab_east [odb::dbNet_create $block fab_east_clk]
set east_x 0
set east_y 0
set east_count 0
foreach iterm [$fab_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] - x y
  $iterm disconnect
  if {$x < $core_xc} {
    $iterm connect $fab_west
  } else {
    $iterm connect $fab_east
    incr east_x $x
    incr east_y $y
    incr east_count
  }
}
if {$east_count == 0 || [llength [$fab_west getITerms]] == 0} {
  error "fab_clk sinks are not at both edges"
}
set east_x [expr {$east_x / $east_count}]
set east_y [expr {$east_y / $east_count}]
set fab_master [[ord::get_db] findMaster $branch_buffer]
set start_x [expr {$fab_pin_x + round($fab_root_offset * $dbu)}]
set west_root [odb::dbInst_create $block $fab_master fab_west_root]
[$west_root findITerm A] connect $fab_net
[$west_root findITerm Y] connect $fab_west
place_fixed $west_root $start_x $fab_pin_y
set length [expr {abs($east_x - $start_x)}]
set stages [expr {int(ceil($length / ($fab_repeater_pitch * $dbu))) + 1}]
set previous $fab_net
set repeaters {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set repeater [odb::dbInst_create $block $fab_master fab_east_repeater_$stage]
  set net [expr {$stage == $stages ? $fab_east : [odb::dbNet_create $block fab_east_repeater_${stage}_clk]}]
  [$repeater findITerm A] connect $previous
  [$repeater findITerm Y] connect $net
  set fraction [expr {double($stage - 1) / ($stages - 1)}]
  place_fixed $repeater [expr {round($start_x + $fraction * ($east_x - $start_x))}] $fab_pin_y
  lappend repeaters $repeater
  set previous $net
}
puts "fab_clk: [llength [$fab_west getITerms]] west sinks, $east_count east sinks behind $stages repeaters"
dict set branches fab_west $fab_west
dict set heads fab_west [$west_root findITerm A]
dict set branches fab_east $fab_east
dict set heads fab_east [[lindex $repeaters 0] findITerm A]

global_connect
detailed_placement
foreach inst [concat [dict values $gates] $crossings $west_root $repeaters] {
  $inst setPlacementStatus LOCKED
}

# tree
# Trees are built below each branch root and on io_clk only. The gates and
# the ungated buffer stand at the core_clk pin, so the root net needs none,
# and the branches are balanced below by the script rather than by delay
# buffers, which the tree builder placed after the gates from a wire model
# that extraction found slower.
# Dummy loads are left out, because the tree builder takes them from the
# second corner's libraries, whose cells have no master (CTS-0118).
set tree_nets [concat [lmap net [dict values $branches] {$net getName}] [[[$block findBTerm io_clk] getNet] getName]]
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -delay_buffer_derate 0 -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Each macro clock pin gets a leaf buffer of its own, fed from the net above
# the nearest leaf below its own clock net. A macro's clock pin loads as
# much as 40 flops, and on a shared leaf it was clocked up to 35 ps after
# the flops that write it at FF, so that hold repair could not meet the
# macros' 50 ps hold time on the write data.
set macro_leaves 0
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
  set leaf_buffer [lindex [lmap candidate [$nearest getITerms] {
    expr {[$candidate isOutputSignal] ? [$candidate getInst] : [continue]}}] 0]
  set parent [[$leaf_buffer findITerm A] getNet]
  incr macro_leaves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] macro_leaf_$macro_leaves]
  set net [odb::dbNet_create $block macro_leaf_${macro_leaves}_clk]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "macro %s on %s above %s, %.1f um from the leaf buffer" [[$iterm getInst] getName] \
    [$parent getName] [$leaf_buffer getName] [expr {$best / double($dbu)}]]
}

# The tree builder must have left no delay buffers, since the branches are
# balanced below.
set delay_buffers [lmap inst [$block getInsts] {
  expr {[string match *delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $delay_buffers] > 0} {
  error "tree builder inserted delay buffers: [lrange $delay_buffers 0 9]"
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers that a tree buffer drives beside other tree buffers move to a
# leaf buffer of their own at their centroid, so that every register hangs
# on a leaf and delay added at a leaf delays no other leaf. Macros stay
# where they hang.
set separated 0
set frontier [lmap net [dict values $branches] {set net}]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set registers {}
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend registers $iterm
      } else {
        lappend buffers $iterm
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $registers] == 0 || [llength $buffers] == 0} continue
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    incr separated
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] separate_leaf_$separated]
    set leaf_net [odb::dbNet_create $block separate_leaf_${separated}_clk]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $leaf setPlacementStatus PLACED
  }
  set frontier $next
}
puts "leaf buffers added for registers beside tree buffers: $separated"
global_connect
detailed_placement
estimate_parasitics -placement

# branch of a leaf buffer: the branch root net above it
proc leaf_branch {leaf} {
  global branches
  set net [[lindex [lmap iterm [[[ord::get_db_block] findInst $leaf] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  while {$net ne "NULL"} {
    dict for {name root} $branches {
      if {$root eq $net} {
        return $name
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} break
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return ""
}

# Every leaf is brought within half a buffer of the latest leaf of its
# clock, and a macro's leaf a buffer earlier, for the macros' hold time. Whole buffers that a branch's latest leaf can take, less one in
# reserve against a buffer slower than the step, go in front of the branch
# root first, and the rest in front of each leaf buffer. A
# second pass corrects for the loads that the first one changed.
set balance_count(balance) 0
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {clock means} [leaf_means] {
    set sorted [lsort -real -stride 2 -index 1 -decreasing $means]
    set target [lindex $sorted 1]
    puts [format "leaf balance pass %d %s: %d leaves, means %.1f to %.1f, latest %s" $pass $clock \
      [expr {[llength $sorted] / 2}] [lindex $sorted end] $target [lrange $sorted 0 7]]
    set latest_of [dict create]
    dict for {leaf mean} $means {
      set branch [leaf_branch $leaf]
      if {$branch eq ""} continue
      if {![dict exists $latest_of $branch] || $mean > [dict get $latest_of $branch]} {
        dict set latest_of $branch $mean
      }
    }
    set shift [dict create]
    dict for {branch mean} $latest_of {
      set count [expr {int(($target - $mean) / $balance_step) - 1}]
      if {$count > 0} {
        add_delay [dict get $heads $branch] $count balance
      } else {
        set count 0
      }
      dict set shift $branch [expr {$count * $balance_step}]
    }
    dict for {leaf mean} $means {
      set branch [leaf_branch $leaf]
      set lead [expr {$target - $mean - ($branch eq "" ? 0 : [dict get $shift $branch])}]
      if {[string match macro_leaf_* $leaf]} {
        set lead [expr {$lead - $balance_step}]
      }
      set count [expr {int($lead / $balance_step + 0.25)}]
      if {$count > 0} {
        set inst [[ord::get_db_block] findInst $leaf]
        add_delay [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] $count balance
      }
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "balance buffers: $balance_count(balance)"

# Port delays count from the mean clock arrival once the tree exists, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_tree $reports/cts_clock_before_repair.rpt
report_slack $reports/cts_timing_before_repair.rpt

# trunk routing rule
# Each clock's trunk, from its pin through the regional gates, the band
# crossings and the fab_clk repeaters to the first buffers of each tree,
# takes the trunk rule of double spacing on the clock layers. This flow has
# no crosstalk analysis, so the rule is the trunk's guard against coupling.
# The nets are also marked as clock nets, which the detailed router routes
# ahead of the signal nets and rips up last. Leaves keep the default rule.
set rule [trunk_rule]
set trunk_nets [dict create]
foreach port {core_clk io_clk fab_clk} {
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $trunk_nets [$net getName]]} continue
      dict set trunk_nets [$net getName] $port
      $net setNonDefaultRule $rule
      $net setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $trunk_cells [$inst getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
set report [open $reports/cts_trunk_nets.rpt w]
dict for {name port} $trunk_nets {
  puts $report "$port $name [llength [[$block findNet $name] getITerms]] pins"
}
close $report
puts "trunk rule on [dict size $trunk_nets] nets"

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
