source flow/settings.tcl
source eco/wires.tcl
set_thread_count 4
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

# SCRATCH DESIGN
# The patched design is read from its DEF (the router stops on the ECO's
# database), and only the branches are routed here. Their wires go back to the
# database in the patch stage.
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
  read_lef $lef
}
read_def $build_dir/eco_patch.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $build_dir/eco_branches.tcl

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
set top_layer $::env(ECO_TOP_LAYER)
set top_level [layer_number $top_layer]

# WINDOW
# Nets that pass within 40 um of a branch pin hold their wires as fixed shapes.
set margin [expr {40 * $dbu}]
set xs {}
set ys {}
foreach branch $branches {
  lassign $branch kind name pins
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "window [format {%.1f %.1f %.1f %.1f} {*}[lmap v $window {expr {$v / double($dbu)}}]]"

proc in_window {x1 y1 x2 y2} {
  lassign $::window wx1 wy1 wx2 wy2
  return [expr {$x1 <= $wx2 && $x2 >= $wx1 && $y1 <= $wy2 && $y2 >= $wy1}]
}

# A net's wire as special wires, so that the router keeps off it and leaves it.
proc hold_shapes {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
}

# HELD NETS
set branch_names [lmap branch $branches {lindex $branch 1}]
set held 0
set dropped 0
set reach [expr {30 * $dbu}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $branch_names} continue
  set wire [$net getWire]
  set shapes {}
  if {$wire ne "NULL"} {
    # Pins far from the window leave the wire out without reading it.
    set box [$net getTermBBox]
    if {[in_window [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]} {
      set shapes [wire_shapes $wire]
    }
    odb::dbWire_destroy $wire
  }
  set near 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      set near [in_window $x $y $x $y]
    } else {
      set near [in_window {*}[lrange $shape 2 5]]
    }
    if {$near} break
  }
  $net setSpecial
  if {$near} {
    hold_shapes $net $shapes
    incr held
  } else {
    incr dropped
  }
}
puts "held $held nets in the window, $dropped outside"

# Cells away from the window only slow the router's pin access down, and no
# branch comes near them.
set removed_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts "left out $removed_cells cells away from the window"

# TOUCHED NETS
# A touched net routes from its new pins to an anchor: a pin of its own whose
# shapes are the net's metal on the routing layers. Its cuts and the metal above
# stay as fixed shapes of a held net, and its old pins leave it here.
set anchor_count 0
foreach branch $branches {
  lassign $branch kind name pins
  if {$kind ne "touched"} continue
  set net [$block findNet $name]
  set new_pins {}
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    lappend new_pins [[$block findInst $inst_name] findITerm $pin_name]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "$name has no wire left and is routed whole"
    continue
  }
  set shapes [wire_shapes $wire]
  odb::dbWire_destroy $wire
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_pins} {
      $iterm disconnect
    }
  }
  set holder [odb::dbNet_create $block eco_hold_[incr anchor_count]]
  $holder setSpecial
  set held_shapes {}
  set bterm [odb::dbBTerm_create $net eco_anchor_$anchor_count]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set boxes 0
  set metal {}
  foreach shape $shapes {
    if {[lindex $shape 0] ne "via"} {
      lappend metal $shape
      continue
    }
    # A via's enclosures join the anchor and its cut stays held.
    lassign $shape - via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set rect [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      if {[$layer getType] eq "ROUTING"} {
        lappend metal [list metal {*}$rect]
      } else {
        lappend held_shapes [list metal {*}$rect]
      }
    }
  }
  foreach shape $metal {
    lassign $shape - layer x1 y1 x2 y2
    if {[$layer getRoutingLevel] > $top_level} {
      lappend held_shapes $shape
      continue
    }
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    incr boxes
  }
  $bpin setPlacementStatus FIRM
  hold_shapes $holder $held_shapes
  puts "anchor of $name: $boxes shapes, [llength $held_shapes] held, [llength $new_pins] new pins"
}

# ROUTE
set_routing_layers -signal Metal1-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
global_route -guide_file $build_dir/eco_branches.guide -verbose
detailed_route -droute_end_iter 64 -or_seed 7 -verbose 1 \
  -output_drc $report_dir/eco_branch_drc.rpt
set violations [detailed_route_num_drvs]

# Every branch shape must lie in the window, where the other nets were held.
foreach name $branch_names {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      set box [list $x $y $x $y]
    } else {
      set box [lrange $shape 2 5]
    }
    if {![in_window {*}$box]} {
      error "$name: branch shape at [lmap v $box {expr {$v / double($dbu)}}] lies outside the window"
    }
  }
}

# WIRES
set out [open $build_dir/eco_branch_wires.tcl w]
foreach name $branch_names {
  set net [$block findNet $name]
  set paths {}
  foreach path [wire_paths $net] {
    lassign [lindex $path 0] layer type rule
    set items [list [list [$layer getName] $type [expr {$rule eq "NULL" ? "" : [$rule getName]}]]]
    foreach item [lrange $path 1 end] {
      if {[lindex $item 0] eq "via"} {
        lappend items [list via [[lindex $item 1] getName]]
      } else {
        lappend items $item
      }
    }
    lappend paths $items
  }
  puts $out [list set branch_wire($name) $paths]
}
puts $out [list set branch_violations $violations]
close $out
puts "branch router violations $violations"
if {$violations} {
  error "the branch router left $violations violations, see $report_dir/eco_branch_drc.rpt"
}
