set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Centres of the equal parts of low..high, none longer than pitch.
proc spread {low high pitch} {
  set count [expr {max(1, int(ceil(($high - $low) / $pitch - 1e-6)))}]
  set step [expr {($high - $low) / $count}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [expr {$low + ($i + 0.5) * $step}]
  }
  return $centres
}

# MACRO ROWS AND CORE
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set rows_east $core_left
set south_bottom $core_top
set south_top $core_bottom
set north_bottom $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set rows_east [expr {max($rows_east, [microns [$box xMax]])}]
  if {[microns [$box yMin]] < ($core_bottom + $core_top) / 2} {
    set south_bottom [expr {min($south_bottom, [microns [$box yMin]])}]
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  }
}
set band_low [expr {$south_top + $macro_halo_pins}]
set band_high [expr {$north_bottom - $macro_halo_pins}]
set channel_high [expr {$south_bottom - $macro_halo_pins}]
set column_left [expr {$rows_east + $macro_halo_sides}]

# GROUP LAYOUT
# One layout serves every group: cells widest first into rows of at most
# spare_group_width, two sites apart so that the placer's padding is met.
set low_loads 0
set high_loads 0
set members {}
foreach {kind master count} $spare_cells {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spare master $master not found"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members $kind $cell
    foreach mterm [$cell getMTerms] {
      if {[$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "RESET_B"} {
        incr high_loads
      } else {
        incr low_loads
      }
    }
  }
}
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
for {set i 0} {$i < int(ceil(double($low_loads) / $spare_tie_loads))} {incr i} {
  lappend members tielo $tie_low_master
}
for {set i 0} {$i < int(ceil(double($high_loads) / $spare_tie_loads))} {incr i} {
  lappend members tiehi $tie_high_master
}

set gap [expr {2 * round($site_width * $dbu)}]
set row_limit [expr {round($spare_group_width * $dbu)}]
set by_width {}
set serial 0
foreach {kind cell} $members {
  lappend by_width [list [$cell getWidth] [incr serial] $kind $cell]
}
set row_fill {}
set layout {}
foreach item [lsort -integer -decreasing -index 0 $by_width] {
  lassign $item width serial kind cell
  set row 0
  while {$row < [llength $row_fill] && [lindex $row_fill $row] + $width > $row_limit} {
    incr row
  }
  if {$row == [llength $row_fill]} {
    lappend row_fill 0
  }
  lappend layout [list $serial $kind $cell [lindex $row_fill $row] $row]
  lset row_fill $row [expr {[lindex $row_fill $row] + $width + $gap}]
}
set layout [lsort -integer -index 0 $layout]
set group_rows [llength $row_fill]
set group_height [expr {$group_rows * $row_height}]

# FREE SITES BESIDE THE REGISTER FILE
# ECO 1 found no free run of sites in the register file's strip for its new
# flops. A hard blockage centred under the register port's pins keeps a few
# rows empty through placement, the tree and repair. Fill takes it in the end,
# and the next ECO removes that fill.
set pin_xs {}
foreach bterm [$block getBTerms] {
  if {![string match reg_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend pin_xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {![llength $pin_xs]} {
  error "no register port pins placed"
}
set reserve_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set reserve_left [expr {$core_left + round(($reserve_x - $spare_reserve_width / 2 - $core_left) / $site_width) * $site_width}]
set reserve_right [expr {$reserve_left + round($spare_reserve_width / $site_width) * $site_width}]
set reserve_bottom [expr {$core_bottom + round((($core_bottom + $channel_high) / 2 - $core_bottom - $spare_reserve_rows * $row_height / 2) / $row_height) * $row_height}]
set reserve_top [expr {$reserve_bottom + $spare_reserve_rows * $row_height}]
odb::dbBlockage_create $block [expr {round($reserve_left * $dbu)}] [expr {round($reserve_bottom * $dbu)}] \
  [expr {round($reserve_right * $dbu)}] [expr {round($reserve_top * $dbu)}]

# GROUP CENTRES
# A square pitch of reach times the square root of two leaves no point of a
# region further than the reach from a group.
set pitch [expr {$spare_reach * sqrt(2)}]
set group_half [expr {$spare_group_width / 2}]
set centres {}
foreach x [spread $core_left [expr {$rows_east + $macro_halo_sides}] $pitch] {
  foreach y [spread $band_low $band_high $pitch] {
    lappend centres band $x $y
  }
}
set channel_y [expr {($core_bottom + $channel_high) / 2}]
set clearance [expr {$group_half + 4 * $site_width}]
foreach x [spread $core_left $rows_east $pitch] {
  if {abs($x - ($reserve_left + $reserve_right) / 2) < ($reserve_right - $reserve_left) / 2 + $clearance} {
    if {$x < ($reserve_left + $reserve_right) / 2 && $reserve_left - 2 * $clearance > $core_left} {
      set x [expr {$reserve_left - $clearance}]
    } else {
      set x [expr {$reserve_right + $clearance}]
    }
  }
  lappend centres south $x $channel_y
}
foreach y [spread $core_bottom $core_top $pitch] {
  lappend centres east [expr {($column_left + $core_right) / 2}] $y
}
# The intake sits at the band's west end, by the tone pins. Its groups lie
# against the core's west edge, at the band's middle and at both ends.
set west_group_x [expr {$core_left + $group_half + 2 * $site_width}]
set west_reach [expr {$group_height / 2 + $row_height}]
foreach y [list [expr {$band_low + $west_reach}] [expr {($band_low + $band_high) / 2}] [expr {$band_high - $west_reach}]] {
  lappend centres west $west_group_x $y
}

# ROWS BY HEIGHT
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLY NETS
# global_connect skips dont_touch cells, so the spares' supply pins are joined
# here. The grid stage finds the nets by name.
set supply_net {}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  dict set supply_net $type $net
}

# CREATE AND PLACE
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set index_of {}
set spare_count 0
set spare_area {}
foreach {region x y} $centres {
  set index [expr {[dict exists $index_of $region] ? [dict get $index_of $region] : 0}]
  dict set index_of $region [expr {$index + 1}]
  set group spare_${region}_$index
  set left [expr {[$core xMin] + round(($x - $group_half - $core_left) / $site_width) * $site_step}]
  set bottom [expr {[$core yMin] + round(($y - $group_height / 2 - $core_bottom) / $row_height) * $row_step}]
  foreach box $blockages {
    lassign $box x1 y1 x2 y2
    if {$left < $x2 && $x1 < $left + $row_limit && $bottom < $y2 && $y1 < $bottom + $group_rows * $row_step} {
      error "$group at [format {%.2f %.2f} [microns $left] [microns $bottom]] overlaps a placement blockage"
    }
  }

  set kind_count {}
  set insts {}
  foreach item $layout {
    lassign $item serial kind cell offset row
    set number [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
    dict set kind_count $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block $cell ${group}_${kind}_$number]
    set inst_x [expr {$left + $offset}]
    set inst_y [expr {$bottom + $row * $row_step}]
    set orient ""
    if {[dict exists $rows_at $inst_y]} {
      foreach piece [dict get $rows_at $inst_y] {
        lassign $piece x1 x2 piece_orient
        if {$x1 <= $inst_x && $inst_x + [$cell getWidth] <= $x2} {
          set orient $piece_orient
        }
      }
    }
    if {$orient eq ""} {
      error "no row under [$inst getName] at [format {%.2f %.2f} [microns $inst_x] [microns $inst_y]]"
    }
    $inst setOrient $orient
    $inst setLocation $inst_x $inst_y
    $inst setPlacementStatus FIRM
    lappend insts $kind $inst
    incr spare_count
    dict set spare_area $region [expr {([dict exists $spare_area $region] ? [dict get $spare_area $region] : 0.0) + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  }

  # Ties of the group, each on at most spare_tie_loads pins. The ties and their
  # nets are kept from repair_tie_fanout, which would otherwise replace them by
  # one tie beside each pin.
  set low_pins {}
  set high_pins {}
  set low_ties {}
  set high_ties {}
  foreach {kind inst} $insts {
    switch $kind {
      tielo { lappend low_ties $inst }
      tiehi { lappend high_ties $inst }
      default {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
          if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend high_pins $iterm
          } else {
            lappend low_pins $iterm
          }
        }
      }
    }
  }
  foreach {ties pins level port} [list $low_ties $low_pins low [lindex $tie_low 1] $high_ties $high_pins high [lindex $tie_high 1]] {
    for {set i 0} {$i < [llength $ties]} {incr i} {
      set net [odb::dbNet_create $block ${group}_${level}_$i]
      [[lindex $ties $i] findITerm $port] connect $net
      foreach iterm [lrange $pins [expr {$i * $spare_tie_loads}] [expr {($i + 1) * $spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch true
    }
  }
  foreach {kind inst} $insts {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supply_net $type]} {
        $iterm connect [dict get $supply_net $type]
      }
    }
    $inst setDoNotTouch true
  }
}
utl::info FLW 40 "Placed $spare_count spare cells in [expr {[llength $centres] / 3}] groups."
