read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit 0.90
set regions {ingress hold release log}
set failures 0

# The core_clk network is walked from its pin through repeaters and clock
# gates. A flop counts as gated when one of the four regional gates lies on
# its clock path. Any other clock gate on the path is passed through and does
# not make its flops gated.
proc region_of {inst} {
  if {[regexp {(?:^|[./])u_gate_(ingress|hold|release|log)(?:[./]|$)} [$inst getName] -> region]} {
    return $region
  }
  return ""
}

proc signal_pins {master io} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set root [$block findBTerm core_clk]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  puts "FAIL core_clk has no pin or no net"
  exit 1
}
set flops [dict create]
set macros [dict create]
foreach region [concat $regions ungated] {
  dict set flops $region 0
  dict set macros $region 0
}
set gates_seen {}
set other_gates 0
set unexpected {}
set visited [dict create]
set queue [list [list [$root getNet] ungated]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net region
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend unexpected "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict incr macros $region
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set gate [region_of $inst]
      set below $region
      if {$gate eq ""} {
        incr other_gates
      } else {
        lappend gates_seen $gate
        if {$region eq "ungated"} {
          set below $gate
        }
      }
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output $below]
      }
    } elseif {$pin eq "CLK"} {
      dict incr flops $region
    } elseif {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1} {
      set output [[$inst findITerm [signal_pins $master OUTPUT]] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output $region]
      }
    } else {
      lappend unexpected "[$inst getName]/$pin"
    }
  }
}

# share and verdict
set gated 0
foreach region $regions {
  incr gated [dict get $flops $region]
}
set total [expr {$gated + [dict get $flops ungated]}]
puts [format "%-8s %7s %7s" region flops macros]
foreach region [concat $regions ungated] {
  puts [format "%-8s %7d %7d" $region [dict get $flops $region] [dict get $macros $region]]
}
puts "clock gates other than the regional ones passed through: $other_gates"

foreach region $regions {
  set found [llength [lsearch -all -exact $gates_seen $region]]
  if {$found != 1} {
    puts "FAIL u_gate_$region found $found times on the core_clk network"
    incr failures
  }
}
if {[llength $unexpected] > 0} {
  puts "FAIL core_clk reaches [llength $unexpected] pins that are neither clock pins nor repeaters: [lrange $unexpected 0 9]"
  incr failures
}
if {$total == 0} {
  puts "FAIL no flop on core_clk"
  exit 1
}
set share [expr {double($gated) / $total}]
if {$share < $limit} {
  puts [format "FAIL %d of %d core_clk flops gated, %.1f%%, below %.0f%%" $gated $total [expr {100 * $share}] [expr {100 * $limit}]]
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts [format "PASS %d of %d core_clk flops gated, %.1f%%, limit %.0f%%" $gated $total [expr {100 * $share}] [expr {100 * $limit}]]
