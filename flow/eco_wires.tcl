# pins of a net, as inst/pin and port names
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# box around the pins of the nets, in DBU, grown by margin um on each side
proc pin_window {nets margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set die [$block getDieArea]
  list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $grow)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $grow)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $grow)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $grow)}]
}

# Wires of the regular nets, as written to DEF, by net name. The Tcl
# interface of odb cannot read a wire's patches, so the held copies are
# taken from the DEF writer's text.
proc def_wires {def_file} {
  set wires [dict create]
  set file [open $def_file]
  while {[gets $file line] >= 0} {
    if {$line eq "NETS" || [string match "NETS *" $line]} break
  }
  set name ""
  set text ""
  set routed 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "END NETS"} break
    if {[regexp {^- (\S+)} $line -> name]} {
      set text ""
      set routed 0
    }
    if {[string match "+ ROUTED *" $line] || [string match "+ FIXED *" $line]} {
      set routed 1
    }
    if {$routed} {
      append text " " $line
    }
    if {[string index $line end] eq ";" && $routed} {
      dict set wires $name [string map {"+ ROUTED" NEW "+ FIXED" NEW ";" ""} $text]
    }
  }
  close $file
  return $wires
}

# Windows by the 5 um bins that they cover, so that a box is tested only
# against the windows of its own bins. Changes of hundreds of nets take
# hours without them.
proc window_bins {windows} {
  set bin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set bins [dict create size $bin]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins "$i $j" $window
      }
    }
  }
  return $bins
}

proc box_overlaps {bins left bottom right top} {
  set bin [dict get $bins size]
  for {set i [expr {$left / $bin}]} {$i <= $right / $bin} {incr i} {
    for {set j [expr {$bottom / $bin}]} {$j <= $top / $bin} {incr j} {
      if {![dict exists $bins "$i $j"]} continue
      foreach window [dict get $bins "$i $j"] {
        lassign $window x0 y0 x1 y1
        if {$right >= $x0 && $left <= $x1 && $top >= $y0 && $bottom <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc text_overlaps {text bins} {
  foreach element [lrange [split [string map {NEW \x01} $text] \x01] 1 end] {
    set xs {}
    set ys {}
    regsub -all {RECT \([^)]*\)} $element {} element
    foreach {match x y} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)} $element] {
      if {$x ne "*"} {
        lappend xs $x
      }
      if {$y ne "*"} {
        lappend ys $y
      }
    }
    if {[box_overlaps $bins [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]} {
      return 1
    }
  }
  return 0
}

# Special copy of a wire from its DEF text: segments as boxes of their own
# extent, which the router then does not extend, patches as boxes, and vias
# at their points.
proc hold_wire {net text} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set tokens [regexp -all -inline {\S+} $text]
  set length [llength $tokens]
  for {set index 0} {$index < $length} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set layer [$tech findLayer [lindex $tokens [incr index]]]
      set width [$layer getWidth]
      # a segment of a net with a non-default rule takes the rule's width
      # unless it is marked TAPER
      if {[lindex $tokens [expr {$index + 1}]] eq "TAPER"} {
        incr index
      } elseif {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set width [[$rule getLayerRule $layer] getWidth]
      }
      set half [expr {$width / 2}]
      set previous {}
    } elseif {$token eq "("} {
      set x [lindex $tokens [incr index]]
      set y [lindex $tokens [incr index]]
      set extension $half
      if {[lindex $tokens [incr index]] ne ")"} {
        set extension [lindex $tokens $index]
        incr index
      }
      if {$x eq "*"} {
        set x [lindex $previous 0]
      }
      if {$y eq "*"} {
        set y [lindex $previous 1]
      }
      if {[llength $previous] > 0} {
        lassign $previous x_from y_from extension_from
        if {$y == $y_from} {
          set box [list [expr {min($x, $x_from) - ($x < $x_from ? $extension : $extension_from)}] [expr {$y - $half}] \
            [expr {max($x, $x_from) + ($x < $x_from ? $extension_from : $extension)}] [expr {$y + $half}]]
          set direction $odb::dbSBox_HORIZONTAL
        } else {
          set box [list [expr {$x - $half}] [expr {min($y, $y_from) - ($y < $y_from ? $extension : $extension_from)}] \
            [expr {$x + $half}] [expr {max($y, $y_from) + ($y < $y_from ? $extension_from : $extension)}]]
          set direction $odb::dbSBox_VERTICAL
        }
        odb::dbSBox_create $swire $layer {*}$box STRIPE $direction
        incr count
      }
      set previous [list $x $y $extension]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] left bottom right top
      incr index 6
      lassign $previous x y
      set direction [expr {($top - $bottom) % 2 == 0 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] \
        STRIPE $direction
      incr count
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        set via [$block findVia $token]
      }
      if {$via eq "NULL"} {
        error "eco route: via $token of [$net getName] not found"
      }
      lassign $previous x y
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  return $count
}


# a wire from its DEF text
proc encode_wire {net text} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\S+} $text]
  set length [llength $tokens]
  for {set index 0} {$index < $length} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      $encoder newPath [$tech findLayer [lindex $tokens [incr index]]] ROUTED
      set previous {}
    } elseif {$token eq "("} {
      set x [lindex $tokens [incr index]]
      set y [lindex $tokens [incr index]]
      set extension ""
      if {[lindex $tokens [incr index]] ne ")"} {
        set extension [lindex $tokens $index]
        incr index
      }
      if {$x eq "*"} {
        set x [lindex $previous 0]
      }
      if {$y eq "*"} {
        set y [lindex $previous 1]
      }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set previous [list $x $y]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      incr index 6
    } elseif {[set via [$tech findVia $token]] ne "NULL"} {
      $encoder addTechVia $via
    } elseif {[set via [$block findVia $token]] ne "NULL"} {
      $encoder addVia $via
    } else {
      error "via $token of [$net getName] not found"
    }
  }
  $encoder end
}
