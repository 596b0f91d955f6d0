source [file dirname [info script]]/settings.tcl
read_db $::env(PLACED_DB)
source [file dirname [info script]]/common.tcl
source $platform_dir/setRC.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# timing: setup at the slow corner, hold at the fast one, clocks still ideal
estimate_parasitics -placement
set report [open $reports/place_timing.rpt w]
foreach {corner delay} {slow max fast min} {
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set paths [find_timing_paths -path_delay $delay -path_group $clock -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [find_timing_paths -path_delay $delay -path_group $clock -corner $corner] slack]
    puts $report [format "%-5s %-4s %-8s worst %8.1f ps  total %10.1f ps  failing %d" \
      $corner [expr {$delay eq "max" ? "setup" : "hold"}] $clock $worst $total [llength $paths]]
  }
}
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/place_hold_paths.rpt
utl::redirectFileBegin $reports/place_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

# picture without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.25 $reports/place.png

# congestion estimate, the database is not written again
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set band_y0 [expr {[[odb::dbIntProperty_find $block fabric_band_y0] getValue] / double([$block getDbUnitsPerMicron])}]
set band_y1 [expr {[[odb::dbIntProperty_find $block fabric_band_y1] getValue] / double([$block getDbUnitsPerMicron])}]
set overflow 0
set band_overflow 0
# the router writes no congestion report when nothing overflows
set file [open $reports/place_congestion.rpt a+]
seek $file 0
while {[gets $file line] >= 0} {
  regexp {overflow:(\d+)} $line -> amount
  if {[regexp {bbox = \(\S+, (\S+)\) - \(\S+, (\S+)\)} $line -> y0 y1]} {
    incr overflow $amount
    if {$y1 > $band_y0 && $y0 < $band_y1} {
      incr band_overflow $amount
    }
  }
}
close $file
set report [open $reports/place_route_estimate.rpt w]
puts $report "global route overflow: $overflow tracks in all, $band_overflow in the fabric band"
close $report
