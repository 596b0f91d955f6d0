source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_balance.tcl
read_db $::env(INPUT_DB)
source [file dirname [info script]]/common.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set core [$block getCoreArea]
set core_xc [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set band_y0 [expr {[[odb::dbIntProperty_find $block fabric_band_y0] getValue] / double($dbu)}]
set band_y1 [expr {[[odb::dbIntProperty_find $block fabric_band_y1] getValue] / double($dbu)}]
set_global_routing_region_adjustment \
  [list [expr {$core_xc - $column_half_width}] $band_y0 [expr {$core_xc + $column_half_width}] $band_y1] \
  -layer $crossing_bypass_layer -adjustment 1.0

# the global route stage's routes
global_route -start_incremental -allow_congestion
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_clock_tree $reports/balance_clock_before.rpt
report_slack $reports/balance_timing_before.rpt
detailed_placement

# A balance buffer that drives only the input of a leaf buffer, or "".
proc balance_buffer_before {leaf} {
  set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set net [$input getNet]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *balance_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The buffer's load moves to the buffer's input net, and the buffer and
# its output net are removed.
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

# The global route stage added whole balance steps at once, and each added
# buffer delayed its leaf by more than the step on global-route parasitics,
# so that some leaves passed the latest unbalanced leaf by up to 28 ps. Here
# one buffer at a time is added in front of an early leaf, or taken away in
# front of a late one, and each leaf's own delay per buffer is measured
# after every pass. The target of each clock is its latest leaf that has no
# balance buffer in front, and no later than balance_ceiling.
set balance_ceiling 332.0
set balance_threshold 0.6
set balance_passes 4
set balance_count(balance_fix) 0
set step_of [dict create]
set targets [dict create]
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set means [leaf_means]
  if {$pass == 0} {
    dict for {clock leaves} $means {
      set free {}
      dict for {leaf mean} $leaves {
        if {[balance_buffer_before [$block findInst $leaf]] eq ""} {
          lappend free $mean
        }
      }
      set latest [expr {[llength $free] > 0 ? [tcl::mathfunc::max {*}$free] : [tcl::mathfunc::max {*}[dict values $leaves]]}]
      dict set targets $clock [expr {min($latest, $balance_ceiling)}]
    }
  } else {
    dict for {clock leaves} $means {
      dict for {leaf mean} $leaves {
        if {[dict exists $before $leaf] && [dict exists $moved $leaf]} {
          set change [expr {abs($mean - [dict get $before $leaf])}]
          if {$change > 5.0} {
            dict set step_of $leaf $change
          }
        }
      }
    }
  }
  set before [dict create]
  set moved [dict create]
  set added 0
  set removed 0
  dict for {clock leaves} $means {
    set target [dict get $targets $clock]
    set worst_early 0.0
    set worst_late 0.0
    dict for {leaf mean} $leaves {
      dict set before $leaf $mean
      set lead [expr {$target - $mean}]
      if {[string match macro_leaf_* $leaf]} {
        set lead [expr {$lead - $macro_clock_lead}]
      }
      set worst_early [expr {max($worst_early, $lead)}]
      set worst_late [expr {max($worst_late, -$lead)}]
      set step [expr {[dict exists $step_of $leaf] ? [dict get $step_of $leaf] : $balance_step}]
      set inst [$block findInst $leaf]
      if {$lead > $balance_threshold * $step && [drives_registers_only $inst]} {
        add_delay [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] \
          1 balance_fix
        dict set moved $leaf 1
        incr added
      } elseif {$lead < -$balance_threshold * $step} {
        set buffer [balance_buffer_before $inst]
        if {$buffer ne ""} {
          remove_balance_buffer $buffer
          dict set moved $leaf 1
          incr removed
        }
      }
    }
    puts [format "balance pass %d %s: target %.1f ps, earliest %.1f ps before it, latest %.1f ps after it" \
      $pass $clock $target $worst_early $worst_late]
  }
  puts "balance pass $pass: $added buffers added, $removed removed"
  if {$added + $removed == 0} break
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/balance_congestion_$pass.rpt
  report_overflow $reports/balance_congestion_$pass.rpt $reports/balance_overflow.rpt
  estimate_parasitics -global_routing
}
global_connect
report_clock_tree $reports/balance_clock_balanced.rpt

# setup and hold for the arrivals that balancing moved
repair_timing -setup -repair_tns 100 -max_passes $repair_max_passes -skip_last_gasp
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/balance_congestion_setup.rpt
report_overflow $reports/balance_congestion_setup.rpt $reports/balance_overflow.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $grt_hold_margin
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/balance_congestion_hold.rpt
report_overflow $reports/balance_congestion_hold.rpt $reports/balance_overflow.rpt
global_connect
check_placement -verbose
write_db $::env(OUTPUT_DB)

estimate_parasitics -global_routing
report_slack $reports/balance_timing.rpt
report_clock_tree $reports/balance_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/balance_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/balance_hold_paths.rpt
