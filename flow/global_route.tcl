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
# Placement estimates of clock nets, used for the hold repair, take the
# resistance of M5 as in the clock stage. With the platform's default the
# estimated skew put 14,139 unneeded hold buffers on the scan paths.
set_wire_rc -clock -layer $clock_wire_layer

# The centre column gives up M5 inside the band, so that the clock
# crossings, which may use M4 to M7 and run north to south, take M7.
set core [$block getCoreArea]
set core_xc [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set band_y0 [expr {[[odb::dbIntProperty_find $block fabric_band_y0] getValue] / double($dbu)}]
set band_y1 [expr {[[odb::dbIntProperty_find $block fabric_band_y1] getValue] / double($dbu)}]
set_global_routing_region_adjustment \
  [list [expr {$core_xc - $column_half_width}] $band_y0 [expr {$core_xc + $column_half_width}] $band_y1] \
  -layer $crossing_bypass_layer -adjustment 1.0

# route
file delete {*}[glob -nocomplain $reports/grt_congestion*.rpt] $reports/grt_overflow.rpt
pin_access
set failed [catch {
  global_route -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $reports/grt_congestion.rpt
} message]
report_overflow $reports/grt_congestion.rpt $reports/grt_overflow.rpt
if {$failed} {
  error $message
}
estimate_parasitics -global_routing
report_slack $reports/grt_timing_before_repair.rpt

# repair on global route parasitics
# The cells move once for all repairs, and the design is then routed again
# in full. Incremental global routing after repair_design crashed the
# router (signal 11) on this design. Slew and capacitance keep a margin,
# because extraction found 74 pins over the slew limit where the global
# route's estimate found none.
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_max_passes -skip_last_gasp

# Hold is repaired on placement parasitics. On global-route parasitics the
# router redid the dirty nets after every buffer, and 4,114 endpoints took
# over 15 minutes without a logged step.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
# The hold buffers fill the rows, and the second route may leave a few
# overflowing edges (37 of 5.6 million tracks in one run) for the detailed
# router. The overflow is reported and judged before detailed routing.
grt::clear_route_guides
global_route -congestion_iterations $congestion_iterations -verbose -allow_congestion \
  -congestion_report_file $reports/grt_congestion_repair.rpt
report_overflow $reports/grt_congestion_repair.rpt $reports/grt_overflow.rpt

# Setup and hold are repaired once more on the new route's parasitics, with
# only the changed nets routed again. A full route after these repairs moved
# the worst setup slack by 60 ps either way, and an incremental one kept it.
estimate_parasitics -global_routing
report_slack $reports/grt_timing_rerouted.rpt
repair_timing -setup -repair_tns 100 -max_passes $repair_max_passes -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_setup.rpt
report_overflow $reports/grt_congestion_setup.rpt $reports/grt_overflow.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $grt_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_hold.rpt
report_overflow $reports/grt_congestion_hold.rpt $reports/grt_overflow.rpt
global_connect

# leaf balancing on global-route parasitics
# The clock stage balances on placement estimates. In the third routed run
# these put the hold region's leaves up to 40 ps early against extraction,
# where a wire over the hold banks and the repair buffers on the region's
# trunk came out slower, and the south leaves up to 15 ps late. The global
# route's estimate followed the extracted leaf means within 5.5 ps (standard
# deviation), and extraction added about 12 ps to the latest leaf. Each leaf
# therefore takes the nearest whole number of balance steps to the latest
# leaf of its clock, but to no later than balance_ceiling, and a macro's
# leaf arrives macro_clock_lead earlier, for the macros' 50 ps hold time.
set balance_ceiling 332.0
estimate_parasitics -global_routing
report_clock_tree $reports/grt_clock_before_balance.rpt
set balance_count(grt_balance) 0
dict for {clock means} [leaf_means] {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set target [expr {min($latest, $balance_ceiling)}]
  dict for {leaf mean} $means {
    set lead [expr {$target - $mean}]
    if {[string match macro_leaf_* $leaf]} {
      set lead [expr {$lead - $macro_clock_lead}]
    }
    set count [expr {int(round($lead / $balance_step))}]
    set inst [$block findInst $leaf]
    if {$count > 0 && [drives_registers_only $inst]} {
      add_delay [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] \
        $count grt_balance
    }
  }
  puts [format "grt balance %s: %d leaves, latest %.1f ps, target %.1f ps" $clock [dict size $means] $latest $target]
}
puts "grt balance buffers: $balance_count(grt_balance)"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_balance.rpt
report_overflow $reports/grt_congestion_balance.rpt $reports/grt_overflow.rpt
global_connect

# setup and hold again, for the arrivals that balancing moved
estimate_parasitics -global_routing
report_clock_tree $reports/grt_clock_balanced.rpt
report_slack $reports/grt_timing_balanced.rpt
repair_timing -setup -repair_tns 100 -max_passes $repair_max_passes -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_balance_setup.rpt
report_overflow $reports/grt_congestion_balance_setup.rpt $reports/grt_overflow.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $grt_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_balance_hold.rpt
report_overflow $reports/grt_congestion_balance_hold.rpt $reports/grt_overflow.rpt
global_connect

# ASAP7's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $reports/grt_antennas.rpt] > 0} {
  repair_antennas -iterations $antenna_iterations
  check_placement -verbose
  check_antennas -report_file $reports/grt_antennas.rpt
}
check_placement -verbose
write_db $::env(OUTPUT_DB)

# reports
estimate_parasitics -global_routing
report_slack $reports/grt_timing.rpt
report_clock_tree $reports/grt_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/grt_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/grt_hold_paths.rpt
set report [open $reports/grt_crossing.rpt w]
foreach net [$block getNets] {
  if {[string match crossing_*_trunk [$net getName]]} {
    utl::redirectStringBegin
    report_wire_length -net [$net getName] -global_route -verbose
    puts $report [utl::redirectStringEnd]
  }
}
close $report
