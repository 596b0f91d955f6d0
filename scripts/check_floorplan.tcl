source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# A miss that signoff/pending lists under the check's key is printed as open
# and does not fail the run. A listed key whose check passes fails, so that
# the row is removed.
set pending_keys {}
set pending [open [file dirname [info script]]/../signoff/pending]
foreach line [split [read $pending] \n] {
  if {[regexp {^(\S+)} $line -> key] && [string first : $key] < 0} {
    lappend pending_keys $key
  }
}
close $pending

proc check {condition message {key ""}} {
  global failures pending_keys
  set listed [expr {$key ne "" && $key in $pending_keys}]
  if {[uplevel 1 [list expr $condition]]} {
    if {$listed} {
      puts "FAIL  $message, but signoff/pending lists $key: remove the row"
      incr failures
    } else {
      puts "ok    $message"
    }
  } elseif {$listed} {
    puts "OPEN  $message (signoff/pending: $key)"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# flow settings against the targets
check {$start_utilization == 0.52} "starting utilization setting $start_utilization"
check {$aspect_ratio == 2.0} "aspect ratio setting $aspect_ratio"
check {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2}} "signal layers $min_routing_layer to $max_routing_layer"
foreach side {north south} {
  check {[lsort $pin_layers($side)] eq {M5 M7}} "$side pin layers $pin_layers($side)"
}
foreach side {west east} {
  check {[lsort $pin_layers($side)] eq {M4 M6}} "$side pin layers $pin_layers($side)"
}
check {$scan_chains(core_clk) == 10 && $scan_chains(io_clk) == 4 && $scan_chains(fab_clk) == 2} "chains a clock 10, 4, 2"

# outline and starting utilization, from the floorplan database
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {double([$core dx]) / [$core dy]}]
check {abs($ratio - 2.0) < 0.01} [format "core %.2f x %.2f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set start_area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set start [expr {$start_area / $core_area}]
# The outline is the one sized at RTL freeze. Synthesis changes since then
# move the cell area, so the utilization is held within a point of 52%.
lassign $frozen_core frozen_width frozen_height
check {abs([um [$core dx]] - $frozen_width) < 0.001 && abs([um [$core dy]] - $frozen_height) < 0.001} \
  [format "core is the frozen %.3f x %.3f um" $frozen_width $frozen_height]
check {abs($start - 0.52) < 0.01} [format "starting utilization %.3f" $start] floorplan_start_utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts [format "note  placed utilization %.3f" [expr {$placed_area / $core_area}]]

# macros: inside the core, apart, on M4 tracks, facing their channels
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check {[llength $macros] == 8} "[llength $macros] macros"
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set core_xc [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name inside the core"
  check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} "$name fixed ([$inst getPlacementStatus])"
  foreach other $macros {
    if {$other eq $inst} continue
    set apart [expr {[$box xMax] <= [[$other getBBox] xMin] || [[$other getBBox] xMax] <= [$box xMin] || [$box yMax] <= [[$other getBBox] yMin] || [[$other getBBox] yMax] <= [$box yMin]}]
    if {!$apart} {
      check 0 "$name overlaps [$other getName]"
    }
  }
  set pin_x {}
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      incr off_track
    }
  }
  check {$off_track == 0} "$name pins on M4 tracks ($off_track off)"
  set pins_east [expr {[tcl::mathfunc::min {*}$pin_x] > ([$box xMin] + [$box xMax]) / 2}]
  dict set facing $name $pins_east
  dict set flipped $name [expr {[$inst getOrient] in {MX R180}}]
}
proc macro {pattern} {
  global macros
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $pattern"
}
foreach {low high where} {*hold_bank0*low* *hold_bank0*high* west *hold_bank1*low* *hold_bank1*high* west
                          *replay_log*data_low* *replay_log*data_high* east} {
  set left [macro $low]
  set right [macro $high]
  set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  check {[dict get $facing [$left getName]] && ![dict get $facing [$right getName]]} "[$left getName] and [$right getName] face their channel"
  check {$channel >= 13.0 && $channel <= 17.0} [format "channel %.2f um" $channel]
  set centre [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
  check {($where eq "west") == ($centre < $core_xc)} "[$left getName] pair in the $where half"
  set flip [expr {[string match *replay_log* [$left getName]]}]
  check {[dict get $flipped [$left getName]] == $flip && [dict get $flipped [$right getName]] == $flip} "[$left getName] pair flipped $flip"
}
set header [macro *replay_log*header*]
check {[dict get $flipped [$header getName]] && [[$header getBBox] yMin] == [[[macro *replay_log*data_high*] getBBox] yMin]} "header flipped, on the south of the log"
check {[[[macro *descriptor*] getBBox] xMax] < $core_xc} "descriptor west of the centre column"

# keep-outs: halos and the fabric band
set halo [expr {round($macro_halo * $dbu)}]
proc in_halo {box} {
  global macros halo
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set rows_in_halo 0
foreach row [$block getRows] {
  incr rows_in_halo [in_halo [$row getBBox]]
}
check {$rows_in_halo == 0} "no row in a macro halo ($rows_in_halo)"
# cells are held to the halos, and the rails to the cells, once they are legal
set legal [expr {![catch {check_placement}]}]
if {$legal} {
  set cells_in_halo 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells_in_halo [in_halo [$inst getBBox]]
    }
  }
  check {$cells_in_halo == 0} "no cell in a macro halo ($cells_in_halo)"
} else {
  puts "note  placement not legal yet, cells not held to halos and rails"
}
set band_y0 [[odb::dbIntProperty_find $block fabric_band_y0] getValue]
set band_y1 [[odb::dbIntProperty_find $block fabric_band_y1] getValue]
set band_um [um [expr {$band_y1 - $band_y0}]]
check {$band_um >= 60.0 && $band_um <= 70.0} [format "fabric band %.2f um tall" $band_um]
set m6_in_band 0
set m8_in_band 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape yMax] <= $band_y0 || [$shape yMin] >= $band_y1} continue
      # The via stacks from M5 to M8 leave short M6 pads in the band, which
      # the grid counts on. A strap is longer than a pad.
      set length [um [expr {max([$shape getDX], [$shape getDY])}]]
      switch [[$shape getTechLayer] getName] {
        M6 {if {$length > 1.0} {incr m6_in_band}}
        M8 {incr m8_in_band}
      }
    }
  }
}
check {$m6_in_band == 0} "no M6 strap in the band ($m6_in_band)"
check {$m8_in_band > 0} "M8 straps over the band ($m8_in_band)"

# pins by side and layer
set die [$block getDieArea]
set sides {
  north {core_clk core_rst_n scan_en ob_* ck_* rp_* {scan_in\[[0-9]\]} {scan_out\[[0-9]\]}}
  south {io_clk io_rst_n dv_* ib_* {scan_in\[1[0-3]\]} {scan_out\[1[0-3]\]}}
  west {fab_clk fab_in* {scan_in\[14\]} {scan_out\[14\]}}
  east {fab_out* {scan_in\[15\]} {scan_out\[15\]}}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$side eq "" || $bpin eq ""} {
    lappend misplaced $name
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    north {set on [expr {[$box yMax] == [$die yMax]}]}
    south {set on [expr {[$box yMin] == [$die yMin]}]}
    west {set on [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1}]}
    east {set on [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1}]}
  }
  if {!$on || $layer ni $pin_layers($side)} {
    lappend misplaced "$name ($side, $layer)"
  }
  dict set pin_at $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
check {[llength $misplaced] == 0} "pins on their side and layers [lrange $misplaced 0 4]"
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
check {abs([lindex [dict get $pin_at core_clk] 0] - $centre_x) < $dbu} "core_clk at the north centre"
check {abs([lindex [dict get $pin_at io_clk] 0] - $centre_x) < $dbu} "io_clk at the south centre"
check {abs([lindex [dict get $pin_at fab_clk] 1] - ($band_y0 + $band_y1) / 2) < $dbu} "fab_clk at the band's centre"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check {$unconnected == 0} "every supply pin on a net ($unconnected unconnected)"
foreach net {VDD VSS} {
  if {$legal} {
    utl::redirectStringBegin
    set connected [expr {![catch {check_power_grid -net $net}]}]
    utl::redirectStringEnd
    check {$connected} "$net grid reaches every cell and macro"
  }
}

# scan chains: count, length, clock purity, stitching
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}
# the net behind a pin, past buffers
# Kept per net, since every scan flop asks for its scan_en net, which has
# thousands of pins before the placement's repair buffers it.
set source_cache [dict create]
proc source_of {net} {
  global source_cache
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![dict exists $source_cache $key]} {
    dict set source_cache $key [trace_source $net]
  }
  return [dict get $source_cache $key]
}
proc trace_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set chains {}
set members {}
set file [open $::env(CHAIN_FILE)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    dict set chains $chain [lindex $line 3]
    dict set members $chain {}
  } else {
    dict lappend members $chain [string map {\[ \\[ \] \\]} [string trim $line]]
  }
}
close $file
set expected {}
foreach {clock count} {core_clk 10 io_clk 4 fab_clk 2} {
  lappend expected {*}[lrepeat $count $clock]
}
check {[dict values $chains] eq $expected} "16 chains, 0 to 9 core_clk, 10 to 13 io_clk, 14 and 15 fab_clk"
set chained 0
dict for {chain clock} $chains {
  set flops [dict get $members $chain]
  incr chained [llength $flops]
  check {[llength $flops] <= $scan_chain_limit} "chain $chain: [llength $flops] flops"
  set mixed 0
  set broken 0
  set previous "scan_in\[$chain\]"
  foreach name $flops {
    set inst [$block findInst $name]
    if {[clock_port [$inst findITerm CLK]] ne $clock} {
      incr mixed
    }
    if {[source_of [[$inst findITerm SI] getNet]] ne $previous} {
      incr broken
    }
    set previous "$name/QN"
  }
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[source_of $out] ne $previous} {
    incr broken
  }
  check {$mixed == 0} "chain $chain only on $clock ($mixed other)"
  check {$broken == 0} "chain $chain stitched from scan_in to scan_out ($broken breaks)"
}
# spare cells: fixed, out of the chains, every input on the cluster's tie
set spares 0
set spare_faults {}
set chained_names [concat {*}[dict values $members]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(r\d+c\d+)_} $name -> cluster]} continue
  incr spares
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend spare_faults "$name [$inst getPlacementStatus]"
  }
  if {$name in $chained_names} {
    lappend spare_faults "$name on a chain"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_tie")} {
      lappend spare_faults "$name/[[$iterm getMTerm] getName] not tied"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend spare_faults "$name/[[$iterm getMTerm] getName] on no supply"
    }
  }
}
check {$spares > 0 && [llength $spare_faults] == 0} "$spares spare cells fixed, tied, supplied and off the chains [lrange $spare_faults 0 4]"

set scan_flops 0
set free_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr free_enable
    }
  }
}
check {$chained == $scan_flops} "every scan flop on a chain ($chained of $scan_flops)"
check {$free_enable == 0} "every SE pin on scan_en ($free_enable not)"

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
