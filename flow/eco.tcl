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
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Clock stage nets share their names with the buffers that drive them, and
# some carry a hierarchy separator, which breaks the netlist readers and the
# parasitics. They are renamed before anything is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" || ([string first / $name] >= 0 && [string match *balance_* $name])} {
    $net rename clock_net_[incr renamed]
  }
}
puts "eco: $renamed nets renamed"

# parasitics of the routed block, each corner read on its own
# Cells and nets that the repair adds are estimated from placement, because
# the resizer cannot build trees from the routed block's global routes.
set spef [file rootname $::env(OUTPUT_DB)]_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_slack $reports/eco_timing_before.rpt

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# hold repair with a small margin
# Setup is not repaired here. Inside the incremental global route the
# resizer stopped on a net that the hold repair had split (RSZ-0074, found
# route to 1 pins, expected 10).
set eco_hold_margin 5
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that kept their master stay where they are. New and resized cells
# are legalized around them.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# The wires of every net that touches a new, resized or moved cell are
# removed, so that the routers connect them afresh.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $dirty] nets routed again"
global_connect
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
report_overflow $reports/eco_congestion.rpt $reports/eco_overflow.rpt

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set markers 0
set file [open $reports/eco_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
set report [open $reports/eco_summary.rpt w]
puts $report "eco detailed route: $markers DRC markers, [dict size $dirty] nets routed again"
close $report
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_placement -verbose
write_db $::env(OUTPUT_DB)

# timing after the change, from a fresh extraction
set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_slack $reports/eco_timing.rpt
report_clock_tree $reports/eco_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/eco_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/eco_hold_paths.rpt
