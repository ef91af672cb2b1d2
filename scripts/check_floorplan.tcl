source flow/settings.tcl
source flow/scan.tcl

# On a routed database the chains also pass through the hold repair's delay
# cells, so the loads of a net are seen through those as well as buffers.
proc net_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# TARGETS
set target_utilization 54.0
set macro_rows {
  north R0 {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
  south MX {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_sides {
  west  {s_tone_*}
  east  {m_out_*}
  south {core_clk core_rst_n reg_* scan_* test_mode bist_*}
}

# FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $target_utilization) > 0.5} {
  fail [format "floorplan utilization %.2f%%, target %.0f%%" $utilization $target_utilization]
} else {
  pass [format "floorplan utilization %.2f%%" $utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 1.5 || $aspect > 1.7} {
  fail [format "core aspect %.2f, not about 1.6 east-west" $aspect]
} else {
  pass [format "core %.1f x %.1f um, aspect %.2f" [um [$core dx]] [um [$core dy]] $aspect]
}
set spare_places {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spare_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
odb::dbDatabase_destroy $floorplan_db

# PLACED DESIGN
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_of {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name orientation $orient, only R0 and MX are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 5} {
      fail "$name is off the 5 nm manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box yMax] >= [$core yMax] - round($row_height * $dbu)} {
    dict lappend row_of north $inst
  } elseif {abs([um [$box yMin]] - [um [$core yMin]] - 70.0) <= $row_height} {
    dict lappend row_of south $inst
  } else {
    fail "$name is in neither macro row"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach {row orient masters} $macro_rows {
  set placed {}
  if {[dict exists $row_of $row]} {
    foreach inst [dict get $row_of $row] {
      lappend placed [list [[$inst getBBox] xMin] $inst]
    }
  }
  set placed [lsort -integer -index 0 $placed]
  set found {}
  foreach item $placed {
    lappend found [[[lindex $item 1] getMaster] getName]
  }
  if {$found ne $masters} {
    fail "$row row holds {$found} west to east, expected {$masters}"
    continue
  }
  set previous ""
  foreach item $placed {
    set inst [lindex $item 1]
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] in the $row row is [$inst getOrient], expected $orient"
    }
    if {$previous eq ""} {
      if {[um [expr {[[$inst getBBox] xMin] - [$core xMin]}]] > 30.0} {
        fail "$row row starts [format %.1f [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]] um from the west edge"
      }
    } else {
      set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$gap < 20.0} {
        fail [format "%s row gap %.2f um before %s, at least 20" $row $gap [$inst getName]]
      }
    }
    set previous $inst
  }
  pass "$row row: [join $found {, }] in $orient"
}

# KEEP-OUTS
set halos {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "[$inst getName] has no halo"
    continue
  }
  if {[um [$halo xMin]] < $macro_halo_sides - 0.01 || [um [$halo xMax]] < $macro_halo_sides - 0.01 ||
      [um [$halo yMin]] < $macro_halo_pins - 0.01 || [um [$halo yMax]] < $macro_halo_pins - 0.01} {
    fail "[$inst getName] halo is smaller than $macro_halo_sides um at the sides or $macro_halo_pins um at the edges"
  }
  set box [$inst getBBox]
  lappend halos [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      if {$intruders < 5} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells in macro keep-outs"
} else {
  pass "no cell in a macro keep-out"
}

# PINS
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set layers {}
  set box ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      set box $shape
    }
  }
  if {$box eq ""} {
    fail "pin $name has no shape"
    continue
  }
  if {$supply} {
    if {[lsort -unique $layers] ne "TopMetal1"} {
      fail "supply pin $name on [lsort -unique $layers], expected TopMetal1"
    }
    continue
  }
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set expected ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    if {$misplaced < 5} {
      fail "pin $name on the '$side' edge, expected $expected"
    }
    incr misplaced
  }
  set allowed [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {[lsort -unique $layers] ne $allowed} {
    fail "pin $name on [lsort -unique $layers], expected $allowed"
  }
  if {$name in {core_clk core_rst_n} && [um [expr {[$box xMax] - [$die xMin]}]] > 60.0} {
    fail "pin $name is [format %.1f [um [expr {[$box xMax] - [$die xMin]}]]] um from the south-west corner"
  }
}
if {$misplaced} {
  fail "$misplaced pins on the wrong edge"
} else {
  pass "pins on their edges and layers"
}

# SCAN CHAINS
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flop_of $master] || [string match sg13g2_dfrbp* $master]} {
    incr plain
    if {$plain <= 5} {
      fail "[$inst getName] is a plain flop ($master)"
    }
  }
  if {[is_scan_flop $inst] && ![is_spare_flop $inst]} {
    dict set flops [$inst getName] $inst
  }
}
if {$plain} {
  fail "$plain flops without scan"
}
set enabled {}
foreach load [net_loads [$block findNet scan_en]] {
  if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
    dict set enabled [[$load getInst] getName] 1
  }
}
set unenabled 0
foreach {name inst} $flops {
  if {![dict exists $enabled $name]} {
    incr unenabled
    if {$unenabled <= 5} {
      fail "$name SCE is not driven from scan_en"
    }
  }
}
if {$unenabled} {
  fail "$unenabled scan flops without scan_en"
} else {
  pass "every scan flop enabled from scan_en"
}
set chained {}
set chain_count [expr {$core_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain < $core_chains ? "core_clk" : "reg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set broken 0
  set expected_next ""
  while {1} {
    set next ""
    set reached_out 0
    foreach load [net_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set reached_out 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SCD" && [is_scan_flop [$load getInst]]} {
        if {$next ne ""} {
          fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
          set broken 1
        }
        set next [$load getInst]
      }
    }
    if {$reached_out && $next eq ""} break
    if {$next eq "" || $broken} {
      fail "chain $chain breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
      set broken 1
      break
    }
    if {$last ne "" && $expected_next ne "" && $next ne $expected_next} {
      fail "synchronizer first stage [$last getName] is followed by [$next getName] in chain $chain, not by its second stage"
    }
    if {[dict exists $chained [$next getName]]} {
      fail "[$next getName] is in two chains or a loop"
      set broken 1
      break
    }
    dict set chained [$next getName] $chain
    set clock [flop_clock_port $next]
    if {$clock ne $domain} {
      fail "chain $chain ($domain) holds [$next getName] on '$clock'"
    }
    set expected_next [second_stage_of $next $clock]
    set last $next
    set net [[$next findITerm Q] getNet]
    incr length
  }
  # The last flop's Q reaches scan_out, so second_stage_of no longer finds its
  # pair there and the first stage itself is tested.
  if {!$broken && ($expected_next ne "" || ($last ne "" && [is_first_stage $last [flop_clock_port $last]]))} {
    fail "chain $chain ends on synchronizer first stage [$last getName]"
  }
  if {!$broken} {
    pass "chain $chain on $domain: $length flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
set unchained [expr {[dict size $flops] - [dict size $chained]}]
if {$unchained} {
  set listed 0
  foreach {name inst} $flops {
    if {![dict exists $chained $name] && [incr listed] <= 5} {
      fail "$name is a scan flop in no chain"
    }
  }
  fail "$unchained scan flops in no chain"
} else {
  pass "all [dict size $flops] scan flops in chains"
}

# SPARE CELLS
# Regions follow from the macro rows. A group belongs to the region that holds
# its centre.
set rows_west [$core xMax]
set rows_east [$core xMin]
set south_bottom [$core yMax]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  set rows_west [expr {min($rows_west, [$box xMin])}]
  set rows_east [expr {max($rows_east, [$box xMax])}]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
proc region_of {x y} {
  if {$x > $::rows_east} {
    return east
  } elseif {$y < $::south_bottom} {
    return south
  } elseif {$x < $::rows_west} {
    return west
  } elseif {$y > $::south_top && $y < $::north_bottom} {
    return band
  }
  return ""
}

proc content {counts} {
  set items {}
  dict for {key count} $counts {
    lappend items "$count $key"
  }
  return [join [lsort $items] {, }]
}
set expected {}
foreach {kind master count} $spare_cells {
  dict incr expected "$kind $master" $count
}
set expected [content $expected]
set groups {}
set spare_area 0.0
set spare_total 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_([a-z]+)_([0-9]+)_([a-z]+)_[0-9]+$} [$inst getName] -> region index kind]} continue
  dict lappend groups ${region}_$index $inst
  set spare_area [expr {$spare_area + $area}]
  incr spare_total
}
# Spares that an ECO took into use are named in a committed list, one per
# line. Those must be in use, and every other spare must still be tied.
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set list_file [open $::env(SPARES_USED)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      dict set used_spares $line 1
    }
  }
  close $list_file
}
set damaged 0
proc spare_fail {message} {
  if {[incr ::damaged] <= 5} {
    fail $message
  }
}
set group_centres {}
set region_groups {}
dict for {group insts} $groups {
  set found {}
  set xs {}
  set ys {}
  foreach inst $insts {
    set name [$inst getName]
    regexp {^spare_[a-z]+_[0-9]+_([a-z]+)_[0-9]+$} $name -> kind
    set master [[$inst getMaster] getName]
    if {$kind ni {tielo tiehi}} {
      dict incr found "$kind $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      spare_fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![dict exists $spare_places $name]} {
      spare_fail "$name was not placed at the floorplan"
    } elseif {[dict get $spare_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      spare_fail "$name moved from [dict get $spare_places $name] to [list {*}[$inst getLocation] [$inst getOrient]]"
    }
    if {[dict exists $used_spares $name]} {
      dict set used_spares $name found
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$pin ne "Q_N" && ($net eq "NULL" || ![llength [net_loads $net]])} {
            spare_fail "$name is listed as used but its output $pin drives nothing"
          }
          continue
        }
        if {$net eq "NULL"} {
          spare_fail "$name is listed as used but its input $pin is open"
          continue
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match spare_${group}_tie* [[$other getInst] getName]]} {
            spare_fail "$name is listed as used but its input $pin is still tied"
          }
        }
      }
      if {$kind eq "flop"} {
        if {[flop_clock_port $inst] ne "core_clk"} {
          spare_fail "$name is listed as used but its clock comes from '[flop_clock_port $inst]'"
        }
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [lsearch -exact [net_loads [[$block findBTerm scan_en] getNet]] [$inst findITerm SCE]] < 0} {
          spare_fail "$name is listed as used but SCE is not on scan_en"
        }
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
          spare_fail "$name supply pin $pin is not on a [string tolower [$mterm getSigType]] net"
        }
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind in {tielo tiehi}} {
          if {$net eq "NULL"} {
            spare_fail "$name output $pin drives nothing"
          }
        } elseif {$net ne "NULL" && [llength [net_loads $net]]} {
          spare_fail "$name output $pin has a load"
        }
        continue
      }
      set tie [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}]
      set level [expr {$pin eq "RESET_B" ? "high" : "low"}]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![string match spare_${group}_${tie}_* $driver]} {
        spare_fail "$name input $pin is not tied $level in its group"
      }
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[content $found] ne $expected} {
    spare_fail "spare group $group holds [content $found], expected $expected"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  regexp {^([a-z]+)_} $group -> named
  set region [region_of $x $y]
  if {$region ne $named} {
    spare_fail [format "spare group %s lies in the '%s' region at %.1f %.1f" $group $region [um $x] [um $y]]
  }
  dict lappend region_groups $region $group
  lappend group_centres [list $x $y]
}
foreach region $spare_regions {
  if {![dict exists $region_groups $region]} {
    fail "no spare group in the $region region"
  }
}
dict for {name state} $used_spares {
  if {$state ne "found"} {
    spare_fail "$name is listed as used but is no spare of the layout"
  }
}
if {$damaged} {
  fail "$damaged faults in spare cells"
}

# Every cell within reach of a group, judged on a grid of 10 um bins.
set bin [expr {round(10.0 * $dbu)}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict set bins "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]" 1
}
set farthest 0.0
set far_bin ""
foreach key [dict keys $bins] {
  lassign $key bx by
  set x [expr {($bx + 0.5) * $bin}]
  set y [expr {($by + 0.5) * $bin}]
  set nearest inf
  foreach centre $group_centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_bin [list [um $x] [um $y]]
  }
}
set farthest [um $farthest]
if {$farthest > $spare_reach} {
  fail [format "cells at %.0f %.0f lie %.1f um from the nearest spare group, over %.0f" {*}$far_bin $farthest $spare_reach]
}
if {!$damaged && [dict size $region_groups] == [llength $spare_regions] && $farthest <= $spare_reach} {
  set counts {}
  foreach region $spare_regions {
    lappend counts "[llength [dict get $region_groups $region]] $region"
  }
  pass [format "spares: %d groups (%s), %d cells, %.1f um2 (%.2f%% of cell area), fixed, %d in use as listed and the rest tied, every cell within %.1f um" \
    [dict size $groups] [join $counts {, }] $spare_total $spare_area [expr {100 * $spare_area / $cell_area}] [dict size $used_spares] $farthest]
}

# Sites beside the register file stay free: the hard blockage in the south
# channel holds no cell. The blockage goes before fill, so a final database is
# not judged here.
set reserves 0
if {[info exists ::env(RESERVED_SITES)] && !$::env(RESERVED_SITES)} {
  puts "note reserved sites not judged: PLACED_DB is a final database, whose fill takes them"
  set reserves -1
}
foreach blockage [expr {$reserves < 0 ? {} : [$block getBlockages]}] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box yMax] > $south_bottom} continue
  incr reserves
  set inside 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      incr inside
    }
  }
  set rows [expr {round(double([$box getDY]) / round($row_height * $dbu))}]
  if {$inside} {
    fail [format "%d cells in the reserved sites at %.1f %.1f" $inside [um [$box xMin]] [um [$box yMin]]]
  } elseif {$rows < $spare_reserve_rows || [um [$box getDX]] < $spare_reserve_width - $site_width} {
    fail [format "reserved sites %.1f x %.1f um, expected %d rows by %.0f um" [um [$box getDX]] [um [$box getDY]] $spare_reserve_rows $spare_reserve_width]
  } else {
    pass [format "reserved sites %.1f x %.1f um (%d rows) at %.1f %.1f hold no cell" [um [$box getDX]] [um [$box getDY]] $rows [um [$box xMin]] [um [$box yMin]]]
  }
}
if {$reserves == 0} {
  fail "no reserved sites in the south channel"
}

# ROUTING LAYERS
if {$max_routing_layer ne "Metal5" || [lsearch $signal_layers $min_routing_layer] < 0} {
  fail "routing layers $min_routing_layer to $max_routing_layer, expected within Metal1 to Metal5"
}
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {Metal1 Metal4 Metal5 TopMetal1}} {
          incr high
          if {$high <= 5} {
            fail "supply [$net getName] has a shape on $layer"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {$layer ni $signal_layers} {
      incr high
      if {$high <= 5} {
        fail "net [$net getName] is routed on $layer"
      }
      break
    }
  }
}
if {!$high} {
  pass "signals within Metal1 to Metal5, supplies on Metal1 to TopMetal1, nothing on TopMetal2"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
