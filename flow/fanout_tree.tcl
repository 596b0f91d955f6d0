set block [ord::get_db_block]
set fanout_master [[ord::get_db] findMaster $fanout_buffer]
set fanout_count 0

# sinks of a net, with their instance centres
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

# Sinks are split in halves across the longer side of their box until each
# group fits one buffer.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

# one level of buffers, each at the centre of its group
proc buffer_level {net limit} {
  global block fanout_master fanout_count
  set groups [split_sinks [net_sinks $net] $limit]
  foreach group $groups {
    set name fanout_[incr fanout_count]
    set buffer [odb::dbInst_create $block $fanout_master $name]
    set output [odb::dbNet_create $block ${name}_net]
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
  }
  return [llength $groups]
}

# A clock net, or a net that reaches a clock pin, is left to the clock tree.
proc is_clock_net {net} {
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

# Nets above the threshold (the synchronous resets and scan_en) get a tree
# before repair_design, which otherwise rebuilds the Steiner tree of the
# whole net after every buffer that it adds.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] <= $fanout_threshold} continue
  if {[is_clock_net $net]} continue
  lappend wide_nets $net
}
foreach net $wide_nets {
  set sinks [expr {[$net getITermCount] - 1}]
  set levels 0
  while {[llength [net_sinks $net]] > $fanout_group} {
    buffer_level $net $fanout_group
    incr levels
  }
  puts [format "fanout tree: %-40s %6d sinks, %d levels" [$net getName] $sinks $levels]
}
puts "fanout tree: $fanout_count buffers on [llength $wide_nets] nets"
