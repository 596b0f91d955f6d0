source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
read_db $::env(INPUT_DB)
source $platform_dir/liberty_suppressions.tcl

# one mode and one corner a session, as sign-off times them
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach threshold $threshold_tags {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${threshold}VT_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $file
    }
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/[$master getName].lib
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set file_name $::env(WORK_DIR)/reports/timing_${mode}_$corner.rpt
report_slack $file_name [list $corner max $corner min]
set report [open $file_name a]
foreach delay {max min} {
  # one path a group, of which the worst is reported
  set paths [find_timing_paths -path_delay $delay]
  if {[llength $paths] == 0} {
    error "epochs timing: no $delay path in $mode at $corner"
  }
  set path [lindex [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths] 0]
  puts $report [format "%s %s %s worst %.3f ps at %s" $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay min -group_path_count 3 > $::env(WORK_DIR)/reports/hold_paths_${mode}_$corner.rpt

set file [open $file_name]
set text [read $file]
close $file
puts -nonewline $text
foreach line [split $text \n] {
  if {[regexp {worst\s+(-[\d.]+) ps} $line]} {
    puts "FAIL epochs timing: $line"
    exit 1
  }
}
