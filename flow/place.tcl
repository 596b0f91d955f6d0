source [file dirname [info script]]/settings.tcl
read_db $::env(INPUT_DB)
source [file dirname [info script]]/common.tcl
source $platform_dir/setRC.tcl

# a constraint that matches nothing stops the flow
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {[regexp -line {^.*not found.*$} [utl::teeStringEnd] missing]} {
  error "constraint matches nothing: $missing"
}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# port buffers
buffer_ports
global_connect

# Global placement is not timing-driven. Its virtual repair builds Steiner
# trees for the unbuffered synchronous reset and scan enable nets (over
# 10,000 pins each) at every reweight, which held one run for over half an
# hour. Timing is repaired after placement instead.
set ci_stop [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]
global_placement -routability_driven -density $place_density
source [file dirname [info script]]/scan_stitch.tcl

# The fabric stages were fixed as anchors for global placement. They are
# freed now, since timing repair may resize them and legalizing must then
# move them.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# every endpoint, scan pins included, must be constrained
utl::teeStringBegin
check_setup -verbose
set setup_report [utl::teeStringEnd]
set report [open $reports/check_setup.rpt w]
puts $report $setup_report
close $report
if {[regexp -line {^Warning: There (is|are) .*$} $setup_report problem]} {
  error "check_setup: $problem"
}

if {$ci_stop} {
  write_db $::env(OUTPUT_DB)
  exit
}

# The channel density limits steer global placement only. The legalizer
# treats a partial blockage as full, so they go before it runs.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file dirname [info script]]/fanout_tree.tcl

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)
