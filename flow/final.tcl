source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# The clock stage's balancing nets share their names with the buffers that
# drive them, which breaks the netlist readers and the parasitics. They get
# names of their own before anything is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename clock_net_[incr renamed]
  }
}
puts "final: $renamed nets renamed"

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
