source flow/open.tcl
source flow/scan.tcl

read_verilog $build_dir/1_synth.v
link_design pnce
read_constraints constraints/pnce_func.sdc

# ABC BUFFERS
remove_buffers

# SCAN FLOPS
replace_scan_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Fixed at the RTL freeze, so the macro rows are only checked against it.
proc row_length {slots} {
  set length 0.0
  foreach {pattern master} $slots {
    set cell [[ord::get_db] findMaster $master]
    set length [expr {$length + double([$cell getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  return $length
}
set row_length [expr {max([row_length $north_row], [row_length $south_row])}]
set minimum_width [expr {2 * $row_west_margin + $row_length + 2 * $row_gap_min}]
if {$core_width < $minimum_width} {
  error "core width $core_width um is below the macro rows' [format %.2f $minimum_width] um"
}

# Rows start on the die's row grid, so the south margin is rounded up to a row.
set core_south [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_south + $core_height + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_south [expr {$core_margin + $core_width}] [expr {$core_south + $core_height}]]

# The rows snap the core to the site grid, so the placed core is read back.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, which the kit's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACRO ROWS
# Both rows start near the west edge. Room beyond the east column widens the
# gaps, which carry the wires between the band and the south channel.
set east_room [expr {$core_width - $row_west_margin - $row_length - 2 * $row_gap_min}]
set row_gap [expr {$row_gap_min + max(0.0, ($east_room - $east_column) / 2)}]
set row_gap [expr {floor($row_gap / $site_width) * $site_width}]

proc place_row {slots y orientation gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$::core_x + $::row_west_margin}]
  foreach {pattern master} $slots {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro slot $pattern of $master matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set halo_pins [expr {round($::macro_halo_pins * $dbu)}]
    set halo_sides [expr {round($::macro_halo_sides * $dbu)}]
    odb::dbBox_create $inst $halo_sides $halo_pins $halo_sides $halo_pins
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $gap}]
  }
}

set macro_height [expr {double([[[ord::get_db] findMaster [lindex $north_row 1]] getHeight]) / $dbu}]
set north_y [expr {$core_y + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set south_y [expr {$core_y + round($south_channel / $row_height) * $row_height}]
place_row $north_row $north_y R0 $row_gap
place_row $south_row $south_y MX $row_gap

# KEEP-OUTS
# Rows are cut around each macro by its halo, and stubs narrower than 12 um in
# the gaps are dropped.
cut_rows -halo_width_x $macro_halo_sides -halo_width_y $macro_halo_pins -row_min_width 12

# A row piece between two macros that is narrower than the TopMetal1 pitch may
# be crossed by no strap of one net, which leaves its rail floating. Such pieces
# are removed, and the gap keeps only its wires.
set core_box [$block getCoreArea]
set shortest_row [expr {round(($topmetal1_pitch + $topmetal1_width) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core_box xMin] && [$box xMax] < [$core_box xMax] && [$box dx] < $shortest_row} {
    odb::dbRow_destroy $row
  }
}

# GAP BLOCKAGES
# The gaps carry the wires between the band and the south channel. Soft
# blockages keep the global placer from filling them, which would crowd the
# routing at their mouths.
proc block_gaps {slots y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach {pattern master} $slots {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
      }
    }
  }
  set edges [lsort -integer -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set x1 [lindex $edges [expr {$i - 1}] 1]
    set x2 [lindex $edges $i 0]
    set top [lindex $edges $i 2]
    set blockage [odb::dbBlockage_create $block $x1 [expr {round($y * $dbu)}] $x2 $top]
    $blockage setSoft
  }
}
block_gaps $north_row $north_y
block_gaps $south_row $south_y

# PINS
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set band_low [expr {$south_y + $macro_height + $macro_halo_pins}]
set band_high [expr {$north_y - $macro_halo_pins}]
set band_middle [expr {($band_low + $band_high) / 2}]
set west_x [expr {$core_x + $row_west_margin}]

set tone_pins [concat [bus s_tone_tdata 32] s_tone_tvalid s_tone_tlast s_tone_tready]
set result_pins [concat [bus m_out_tdata 48] m_out_tvalid m_out_tlast m_out_tready]
set clock_pins {core_clk core_rst_n}
set register_pins [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr 6] [bus reg_wdata 16] reg_ack [bus reg_rdata 16]]
set scan_pins [concat test_mode scan_en [bus scan_in 9] [bus scan_out 9]]
set bist_pins [concat bist_en [bus bist_sel 3] bist_men bist_wen bist_ren [bus bist_addr 8] [bus bist_wdata 48] [bus bist_rdata 48]]

proc span {low high} {
  return "[format %.2f $low]-[format %.2f $high]"
}
set_io_pin_constraint -group -order -pin_names $tone_pins \
  -region left:[span [expr {$band_middle - 100}] [expr {$band_middle + 100}]]
set_io_pin_constraint -group -order -pin_names $result_pins \
  -region right:[span [expr {$band_middle - 100}] [expr {$band_middle + 100}]]
set_io_pin_constraint -group -order -pin_names $clock_pins \
  -region bottom:[span $core_x $west_x]
set_io_pin_constraint -group -order -pin_names $register_pins \
  -region bottom:[span $west_x [expr {$west_x + 160}]]
set_io_pin_constraint -group -order -pin_names $scan_pins \
  -region bottom:[span [expr {$west_x + 160}] [expr {$west_x + 260}]]
set_io_pin_constraint -group -order -pin_names $bist_pins \
  -region bottom:[span [expr {$west_x + 260}] [expr {$core_x + $core_width - $east_column}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# SPARE CELLS
source flow/spares.tcl

# CORE SIZE
# The outline is fixed, so the areas only give the starting utilization,
# spare cells included.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set spare_total [tcl::mathop::+ {*}[dict values $spare_area]]

# REPORT
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %10.1f" "cell area um2" $cell_area]
puts $report [format "%-28s %10.1f" "macro area um2" $macro_area]
puts $report [format "%-28s %10.2f x %.2f" "core um" $core_width $core_height]
puts $report [format "%-28s %10.2f x %.2f" "die um" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $report [format "%-28s %10.2f" "aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %10.2f (target %.0f)" "utilization %" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $core_utilization}]]
puts $report [format "%-28s %10.2f" "utilization without spares %" [expr {100 * ($cell_area - $spare_total + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10.2f" "row gap um" $row_gap]
puts $report [format "%-28s %10.2f" "east column um" [expr {$core_width - $row_west_margin - $row_length - 2 * $row_gap}]]
puts $report [format "%-28s %10.2f" "band height um" [expr {$band_high - $band_low}]]
foreach region $spare_regions {
  puts $report [format "%-28s %10.1f in %d groups" "spare area $region um2" [dict get $spare_area $region] [dict get $index_of $region]]
}
puts $report [format "%-28s %10.1f (%d cells)" "spare area um2" $spare_total $spare_count]
puts $report [format "%-28s %10s %.2f %.2f %.2f %.2f (%d rows, %.1f um2)" "reserved sites um" "" \
  $reserve_left $reserve_bottom $reserve_right $reserve_top $spare_reserve_rows \
  [expr {($reserve_right - $reserve_left) * ($reserve_top - $reserve_bottom)}]]
puts $report [spare_status $block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  puts $report [format "%-28s %-32s %s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

write_db $build_dir/2_floorplan.odb
