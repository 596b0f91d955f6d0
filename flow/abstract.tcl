source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
read_db $::env(INPUT_DB)

set views $::env(VIEWS_DIR)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/ocb.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_masters {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $views/ocb.v
