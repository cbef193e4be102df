# ----------------------------------------------------------------------------
# eco_wire.tcl  Shapes and length of a routed wire, decoded
# ----------------------------------------------------------------------------

# Each shape of a wire is {LAYER xl yl xh yh} or {via NAME x y}, as
# dbWireShapeItr gives them: a segment reaches half the width of its layer
# or rule past each end point, unless the point carries an extension. The
# decoder does not hand out a patch's offsets, so those are read from the
# wire's own opcodes, where the next RECT opcode is the patch's.
set wire_decoder [odb::dbWireDecoder]
set wire_op [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_op [set ::odb::dbWireDecoder_$name] $name
}
set rect_opcode 14

proc wire_shapes {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set shapes {}
  set half 0
  set rule_width 0
  set count 0
  set cursor 0
  set px 0
  set py 0
  set pext 0
  set has_pext 0
  while 1 {
    set op [dict get $::wire_op [$decoder next]]
    switch $op {
      END_DECODE {
        break
      }
      PATH - SHORT - VWIRE - JUNCTION {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set count 0
        if {$op eq "JUNCTION"} {
          set has_pext 0
        }
      }
      RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
        set rule_width 1
      }
      POINT - POINT_EXT {
        set cursor [expr {max($cursor, [$decoder getJunctionId] + 1)}]
        if {$op eq "POINT"} {
          lassign [$decoder getPoint] x y
          set ext 0
          set has_ext 0
        } else {
          lassign [$decoder getPoint_ext] x y ext
          set has_ext 1
        }
        incr count
        if {$count == 1} {
          lassign [list $x $y $ext $has_ext] px py pext has_pext
          continue
        }
        if {$x == $px && $y == $py} {
          if {$has_ext} {
            set pext $ext
            set has_pext 1
            continue
          }
          if {$has_pext} {
            set has_pext 0
            continue
          }
          set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        } else {
          set start [expr {$has_pext ? $pext : $half}]
          set end   [expr {$has_ext ? $ext : $half}]
          if {$x == $px} {
            if {$y > $py} {
              set box [list [expr {$x - $half}] [expr {$py - $start}] [expr {$x + $half}] [expr {$y + $end}]]
            } else {
              set box [list [expr {$x - $half}] [expr {$y - $end}] [expr {$x + $half}] [expr {$py + $start}]]
            }
          } elseif {$x > $px} {
            set box [list [expr {$px - $start}] [expr {$y - $half}] [expr {$x + $end}] [expr {$y + $half}]]
          } else {
            set box [list [expr {$x - $end}] [expr {$y - $half}] [expr {$px + $start}] [expr {$y + $half}]]
          }
        }
        lappend shapes [list [$layer getName] {*}$box]
        lassign [list $x $y $ext $has_ext] px py pext has_pext
      }
      VIA - TECH_VIA {
        set cursor [expr {max($cursor, [$decoder getJunctionId] + 1)}]
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [$decoder getLayer]
        if {!$rule_width} {
          set half [expr {[$layer getWidth] / 2}]
        }
        set has_pext 0
        lappend shapes [list via [$via getName] $px $py]
      }
      RECT {
        set index $cursor
        while {([$wire getOpcode $index] & 0x1f) != $::rect_opcode} {
          incr index
        }
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        set cursor [expr {$index + 4}]
        lappend shapes [list [$layer getName] [expr {$px + min($x1, $x2)}] [expr {$py + min($y1, $y2)}] \
          [expr {$px + max($x1, $x2)}] [expr {$py + max($y1, $y2)}]]
      }
    }
  }
  return $shapes
}

proc wire_length {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set length 0
  set count 0
  while 1 {
    set op [dict get $::wire_op [$decoder next]]
    switch $op {
      END_DECODE {
        break
      }
      PATH - SHORT - VWIRE - JUNCTION {
        set count 0
      }
      POINT - POINT_EXT {
        lassign [expr {$op eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {[incr count] > 1} {
          incr length [expr {abs($x - $px) + abs($y - $py)}]
        }
        set px $x
        set py $y
      }
    }
  }
  return $length
}

# Shapes of a net's special wires, in the form of wire_shapes.
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The metal boxes of a shape, a via's enclosures on routing layers included.
# ::block and ::tech name the design.
proc metal_boxes {shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list $shape]
  }
  lassign $shape - name x y
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [$::tech findVia $name]
  }
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}
