# Held wires that the scratch route of the changed nets cannot pass, as the
# markers of its last pass name them, are routed again with those nets. A
# new cell in a gap of the released rows often has its pins under held
# wires, and a held wire cannot move.
source [file dirname [info script]]/settings.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set route $::env(ROUTE_DIR)
set reports $::env(WORK_DIR)/reports

set file [open $route/changed_nets.txt]
set changed [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set marker_file $route/route_drc.rpt
set file [open $marker_file]
set text [read $file]
close $file
set released {}
foreach {match names} [regexp -all -inline -line {srcs:(.*)$} $text] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
    set net [$block findNet $name]
    # the trunk keeps its wires and its rule
    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    if {$name in $changed || $name in $released} continue
    lappend released $name
  }
}
if {[llength $released] == 0} {
  error "epochs release: the markers in $marker_file name no held net"
}
puts "epochs release: [llength $released] held nets routed again: $released"

foreach name [concat $changed $released] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $route/changed_nets.txt w]
puts $file [join [concat $changed $released] \n]
close $file
set report [open $reports/[file tail $route]_released_nets.rpt a]
foreach name $released {
  puts $report [format "%-48s %s" $name "held wire in the way of a changed net, [file tail $marker_file]"]
}
close $report
write_def $route/edited.def
