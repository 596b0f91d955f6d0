source [file dirname [info script]]/../flow/settings.tcl

# the specification's limits
set insertion_limit 350.0
set skew_limit 80.0
set distance_limit 20.0

set clocks {core_clk io_clk fab_clk}
set regions {ingress hold release log ungated}

# one corner a session, so that no figure mixes corners
set corner $::env(CHECK_CORNER)
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "corner $corner is neither slow nor fast"
}
read_db $::env(CHECK_DB)
source $platform_dir/liberty_suppressions.tcl
foreach threshold $threshold_tags {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${threshold}VT_[dict get $corner_tags $corner]_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
set block [ord::get_db_block]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $platform_dir/lib/NLDM/[$master getName].lib
      lappend macro_masters [$master getName]
    }
  }
}
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set scene [sta::cmd_scene]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# clock pins of flops and macros, clock gates left out
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/clk]
    if {$pin eq ""} {
      fail "macro [$inst getName] has no clk pin"
    } elseif {$pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# Each sink's late rise arrival is taken from its clock path, which also
# names the regional gate that the path passes and the nets to check for
# extracted parasitics.
set arrivals [dict create]
set reached [dict create]
set gates [dict create]
set unclocked {}
set ideal {}
set unannotated [dict create]
set checked [dict create]
foreach pin $sinks {
  if {[string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$kind ne "prop"} {
    lappend ideal [get_full_name $pin]
    continue
  }
  set region ungated
  foreach step [$path pins] {
    if {![dict exists $checked $step]} {
      dict set checked $step 1
      if {![sta::parasitics_annotated $step $scene]} {
        dict set unannotated [get_full_name $step] 1
      }
    }
    set iterm [sta::sta_to_db_pin $step]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {(?:^|[./])u_gate_(ingress|hold|release|log)(?:[./]|$)} [$inst getName] -> gate]} {
      set region $gate
      set gate_path [sta::vertex_worst_arrival_path_rf [lindex [$step vertices] 0] rise max]
      dict set gates $clock $gate [list $inst [expr {[$gate_path arrival] * 1e12}]]
    }
  }
  dict lappend arrivals $clock/$region [expr {[$path arrival] * 1e12}]
  dict set reached $clock 1
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins have no clock arrival: [lrange $unclocked 0 4]"
}
if {[llength $ideal] > 0} {
  fail "[llength $ideal] clock pins are reached by an ideal clock: [lrange $ideal 0 4]"
}
if {[dict size $unannotated] > 0} {
  fail "[dict size $unannotated] pins on clock paths have no extracted parasitics: [lrange [dict keys $unannotated] 0 4]"
}

# root pin of core_clk
set dbu [$block getDbUnitsPerMicron]
set root [lindex [[$block findBTerm core_clk] getBPins] 0]
if {$root eq ""} {
  fail "core_clk has no pin shape"
  set root_x 0
  set root_y 0
} else {
  set box [$root getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# report
puts "corner $corner, parasitics $::env(CHECK_SPEF)"
puts "late rise arrivals in ps with the SDC's derates, at the gate's clock pin and at the flops and macros behind it"
puts [format "%-9s %-8s %-18s %8s %8s %7s %8s %8s %7s" \
  clock region "gate (um)" "from pin" "at gate" sinks min max skew]
foreach clock $clocks {
  if {![dict exists $reached $clock]} {
    fail "$clock reaches no flop or macro"
    continue
  }
  set all {}
  foreach region $regions {
    set gate_text "-"
    set distance_text "-"
    set gate_arrival_text "-"
    if {[dict exists $gates $clock $region]} {
      lassign [dict get $gates $clock $region] inst gate_arrival
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distance [expr {hypot($x - $root_x, $y - $root_y)}]
      set gate_text [format "(%.1f, %.1f)" $x $y]
      set distance_text [format "%.1f" $distance]
      set gate_arrival_text [format "%.1f" $gate_arrival]
      if {$distance > $distance_limit} {
        fail [format "%s gate %s is %.1f um from the core_clk pin, above %.0f um" $region [$inst getName] $distance $distance_limit]
      }
    } elseif {$clock eq "core_clk" && $region ne "ungated"} {
      fail "no core_clk sink behind u_gate_$region"
      continue
    }
    if {![dict exists $arrivals $clock/$region]} {
      if {$clock eq "core_clk"} {
        fail "core_clk region $region has no sink"
      }
      continue
    }
    set times [dict get $arrivals $clock/$region]
    lappend all {*}$times
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-9s %-8s %-18s %8s %8s %7d %8.1f %8.1f %7.1f" \
      $clock $region $gate_text $distance_text $gate_arrival_text [llength $times] $low $high [expr {$high - $low}]]
  }
  if {[llength $all] == 0} continue
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  puts [format "%-9s %-8s %-18s %8s %8s %7d %8.1f %8.1f %7.1f" $clock all "" "" "" [llength $all] $low $high $skew]
  if {$high > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps above %.0f ps" $clock $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew across regions %.1f ps above %.0f ps" $clock $skew $skew_limit]
  }
}

foreach message $failures {
  puts "FAIL $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS insertion, skew and gate placement within limits at the $corner corner"
