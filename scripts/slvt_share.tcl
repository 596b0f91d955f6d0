read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit 0.28

# Fill, decap and tap cells carry no logic, and the filler step picks their
# threshold by area alone, so they are left out. Every other standard cell is
# counted, clock, tie and port buffers included. Macros have no threshold.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set counts [dict create R 0 L 0 SL 0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in $physical} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $threshold
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "cells counted $total, fill, decap and tap left out $skipped"
dict for {threshold count} $counts {
  puts [format "  %-3s %7d  %5.1f%%" $threshold $count [expr {$total ? 100.0 * $count / $total : 0}]]
}

if {[llength $unknown] > 0} {
  puts "FAIL threshold not known for [llength $unknown] cells: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}
if {$total == 0} {
  puts "FAIL no standard cell in the database"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% above %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  exit 1
}
puts [format "PASS SLVT share %.1f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
