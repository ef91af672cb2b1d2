source flow/open.tcl
source eco/wires.tcl
set_thread_count 4
read_db $build_dir/eco_patch.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $build_dir/eco_branches.tcl
source $build_dir/eco_branch_wires.tcl
set report [open $report_dir/eco_splice.txt w]
set dbu [$block getDbUnitsPerMicron]

# JOINS
# The extractor joins paths at shared points only, so a branch that ends on the
# middle of a kept segment splits that segment there, and one that ends inside
# kept metal away from any point (a segment's end extension or a patch) gets a
# connector to the nearest kept point on its layer, at most 0.5 um away.
proc split_at {path node} {
  lassign [lindex $path 0] layer
  if {[llength $path] != 3 || [lindex $path 1 0] ne "point" || [lindex $path 2 0] ne "point"} {
    return {}
  }
  lassign $node - x y
  set first [list [lindex $path 0] [lindex $path 1] [list point $x $y]]
  set second [list [lindex $path 0] [list point $x $y] [lindex $path 2]]
  return [list $first $second]
}

proc join_branches {kept added pin_shapes} {
  set joins 0
  set kept_nodes {}
  foreach path $kept {
    lappend kept_nodes {*}[path_nodes $path]
  }
  set added_count {}
  foreach path $added {
    foreach node [path_nodes $path] {
      dict incr added_count $node
    }
  }
  set connectors {}
  dict for {node count} $added_count {
    if {$count > 1 || [lsearch -exact $kept_nodes $node] >= 0 || [node_on_shapes $node $pin_shapes]} continue
    # A free end of the branch: on a kept segment, or near a kept point.
    set split 0
    for {set i 0} {$i < [llength $kept]} {incr i} {
      set segments [path_segments [lindex $kept $i]]
      if {[llength $segments] == 1 && [node_on_segment $node [lindex $segments 0]]} {
        set pieces [split_at [lindex $kept $i] $node]
        if {[llength $pieces]} {
          set kept [lreplace $kept $i $i {*}$pieces]
          lappend kept_nodes $node
          incr joins
          set split 1
          break
        }
      }
    }
    if {$split} continue
    lassign $node layer x y
    set best ""
    foreach other $kept_nodes {
      lassign $other other_layer ox oy
      if {$other_layer ne $layer} continue
      set gap [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $other
        set best_gap $gap
      }
    }
    if {$best eq "" || $best_gap > 0.5 * $::dbu} {
      continue
    }
    set layer_object [$::tech findLayer $layer]
    lassign $best - ox oy
    if {$ox == $x || $oy == $y} {
      lappend connectors [list [list $layer_object ROUTED NULL] [list point $x $y] [list point $ox $oy]]
    } else {
      lappend connectors [list [list $layer_object ROUTED NULL] [list point $x $y] [list point $ox $y]]
      lappend connectors [list [list $layer_object ROUTED NULL] [list point $ox $y] [list point $ox $oy]]
    }
    incr joins
  }
  return [list $kept [concat $added $connectors] $joins]
}

# BRANCH WIRES
# A new net takes the router's wire whole. A touched net keeps its own paths,
# in their order, and the branch paths follow them.
set top_level [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set open_pins 0
foreach branch $branches {
  lassign $branch kind name pins
  set net [$block findNet $name]
  set added {}
  foreach path $branch_wire($name) {
    lassign [lindex $path 0] layer_name type rule_name
    if {$rule_name ne ""} {
      error "$name: branch path with rule $rule_name"
    }
    set layer [$tech findLayer $layer_name]
    if {[$layer getRoutingLevel] > $top_level} {
      error "$name: branch path on $layer_name"
    }
    set items [list [list $layer $type NULL]]
    foreach item [lrange $path 1 end] {
      if {[lindex $item 0] eq "via"} {
        set via [$tech findVia [lindex $item 1]]
        if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
          error "$name: branch via [lindex $item 1]"
        }
        lappend items [list via $via]
      } else {
        lappend items $item
      }
    }
    lappend added $items
  }
  set kept [wire_paths $net]
  set pin_shapes {}
  foreach iterm [$net getITerms] {
    lappend pin_shapes {*}[iterm_shapes $iterm]
  }
  lassign [join_branches $kept $added $pin_shapes] kept added joins
  set paths [concat $kept $added]
  write_wire $net $paths

  # Every pin of the net must be joined to every other through the wire's
  # points: paths meet at shared points or where a point lies on a segment.
  set count [llength $paths]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  proc root {i} {
    upvar group group
    while {[lindex $group $i] != $i} {
      set i [lindex $group $i]
    }
    return $i
  }
  set nodes {}
  set segments {}
  foreach path $paths {
    lappend nodes [path_nodes $path]
    lappend segments [path_segments $path]
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set meet 0
      foreach node [lindex $nodes $i] {
        if {[lsearch -exact [lindex $nodes $j] $node] >= 0} {
          set meet 1
          break
        }
        foreach segment [lindex $segments $j] {
          if {[node_on_segment $node $segment]} {
            set meet 1
            break
          }
        }
        if {$meet} break
      }
      if {!$meet} {
        foreach node [lindex $nodes $j] {
          foreach segment [lindex $segments $i] {
            if {[node_on_segment $node $segment]} {
              set meet 1
              break
            }
          }
          if {$meet} break
        }
      }
      if {$meet} {
        lset group [root $i] [root $j]
      }
    }
  }
  set pin_groups {}
  foreach iterm [$net getITerms] {
    set shapes [iterm_shapes $iterm]
    set met ""
    for {set i 0} {$i < $count} {incr i} {
      foreach node [lindex $nodes $i] {
        if {[node_on_shapes $node $shapes]} {
          set met [root $i]
          break
        }
      }
      if {$met ne ""} break
    }
    if {$met eq ""} {
      puts $report "open: $name at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] meets no point of the wire"
      incr open_pins
    } else {
      dict set pin_groups $met 1
    }
  }
  if {[dict size $pin_groups] > 1} {
    puts $report "open: $name falls into [dict size $pin_groups] pieces"
    incr open_pins
  }
  puts $report [format "%-8s %-48s kept %3d paths, added %3d, joins %d" $kind $name [llength $kept] [llength $added] $joins]
}
puts $report "branch router violations $branch_violations, pins without a wire $open_pins"
close $report
if {$open_pins} {
  error "$open_pins pins without a wire, see $report_dir/eco_splice.txt"
}
write_db $build_dir/eco_routed.odb
