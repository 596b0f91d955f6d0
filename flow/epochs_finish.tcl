source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set work $::env(WORK_DIR)
set reports $work/reports

# A net named like a cell breaks the netlist readers and the parasitics.
set clashes [lmap net [$block getNets] {
  expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
}]
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets share their names with cells: [lrange $clashes 0 9]"
}

# fill and supplies
# global_connect passes over cells marked dont-touch, the spares among them,
# so their mark is lifted while it runs.
filler_placement $fill_cells
check_placement -verbose
set marked [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $marked {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins on no net: [lrange $open_supplies 0 9]"
}
write_db $::env(OUTPUT_DB)
write_def $work/ocb.def

utl::redirectFileBegin $reports/final_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

# The extraction rules hold one corner, so both corners' files carry the
# same parasitics, written under each corner's name as the views are.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $work/ocb_$corner.spef
}
