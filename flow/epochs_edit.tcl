read_db $::env(BASE_DB)

# released nets with this many new loads or more give them a buffer
set epochs_split_loads 3

set db [ord::get_db]
set block [ord::get_db_block]
set new_cells {}
set eco_count 0

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  return $inst
}

proc old_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base"
  }
  return $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc add_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::new_cells $name
  return $inst
}

proc connect_pin {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# one tie cell per use, placed later beside its load
proc tie_net {value} {
  incr ::eco_count
  set name "eco_tie$::eco_count"
  set inst [add_cell $name [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set net [new_net ${name}_net]
  [output_iterm $inst] connect $net
  return $net
}

# A new flop joins a leaf of its own region's tree, found by tracing the
# region's clock net through the tree's buffers. The placement stage moves it
# to the nearest leaf of the same list once it has a place.
proc clock_leaves {root} {
  set leaves {}
  set queue [list [old_net $root]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" || $pin eq "clk"} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend queue [[output_iterm [$iterm getInst]] getNet]
      }
    }
    if {$leaf && [string match "clknet_leaf_*" [$net getName]]} {
      lappend leaves [$net getName]
    }
  }
  return $leaves
}

set leaf_of [dict create]
set new_flop_clocks {}
proc connect_clock {name clock} {
  if {![dict exists $::leaf_of $clock]} {
    dict set ::leaf_of $clock [clock_leaves $clock]
    if {[llength [dict get $::leaf_of $clock]] == 0} {
      error "no clock leaf of $clock"
    }
  }
  [[find_inst $name] findITerm CLK] connect [old_net [lindex [dict get $::leaf_of $clock] 0]]
  lappend ::new_flop_clocks $name $clock
}

# an old net gets its new function from a buffer or an inverter
proc drive_net {name source inverted} {
  set net [old_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  incr ::eco_count
  set unit [lindex [split $name /] 0]
  set cell "$unit/eco_drive$::eco_count"
  set inst [add_cell $cell [expr {$inverted ? "INVx1_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
}

proc move_pin {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set removed_registers {}
proc remove_register {name} {
  find_inst $name
  lappend ::removed_registers $name
}

source $::env(PATCH)

# scan flops: every new one takes scan enable from a flop of its unit
foreach name $new_cells {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
  set unit [lindex [split $name /] 0]
  set neighbour ""
  foreach other [$block getInsts] {
    if {[string match "$unit/*" [$other getName]] && [[$other getMaster] getName] eq "SDFHx1_ASAP7_75t_L"
        && [lsearch -exact $new_cells [$other getName]] < 0} {
      set neighbour $other
      break
    }
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# dead logic
# A cell whose outputs reach nothing is removed, and then the cells that fed
# only it. Spares, ties of spares, clock cells, fill and macros stay.
proc is_sweepable {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "spare_*" $name] || [string match "clk*" $name] || [string match "*fill*" $name]} {
    return 0
  }
  if {[[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  if {[string match "TAP*" $master] || [string match "ICG*" $master] || [string match "SDFH*" $master]} {
    return 0
  }
  return 1
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        return 0
      }
    }
  }
  return 1
}

proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set swept 0
set removed_by_master [dict create]
proc sweep {candidates} {
  while {[llength $candidates] > 0} {
    set next {}
    foreach name [lsort -unique $candidates] {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} continue
      if {![has_output $inst] || ![is_sweepable $inst] || ![drives_nothing $inst]} continue
      set fed {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isOutputSignal] && ![$net isSpecial]} {
          lappend fed $net
        }
      }
      dict incr ::removed_by_master [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
      incr ::swept
      foreach net $fed {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [[$iterm getInst] getName]
          }
        }
      }
    }
    set candidates $next
  }
}
sweep [lmap inst [$block getInsts] {$inst getName}]
puts "epochs edit: $swept dead cells removed"

# registers that the change removes, with their places in the scan chains
# The chain list names flops without the escapes of the database.
proc chain_name {name} {
  string map {"\\\[" "[" "\\\]" "]"} $name
}

proc base_name {name} {
  string map {"[" "\\[" "]" "\\]"} $name
}

set chains {}
set chain_file [open $::env(CHAIN_FILE)]
set current ""
while {[gets $chain_file line] >= 0} {
  if {[string match "chain *" $line]} {
    lappend chains $line {}
  } else {
    set chains [lreplace $chains end end [concat [lindex $chains end] [list [string trim $line]]]]
  }
}
close $chain_file

# a scan input, or a hold buffer that leads only to scan inputs
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# a removed register's own hold loop feeds its D pin, so the D cones go first
foreach name $removed_registers {
  set data [[find_inst $name] findITerm D]
  set fed [$data getNet]
  $data disconnect
  foreach iterm [$fed getITerms] {
    if {[$iterm isOutputSignal]} {
      sweep [list [[$iterm getInst] getName]]
    }
  }
}

foreach name $removed_registers {
  set inst [find_inst $name]
  set out [[$inst findITerm QN] getNet]
  set scan_in [[$inst findITerm SI] getNet]
  foreach iterm [$out getITerms] {
    if {$iterm eq [$inst findITerm QN]} continue
    if {![scan_only $iterm]} {
      error "$name is removed but still drives [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect $scan_in
  }
  foreach bterm [$out getBTerms] {
    error "$name is removed but drives port [$bterm getName]"
  }
  dict incr removed_by_master [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  incr swept
  for {set index 1} {$index < [llength $chains]} {incr index 2} {
    set members [lindex $chains $index]
    set position [lsearch -exact $members [chain_name $name]]
    if {$position >= 0} {
      lset chains $index [lreplace $members $position $position]
    }
  }
}

# new cells whose loads the change removed as well are gone too
set new_cells [lmap name $new_cells {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]

# new flops go into the chain right after a flop of their unit
foreach name $new_cells {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
  set unit [lindex [split $name /] 0]
  set done 0
  for {set index 1} {$index < [llength $chains] && !$done} {incr index 2} {
    set members [lindex $chains $index]
    for {set position 0} {$position < [llength $members]} {incr position} {
      set previous [base_name [lindex $members $position]]
      if {![string match "$unit/*" $previous] || [lsearch -exact $new_cells $previous] >= 0} continue
      set previous_out [[[find_inst $previous] findITerm QN] getNet]
      set successor ""
      foreach iterm [$previous_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set successor $iterm
        }
      }
      if {$successor eq ""} continue
      $successor disconnect
      $successor connect [[$inst findITerm QN] getNet]
      [$inst findITerm SI] connect $previous_out
      lset chains $index [linsert $members [expr {$position + 1}] [chain_name $name]]
      set done 1
      break
    }
  }
  if {!$done} {
    error "no chain place for $name"
  }
}

set chain_file [open $::env(OUTPUT_CHAINS) w]
foreach {header members} $chains {
  regsub {length \d+} $header "length [llength $members]" header
  puts $chain_file $header
  foreach member $members {
    puts $chain_file "  $member"
  }
}
close $chain_file

# New loads on a released net hang off a buffer of their own, so that the
# released driver keeps its load and master, and the repair can build a tree
# for them. The first placement put 423 loads on one released reset flop.
set split 0
set new_set [dict create]
foreach name $new_cells {
  dict set new_set $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[string match "eco_*" [$net getName]] || [string match "*/eco_*" [$net getName]]
      || [string match "clknet_*" [$net getName]]} continue
  set new_loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $new_set [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] < $epochs_split_loads || $driver eq "" || [dict exists $new_set [$driver getName]]} continue
  incr eco_count
  set unit [lindex [split [$driver getName] /] 0]
  set buffer [add_cell "$unit/eco_split$eco_count" BUFx4f_ASAP7_75t_SL]
  set branch [new_net "$unit/eco_split${eco_count}_y"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  incr split
}
puts "epochs edit: $split released nets give their new loads a buffer"

# nets that lost every pin
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}

global_connect

# leaves that each new flop may join
set list [open $::env(NEW_FLOP_LEAVES) w]
foreach {name clock} $new_flop_clocks {
  puts $list "$name [dict get $leaf_of $clock]"
}
close $list

set list [open $::env(NEW_CELLS) w]
foreach name $new_cells {
  puts $list $name
}
close $list

set report [open $::env(EDIT_REPORT) w]
puts $report "cells added [llength $new_cells]"
set by_master [dict create]
foreach name $new_cells {
  dict incr by_master "[lindex [split $name /] 0] [[[find_inst $name] getMaster] getName]"
}
foreach key [lsort [dict keys $by_master]] {
  puts $report "  added $key [dict get $by_master $key]"
}
puts $report "cells removed $swept"
foreach key [lsort [dict keys $removed_by_master]] {
  puts $report "  removed $key [dict get $removed_by_master $key]"
}
puts $report "nets removed $empty"
close $report
puts "epochs edit: [llength $new_cells] cells added, $swept swept, [llength $removed_registers] registers removed"

write_db $::env(OUTPUT_DB)
