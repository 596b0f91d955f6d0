# deliberate test input: a stand-in for the netlist edit of release 1.3,
# made on a copy of the released block to exercise the layout stages
# Buffers move the D pins of 240 ingress and replay log flops to new nets.
# Twenty new scan flops, ten a region, take the D net of one of those flops,
# and an AND gate in place of that flop's buffer joins their QN into its D.
# Each new flop starts on the first leaf of its region, which is far from
# most of them, and its scan pins sit on a tie cell of its own. Five
# released buffers are removed as dead gates.
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set new_cells {}

proc new_cell {master name} {
  global block db new_cells
  lappend new_cells $name
  odb::dbInst_create $block [$db findMaster $master] $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# flops whose D net is driven by a cell
set candidates [dict create u_ingress {} u_replay_log {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L" || [$inst isDoNotTouch]} continue
  if {![regexp {^(u_ingress|u_replay_log)/} [$inst getName] -> unit]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [driver_of $net] eq "NULL"} continue
  dict lappend candidates $unit $inst
}

set chosen {}
dict for {unit list} $candidates {
  set list [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $list]
  set step [expr {[llength $list] / 120}]
  for {set index 0} {$index < 120} {incr index} {
    lappend chosen $unit [lindex $list [expr {$index * $step}]]
  }
}

# first leaf of each region
set first_leaf [dict create]
foreach {unit root} {u_ingress ingress_clk u_replay_log log_north_clk} {
  set leaves [lsort -dictionary [lmap net [$block getNets] {
    expr {[string match clknet_leaf_*_$root [$net getName]] ? [$net getName] : [continue]}
  }]]
  dict set first_leaf $unit [$block findNet [lindex $leaves 0]]
}

set number 0
set flops(u_ingress) 0
set flops(u_replay_log) 0
foreach {unit flop} $chosen {
  incr number
  set input [[$flop findITerm D] getNet]
  set output [odb::dbNet_create $block epochs_trial_d_$number]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $output
  if {$number % 12 == 0 && $flops($unit) < 10} {
    set index [incr flops($unit)]
    set gate [new_cell AND2x2_ASAP7_75t_L $unit/epochs_trial_and_$index]
    set new_flop [new_cell SDFHx1_ASAP7_75t_L $unit/epochs_trial_flop_$index]
    set tie [new_cell TIELOx1_ASAP7_75t_L $unit/epochs_trial_tie_$index]
    set state [odb::dbNet_create $block $unit/epochs_trial_state_$index]
    set low [odb::dbNet_create $block $unit/epochs_trial_low_$index]
    [$new_flop findITerm D] connect $input
    [$new_flop findITerm CLK] connect [dict get $first_leaf $unit]
    [$new_flop findITerm QN] connect $state
    [$new_flop findITerm SE] connect $low
    [$new_flop findITerm SI] connect $low
    [$tie findITerm L] connect $low
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $state
    [$gate findITerm Y] connect $output
  } else {
    set buffer [new_cell BUFx2_ASAP7_75t_L $unit/epochs_trial_buffer_$number]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
  }
}

# dead gates
set removed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {$removed == 5} break
  if {![string match u_ingress/* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  if {[$inst isDoNotTouch] || [regexp {hold|balance|clk|wire} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] eq "CLOCK" || [llength [$output getBTerms]] > 0} continue
  if {[driver_of $input] eq "NULL"} continue
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  puts "trial edit: [$inst getName] removed"
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}

puts "trial edit: [llength $new_cells] cells added, $removed removed"
set file [open $::env(NEW_CELLS) w]
puts $file [join $new_cells \n]
close $file
write_db $::env(OUTPUT_DB)
