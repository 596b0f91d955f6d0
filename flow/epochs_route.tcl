source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_wires.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set work $::env(WORK_DIR)
set route $::env(ROUTE_DIR)
set reports $work/reports
file mkdir $reports

# wires of the scratch route, spliced into the block
set file [open $route/changed_nets.txt]
set changed [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
if {[llength $changed] > 0} {
  set routed [def_wires $route/routed.def]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    encode_wire $net [dict get $routed $name]
  }
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_antennas -report_file $reports/[file tail $route]_antennas.rpt
write_db $::env(OUTPUT_DB)
set def [file rootname $::env(OUTPUT_DB)].def
write_def $def

# nets whose wires differ from the released block, by the cause that the
# stages gave
set causes [dict create]
foreach name [lsort [glob -nocomplain $reports/*_nets.rpt]] {
  set file [open $name]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(.*)$} $line -> net cause]} {
      dict set causes $net "$cause ([file rootname [file tail $name]])"
    }
  }
  close $file
}
set released [def_wires $::env(BASE_DEF)]
set now [def_wires $def]
set differing [dict create]
dict for {name text} $now {
  if {![dict exists $released $name] || [dict get $released $name] ne $text} {
    dict set differing $name [expr {[dict exists $causes $name] ? [dict get $causes $name] : "unexplained"}]
  }
}
dict for {name text} $released {
  if {![dict exists $now $name] && ![dict exists $differing $name]} {
    dict set differing $name [expr {[dict exists $causes $name] ? [dict get $causes $name] : "wire lost, unexplained"}]
  }
}
set counts [dict create]
dict for {name cause} $differing {
  dict incr counts $cause
}
set report [open $reports/nets_rerouted_[file rootname [file tail $::env(OUTPUT_DB)]].rpt w]
puts $report "[dict size $differing] nets differ from the released block, [expr {[dict size $released] - [dict size $differing]}] released wires kept"
dict for {cause count} $counts {
  puts $report [format "%6d %s" $count $cause]
}
puts $report ""
dict for {name cause} $differing {
  puts $report [format "%-48s %s" $name $cause]
}
close $report
puts "epochs route: [dict size $differing] nets differ from the released block: $counts"
set unexplained [lmap {name cause} $differing {expr {[string match *unexplained $cause] ? $name : [continue]}}]
if {[llength $unexplained] > 0} {
  error "epochs route: [llength $unexplained] nets differ from the released block without a cause: [lrange $unexplained 0 9]"
}

# Extraction drops the router's patches from the block, so it follows the
# saved database. Only the first route is extracted, for the repair.
if {![info exists ::env(EXTRACT)]} {
  exit
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
