# The router can reach a pin's metal port and also drop a via to the pin's li1 port beside it.
# The cut adds no connection, since the cell joins its ports inside, but where the cell's own
# mcon under the port is missing from the LEF the two cuts overlap and the deck reads one cut
# 0.295 um long (ct.1_b). Such a via is replaced by a patch of its upper-layer pad where it
# stands alone on its path, a wire of the net on that layer ends at the same point inside a port
# of the same pin, and no wire of the lower layer starts there. The pad stays because it fills
# the notch between the port and the wire.

proc pin_via_rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_via_inside {x y rect} {
  lassign $rect x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# metal boxes of a pin's ports above li1, placed
proc pin_via_ports {iterm} {
  set transform [[$iterm getInst] getTransform]
  set ports {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] eq "li1"} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend ports [list [$layer getName] [pin_via_rect $rect]]
    }
  }
  return $ports
}

# a wire as paths {layer type rule items}; empty for a wire with junctions or terminals,
# which the router does not write
proc pin_via_decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH} {
      if {[llength $path]} { lappend paths $path }
      set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
      continue
    }
    switch -- $op \
      $::odb::dbWireDecoder_RULE { lset path 2 [$decoder getRule]; continue } \
      $::odb::dbWireDecoder_POINT { set item [list POINT {*}[$decoder getPoint]] } \
      $::odb::dbWireDecoder_POINT_EXT { set item [list POINT_EXT {*}[$decoder getPoint_ext]] } \
      $::odb::dbWireDecoder_TECH_VIA { set item [list TECH_VIA [$decoder getTechVia]] } \
      $::odb::dbWireDecoder_VIA { set item [list VIA [$decoder getVia]] } \
      $::odb::dbWireDecoder_RECT { set item [list RECT {*}[$decoder getRect]] } \
      default { return {} }
    lset path 3 [concat [lindex $path 3] [list $item]]
  }
  if {[llength $path]} { lappend paths $path }
  return $paths
}

proc pin_via_encode {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule ne "NULL"} {
      $encoder newPath $layer $type $rule
    } else {
      $encoder newPath $layer $type
    }
    foreach item $items {
      switch [lindex $item 0] {
        POINT { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        POINT_EXT { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        TECH_VIA { $encoder addTechVia [lindex $item 1] }
        VIA { $encoder addVia [lindex $item 1] }
        RECT { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

proc remove_redundant_pin_vias {} {
  set removed 0
  set unread 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ports {}
    foreach iterm [$net getITerms] {
      lappend ports {*}[pin_via_ports $iterm]
    }
    if {![llength $ports]} continue
    set paths [pin_via_decode $wire]
    if {![llength $paths]} {
      incr unread
      continue
    }

    # points where a path of each layer has a vertex
    set points [dict create]
    foreach path $paths {
      set layer [[lindex $path 0] getName]
      foreach item [lindex $path 3] {
        if {[lindex $item 0] in {POINT POINT_EXT}} {
          dict incr points "$layer [lindex $item 1] [lindex $item 2]"
        }
      }
    }

    set kept {}
    set replaced 0
    foreach path $paths {
      set items [lindex $path 3]
      set redundant 0
      if {[llength $items] == 2 && [lindex $items 0 0] eq "POINT" && [lindex $items 1 0] eq "TECH_VIA"} {
        lassign [lindex $items 0] - x y
        set via [lindex $items 1 1]
        set top [[$via getTopLayer] getName]
        set bottom [[$via getBottomLayer] getName]
        if {[dict exists $points "$top $x $y"] && [dict get $points "$bottom $x $y"] == 1} {
          foreach port $ports {
            if {[lindex $port 0] eq $top && [pin_via_inside $x $y [lindex $port 1]]} {
              set redundant 1
              break
            }
          }
        }
      }
      if {$redundant} {
        puts "redundant pin via: [$net getName] [$via getName] at $x $y"
        set pad {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq $top} { set pad [pin_via_rect $box] }
        }
        lappend kept [list [$via getTopLayer] [lindex $path 1] [lindex $path 2] [list [list POINT $x $y] [list RECT {*}$pad]]]
        incr removed
        set replaced 1
      } else {
        lappend kept $path
      }
    }
    if {$replaced} {
      pin_via_encode $wire $kept
    }
  }
  puts "redundant pin vias replaced by pads: $removed ($unread wires with junctions not read)"
}
