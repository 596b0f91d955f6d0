source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/report.tcl
read_db $::env(INPUT_DB)
source [file dirname [info script]]/common.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "$::env(INPUT_DB) holds no global route"
}

# route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
  repair_antennas -iterations $antenna_iterations
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}

# DRC markers stay in the report, and the run goes on to a database.
set markers 0
set file [open $reports/route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
set report [open $reports/route_summary.rpt w]
puts $report "detailed route: $markers DRC markers"
close $report
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $::env(OUTPUT_DB)

# Extraction drops the router's patches from the block, so it follows the
# saved database. Each corner reads the parasitics on its own.
set spef [file rootname $::env(OUTPUT_DB)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_slack $reports/route_timing.rpt
report_clock_tree $reports/route_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/route_hold_paths.rpt
