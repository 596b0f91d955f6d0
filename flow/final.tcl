source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# A net named like a cell breaks the netlist readers and the parasitics.
set clashes [lmap net [$block getNets] {
  expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
}]
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets share their names with cells: [lrange $clashes 0 9]"
}

# fill and supplies
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $::env(OUTPUT_DB)

# DEF for the GDS merge
write_def $::env(DEF_FILE)

# area
utl::redirectFileBegin $reports/final_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd
