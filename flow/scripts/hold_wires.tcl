# ==============================================================
# hold_wires.tcl : keep the detailed router off the nets of a routed
#                  database while it routes a few nets afresh
# ==============================================================

# The detailed router rips up and reroutes any net near a violation it
# repairs, and neither a FIXED wire type nor dont_touch stops it. It
# never reroutes a special net, whose shapes it takes as fixed
# obstacles of that net. hold_wires therefore gives every routed signal
# net but the ones to route a special copy of its shapes, detaches its
# wire and marks the net special; release_wires undoes that and
# attaches each net's own wire again, unchanged. Each wire object is
# kept while detached, so a held net leaves the round with the very
# wire it entered it with. The router also stops on a special net that
# has route guides (DRT-0218), so a held net's guides are taken off
# while it is held and made again after. The router's write-back of pin
# access crashes on a special net's instance pin that keeps its chosen
# access point from the earlier route, so those choices are cleared; the
# router chooses again when it next routes such a pin.

# A net with a shape inside one of the boxes in free_boxes (x_low y_low
# x_high y_high, in database units) is not held: new cells there may
# overlap its wires, and only the router can move them. Returns the
# held nets, each with its wire and guides, as a flat list of pairs.
proc hold_wires {block skip_names free_boxes} {
  set skip [dict create]
  foreach name $skip_names { dict set skip $name 1 }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  # The boxes are filed by the 10 um bins that they touch, so that each
  # shape is tested against the boxes of its own bins only.
  set bin [expr {10 * [$block getDefUnits]}]
  set bins [dict create]
  foreach box $free_boxes {
    lassign $box bx_low by_low bx_high by_high
    for {set i [expr {$bx_low / $bin}]} {$i <= $bx_high / $bin} {incr i} {
      for {set j [expr {$by_low / $bin}]} {$j <= $by_high / $bin} {incr j} {
        dict lappend bins "$i,$j" $box
      }
    }
  }
  set held {}
  set free {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial]} continue
    if {[dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copies {}
    set near 0
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x_low [$shape xMin]
        set y_low [$shape yMin]
        set x_high [$shape xMax]
        set y_high [$shape yMax]
        for {set i [expr {$x_low / $bin}]} {$i <= $x_high / $bin && !$near} {incr i} {
          for {set j [expr {$y_low / $bin}]} {$j <= $y_high / $bin && !$near} {incr j} {
            if {![dict exists $bins "$i,$j"]} continue
            foreach box [dict get $bins "$i,$j"] {
              lassign $box bx_low by_low bx_high by_high
              if {$x_high >= $bx_low && $x_low <= $bx_high && $y_high >= $by_low && $y_low <= $by_high} {
                set near 1
                break
              }
            }
          }
        }
        if {$near} break
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {$via eq "NULL"} {
            error "hold_wires: a via of [$net getName] has no master"
          }
          lappend copies [list via $via [$point x] [$point y]]
        } else {
          lappend copies [list box [$shape getTechLayer] $x_low $y_low $x_high $y_high]
        }
      }
      if {$near} break
    }
    if {$near} {
      lappend free [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach copy $copies {
      if {[lindex $copy 0] eq "via"} {
        lassign $copy kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $copy kind layer x_low y_low x_high y_high
        odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high NONE
      }
      incr shapes
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                           [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
    $wire detach
    $net setSpecial
    lappend held $net [list $wire $guides]
  }
  puts "Nets held as special: [expr {[llength $held] / 2}], $shapes shapes"
  puts "Nets left to the router near the given boxes: [llength $free] ([join [lsort $free] {, }])"
  return $held
}

# Gives each held net its own wire back and ends its special state. A
# wire that the router left on a held net fails the round.
proc release_wires {held} {
  set stray 0
  foreach {net kept} $held {
    lassign $kept wire guides
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { incr stray }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $connected
    }
  }
  puts "Nets released: [expr {[llength $held] / 2}], $stray with a wire of the router"
  return $stray
}

# The route guides of the named nets, each grown by margin (database
# units) on every side.
proc guide_boxes {block names margin} {
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "guide_boxes: no net $name" }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}
