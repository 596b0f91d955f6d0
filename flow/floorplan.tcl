source [file dirname [info script]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach threshold $threshold_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
source [file dirname [info script]]/common.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design ocb

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# area: flops count as the scan twins that replace them before placement
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
# The outline was derived at RTL freeze from 52% utilization in a 2:1
# rectangle and is fixed since, so that later synthesis changes cannot move
# it. The derivation is printed beside it for comparison.
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set derived_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set derived_width [expr {round($core_area / $derived_height / $site_width) * $site_width}]
lassign $frozen_core core_width core_height
puts [format "outline: derived core %.3f x %.3f um, frozen core %.3f x %.3f um, utilization %.1f%%" \
  $derived_width $derived_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# fabric band, sized by the M6 tracks that the bus needs over the macros
set bus_width [llength [get_ports fab_in*]]
set band_pitch [expr {[[$tech findLayer $band_layer] getPitchY] / double($dbu)}]
set tracks_per_um [expr {1.0 / $band_pitch}]
set band_height [expr {$bus_width / ($tracks_per_um * (1.0 - $route_adjustment) * $band_fill)}]
set band_height [expr {ceil($band_height / $row_height) * $row_height}]
set core_xc [expr {($core_x0 + $core_x1) / 2.0}]
set core_yc [expr {($core_y0 + $core_y1) / 2.0}]
set band_y0 [expr {$core_y0 + round(($core_height - $band_height) / 2.0 / $row_height) * $row_height}]
set band_y1 [expr {$band_y0 + $band_height}]
odb::dbIntProperty_create $block fabric_band_y0 [expr {round($band_y0 * $dbu)}]
odb::dbIntProperty_create $block fabric_band_y1 [expr {round($band_y1 * $dbu)}]
puts [format "fabric band: %d wires, %.1f tracks/um on %s, %.2f um tall, y %.2f to %.2f" \
  $bus_width $tracks_per_um $band_layer $band_height $band_y0 $band_y1]

# macros by unit
proc macro_of {macros pattern} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "macro $pattern: found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}
set bank0_low [macro_of $macros *hold_bank0*low*]
set bank0_high [macro_of $macros *hold_bank0*high*]
set bank1_low [macro_of $macros *hold_bank1*low*]
set bank1_high [macro_of $macros *hold_bank1*high*]
set descriptor [macro_of $macros *descriptor*]
set log_low [macro_of $macros *replay_log*data_low*]
set log_high [macro_of $macros *replay_log*data_high*]
set header [macro_of $macros *replay_log*header*]

set macro_width [expr {[[$bank0_low getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank0_low getMaster] getHeight] / double($dbu)}]
set descriptor_height [expr {[[$descriptor getMaster] getHeight] / double($dbu)}]
set back_gap [expr {2 * $macro_halo}]

# Macro pins lie on M4 at one long edge. A macro is moved by the residue
# of a pin against the M4 tracks, so that flipped copies stay on track.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
proc place_on_track {inst x y orient} {
  global site_width core_x0 core_y0 m4_origin m4_pitch dbu
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set residue [expr {($pin_y - $m4_origin) % $m4_pitch}]
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] [expr {[$box yMin] - $residue}]
  $inst setPlacementStatus LOCKED
}

# hold banks and descriptor: west of the centre column, pins into each channel
set bank_y [expr {$core_yc - $bank_height / 2.0}]
set descriptor_x1 [expr {$core_xc - $column_half_width - $macro_halo}]
set descriptor_x0 [expr {$descriptor_x1 - $macro_width}]
set descriptor_y [expr {$bank_y + $bank_height - $descriptor_height}]
place_on_track $descriptor $descriptor_x0 $descriptor_y MY
set x [expr {$descriptor_x0 - $back_gap - $macro_width}]
place_on_track $bank1_high $x $bank_y R0
set x [expr {$x - $channel_width - $macro_width}]
place_on_track $bank1_low $x $bank_y MY
set x [expr {$x - $back_gap - $macro_width}]
place_on_track $bank0_high $x $bank_y R0
set x [expr {$x - $channel_width - $macro_width}]
place_on_track $bank0_low $x $bank_y MY
set west_zone_x1 [expr {$x - $macro_halo}]
if {$west_zone_x1 - $core_x0 < $fabric_zone_min} {
  error [format "west fabric zone %.2f um, below %.2f" [expr {$west_zone_x1 - $core_x0}] $fabric_zone_min]
}

# log data pair and header: east of the centre column, flipped, header on the south
set log_width [expr {3 * $macro_width + $channel_width + $back_gap}]
set east_x0 [expr {$core_xc + $column_half_width + $macro_halo}]
set east_x1 [expr {$core_x1 - $fabric_zone_min - $macro_halo}]
set x [expr {($east_x0 + $east_x1 - $log_width) / 2.0}]
place_on_track $log_low $x $bank_y R180
set x [expr {$x + $macro_width + $channel_width}]
place_on_track $log_high $x $bank_y MX
set x [expr {$x + $macro_width + $back_gap}]
place_on_track $header $x $bank_y R180
set east_zone_x0 [expr {$x + $macro_width + $macro_halo}]
set east_zone_x0 [expr {max($east_zone_x0, $core_x1 - 2 * $fabric_zone_min)}]

# channel blockages
proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
# The SRAM channels are kept for the write staging and read capture
# registers, so other logic may fill them only partly.
foreach {left right} [list $bank0_low $bank0_high $bank1_low $bank1_high $log_low $log_high] {
  lassign [box_of $left] - y0 x0 y1
  set x1 [lindex [box_of $right] 0]
  create_blockage -region [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1] \
    -max_density [expr {int($channel_density * 100)}]
}
# The west zone above the band's middle is as far from the core_clk gates
# as from the band crossings, so logic is kept out of it, apart from the
# fabric stage. Release logic that spread there put the latest leaves of the
# release region's north tree 30 ps behind the others.
lassign [box_of $bank0_low] - - - row_y1
create_blockage -region [list [expr {$core_x0 + $fabric_zone_min}] [expr {($band_y0 + $band_y1) / 2.0}] $west_zone_x1 $row_y1] \
  -max_density [expr {int($west_zone_density * 100)}]

# gaps between macro backs hold no useful row
foreach {left right} [list $bank0_high $bank1_low $bank1_high $descriptor $log_high $header] {
  lassign [box_of $left] - y0 x0 y1
  lassign [box_of $right] x1 ry0 - ry1
  create_blockage -region [list $x0 [expr {max($y0, $ry0)}] $x1 [expr {min($y1, $ry1)}]]
}

# pins
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
proc place_edge_pins {names side from to} {
  global pin_layers pin_length die_x1 die_y1 dbu
  set block [ord::get_db_block]
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers($side) [expr {$index % 2}]]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$side in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {($origin + round(($position * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
    switch $side {
      north {set location [list $position [expr {$die_y1 - $pin_length / 2}]]; set size [list $width $pin_length]}
      south {set location [list $position [expr {$pin_length / 2}]]; set size [list $width $pin_length]}
      west {set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length $width]}
      east {set location [list [expr {$die_x1 - $pin_length / 2}] $position]; set size [list $pin_length $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
proc ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
proc chain_ports {first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "scan_in\[$i\]" "scan_out\[$i\]"
  }
  return $names
}

set hold_x0 [lindex [box_of $bank0_low] 0]
set centre_x0 [expr {$core_xc - 20.0}]
set log_x1 [expr {[lindex [box_of $header] 2] + $fabric_zone_min}]
place_edge_pins [ports ob_*] north $hold_x0 $centre_x0
place_edge_pins [concat [ports ck_*] core_rst_n scan_en [chain_ports 0 9]] north $centre_x0 [expr {$core_xc - 0.5}]
place_edge_pins core_clk north [expr {$core_xc - 0.2}] [expr {$core_xc + 0.2}]
place_edge_pins [ports rp_*] north [expr {$core_xc + 2.0}] $log_x1
place_edge_pins [ports dv_*] south $hold_x0 $centre_x0
place_edge_pins [concat io_rst_n [chain_ports 10 13]] south [expr {$core_xc - 10.0}] [expr {$core_xc - 0.5}]
place_edge_pins io_clk south [expr {$core_xc - 0.2}] [expr {$core_xc + 0.2}]
place_edge_pins [ports ib_*] south [expr {$core_xc + 2.0}] $log_x1

set fabric_in [ports fab_in*]
set half [expr {[llength $fabric_in] / 2}]
set west_pins [concat [chain_ports 14 14] [lrange $fabric_in 0 [expr {$half - 1}]] fab_clk [lrange $fabric_in $half end]]
place_edge_pins $west_pins west $band_y0 $band_y1
place_edge_pins [concat [chain_ports 15 15] [ports fab_out*]] east $band_y0 $band_y1

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}

# rows around the macros, taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/scan_replace.tcl

# The pipe's stages stand in columns at the west and east edges, each flop
# in the row of its pin, so that the bus crosses the block flop to flop.
# They stay fixed through global placement. A stage flop is found from its
# port through buffers and inverters.
proc stage_flop {net output} {
  foreach iterm [$net getITerms] {
    if {$output != [$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [$inst getName]
    }
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] eq "SIGNAL" && $output != [$other isOutputSignal]} {
        return [stage_flop [$other getNet] $output]
      }
    }
  }
  error "no flop behind net [$net getName]"
}
proc row_intervals {x0 x1} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}
proc place_stage {pattern side x0 x1} {
  global dbu
  set block [ord::get_db_block]
  set x0 [expr {round($x0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set taken [row_intervals $x0 $x1]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend rows [list [$box yMin] [$row getOrient] [$row getSite]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set placed 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set inst [$block findInst [stage_flop [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]]]
    set pin_y [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set by_distance [lsort -integer -index 3 [lmap row $rows {concat $row [expr {abs([lindex $row 0] - $pin_y)}]}]]
    set done 0
    foreach row $by_distance {
      lassign $row y orient site
      set step [$site getWidth]
      set x [expr {$side eq "west" ? $x0 : $x1 - $width}]
      set x [expr {$x - ($x % $step)}]
      while {$x >= $x0 && $x + $width <= $x1} {
        set clash 0
        if {[dict exists $taken $y]} {
          foreach interval [dict get $taken $y] {
            if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
              set clash 1
            }
          }
        }
        if {!$clash} break
        set x [expr {$side eq "west" ? $x + $step : $x - $step}]
      }
      if {$x < $x0 || $x + $width > $x1} continue
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set done 1
      incr placed
      break
    }
    if {!$done} {
      error "no room for [$inst getName] at the $side edge"
    }
  }
  puts "fabric stage $side: $placed flops"
}
place_stage fab_in* west $core_x0 $west_zone_x1
place_stage fab_out* east $east_zone_x0 $core_x1

report_design_area
write_db $::env(OUTPUT_DB)
