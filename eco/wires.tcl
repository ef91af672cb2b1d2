# WIRE ITEMS
# A routed net's wire is read as a list of paths, each the ops of one PATH
# record as the detailed router wrote it: {layer type rule} and then points,
# extended points, tech vias and patch rectangles. Writing the list back gives
# the same shapes.
proc wire_paths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects [wire_rects $wire]
  set rect_index 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list [$decoder getLayer] [$decoder getWireType] NULL]]
      }
      11 {
        # A rule follows its path's header.
        if {[llength $path] != 1} {
          error "[$net getName]: wire rule away from a path header"
        }
        lset path 0 2 [$decoder getRule]
      }
      4 {
        lappend path [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend path [list point_ext {*}[$decoder getPoint_ext]]
      }
      7 {
        lappend path [list via [$decoder getTechVia]]
      }
      8 {
        lappend path [list rect {*}[lindex $rects $rect_index]]
        incr rect_index
      }
      12 {
        break
      }
      default {
        error "[$net getName]: wire op $op is not handled"
      }
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

proc write_wire {net paths} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $paths]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign [lindex $path 0] layer type rule
    if {$rule ne "NULL"} {
      $encoder newPath $layer $type $rule
    } else {
      $encoder newPath $layer $type
    }
    foreach item [lrange $path 1 end] {
      switch [lindex $item 0] {
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        via { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

# The nodes of a path, as {layer x y}: the ends of each segment and both sides
# of each via.
proc path_nodes {path} {
  set layer [lindex $path 0 0]
  set nodes {}
  set last {}
  foreach item [lrange $path 1 end] {
    switch [lindex $item 0] {
      point - point_ext {
        set last [lrange $item 1 2]
        lappend nodes [list [$layer getName] {*}$last]
      }
      via {
        set via [lindex $item 1]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend nodes [list $bottom {*}$last] [list $top {*}$last]
        set layer [expr {[$layer getName] eq $bottom ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
  }
  return [lsort -unique $nodes]
}

# Segments of a path as {layer x1 y1 x2 y2}, for T-junctions.
proc path_segments {path} {
  set layer [lindex $path 0 0]
  set segments {}
  set last {}
  foreach item [lrange $path 1 end] {
    switch [lindex $item 0] {
      point - point_ext {
        set point [lrange $item 1 2]
        if {[llength $last]} {
          lappend segments [list [$layer getName] {*}$last {*}$point]
        }
        set last $point
      }
      via {
        set via [lindex $item 1]
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set last {}
      }
    }
  }
  return $segments
}

# Pin shapes of an instance terminal as {layer x1 y1 x2 y2}, in the die.
proc iterm_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      switch $orient {
        R0 {}
        MX { set ys [list [expr {$height - [lindex $ys 1]}] [expr {$height - [lindex $ys 0]}]] }
        MY { set xs [list [expr {$width - [lindex $xs 1]}] [expr {$width - [lindex $xs 0]}]] }
        R180 {
          set xs [list [expr {$width - [lindex $xs 1]}] [expr {$width - [lindex $xs 0]}]]
          set ys [list [expr {$height - [lindex $ys 1]}] [expr {$height - [lindex $ys 0]}]]
        }
        default { error "[$inst getName]: orientation $orient is not handled" }
      }
      lappend shapes [list [$layer getName] [expr {$x + [lindex $xs 0]}] [expr {$y + [lindex $ys 0]}] \
        [expr {$x + [lindex $xs 1]}] [expr {$y + [lindex $ys 1]}]]
    }
  }
  return $shapes
}

proc node_on_shapes {node shapes} {
  lassign $node layer x y
  foreach shape $shapes {
    lassign $shape shape_layer x1 y1 x2 y2
    if {$shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc node_on_segment {node segment} {
  lassign $node layer x y
  lassign $segment segment_layer x1 y1 x2 y2
  if {$segment_layer ne $layer} {
    return 0
  }
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

# BRANCH REMOVAL
# Takes off the paths that served only the lost pin. Leaf paths, those met by
# at most one other path or kept pin, are pruned until none is left, and of the
# pruned paths only those joined to the lost pin through other pruned paths go.
# Returns the paths that stay and the ones removed.
proc trim_branch {paths lost_shapes kept_shapes} {
  set count [llength $paths]
  set nodes {}
  set segments {}
  for {set i 0} {$i < $count} {incr i} {
    lappend nodes [path_nodes [lindex $paths $i]]
    lappend segments [path_segments [lindex $paths $i]]
  }

  # Neighbours at each node of each path, and the nodes on kept pins.
  set meets {}
  set pinned {}
  for {set i 0} {$i < $count} {incr i} {
    foreach node [lindex $nodes $i] {
      if {[node_on_shapes $node $kept_shapes]} {
        dict set pinned $i $node 1
      }
      for {set j 0} {$j < $count} {incr j} {
        if {$j == $i} continue
        set joined [expr {[lsearch -exact [lindex $nodes $j] $node] >= 0}]
        if {!$joined} {
          foreach segment [lindex $segments $j] {
            if {[node_on_segment $node $segment]} {
              set joined 1
              break
            }
          }
        }
        if {$joined} {
          dict lappend meets $i [list $node $j]
          dict lappend meets $j [list $node $i]
        }
      }
    }
  }

  set alive [lrepeat $count 1]
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $alive $i]} continue
      set attached {}
      foreach node [lindex $nodes $i] {
        if {[dict exists $pinned $i $node]} {
          dict set attached $node 1
        }
      }
      if {[dict exists $meets $i]} {
        foreach meet [dict get $meets $i] {
          lassign $meet node j
          if {[lindex $alive $j]} {
            dict set attached $node 1
          }
        }
      }
      if {[dict size $attached] <= 1} {
        lset alive $i 0
        set changed 1
      }
    }
  }

  # Pruned paths joined to the lost pin.
  set remove {}
  set pending {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $alive $i]} continue
    foreach node [lindex $nodes $i] {
      if {[node_on_shapes $node $lost_shapes]} {
        lappend pending $i
        break
      }
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending i]
    if {[dict exists $remove $i]} continue
    dict set remove $i 1
    if {[dict exists $meets $i]} {
      foreach meet [dict get $meets $i] {
        set j [lindex $meet 1]
        if {![lindex $alive $j] && ![dict exists $remove $j]} {
          lappend pending $j
        }
      }
    }
  }
  # A via pad that stays keeps its area: a patch at a kept point stays, and a
  # pad left with no segment on its layer keeps the first 0.6 um of the removed
  # segment that met it. Both are pieces of the old metal, so no spacing changes.
  set kept_nodes {}
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $remove $i]} {
      lappend kept_nodes {*}[lindex $nodes $i]
    }
  }
  foreach i [dict keys $remove] {
    set path [lindex $paths $i]
    set kinds [lmap item [lrange $path 1 end] {lindex $item 0}]
    if {[lindex $kinds 0] eq "point" && [lsearch -exact $kinds via] < 0 && [llength [lsearch -all -exact $kinds point]] == 1 &&
        [lsearch -exact $kept_nodes [lindex $nodes $i 0]] >= 0} {
      dict unset remove $i
    }
  }
  set stubs {}
  foreach i [dict keys $remove] {
    set path_segments [lindex $segments $i]
    if {[llength $path_segments] != 1 || [llength [lindex $paths $i]] != 3} continue
    lassign [lindex $path_segments 0] layer x1 y1 x2 y2
    foreach {x y ox oy} [list $x1 $y1 $x2 $y2 $x2 $y2 $x1 $y1] {
      set node [list $layer $x $y]
      if {[lsearch -exact $kept_nodes $node] < 0} continue
      set has_segment 0
      for {set j 0} {$j < $count} {incr j} {
        if {[dict exists $remove $j]} continue
        foreach segment [lindex $segments $j] {
          if {[node_on_segment $node $segment]} {
            set has_segment 1
          }
        }
      }
      if {$has_segment} continue
      # The far end led to the lost pin, so the stub stops well short of it.
      set length [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$length < round(1.2 * $::dbu)} continue
      set reach [expr {round(0.6 * $::dbu)}]
      set end_x [expr {$x + ($ox > $x ? $reach : ($ox < $x ? -$reach : 0))}]
      set end_y [expr {$y + ($oy > $y ? $reach : ($oy < $y ? -$reach : 0))}]
      lappend stubs [list [lindex $paths $i 0] [list point $x $y] [list point $end_x $end_y]]
    }
  }

  set kept {}
  set removed {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $remove $i]} {
      lappend removed [lindex $paths $i]
    } else {
      lappend kept [lindex $paths $i]
    }
  }
  return [list [concat $kept $stubs] $removed]
}

# RECTANGLE PATCHES
# The decoder gives only the first value of a RECT op, so the four values are
# read from the raw stream, in order.
proc wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}

# Shapes of a wire as {layer x1 y1 x2 y2} for metal and {via x y} for vias.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend shapes [list via [$shape getTechVia] [$point getX] [$point getY]]
      } else {
        lappend shapes [list metal [odb::dbWirePathShape_layer_get $path_shape] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set rects [wire_rects $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set index 0
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    switch $op {
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
      }
      8 {
        lassign [lindex $rects $index] dx1 dy1 dx2 dy2
        incr index
        lassign $point x y
        lappend shapes [list metal [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $shapes
}
