source flow/open.tcl
read_db $build_dir/4_1_global_place.odb
read_flow_constraints
source flow/parasitics.tcl
set_corner_parasitics slow
set_corner_parasitics fast
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $place_dont_use

# BROADCAST COPIES
source flow/clone.tcl
global_connect

# PORT BUFFERS
# Sign-off asks for a buffer at every port that switches. Without this step the
# register outputs and the inputs drove or met the ports directly wherever repair
# had not buffered the net anyway (r06: 116 ports, r07: 88, bist_rdata first).
# The clock ports feed the trunk's root buffer.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement

# TIMING REPAIR
# Paths are repaired to 0.3 ns above zero. The first clock tree spread the
# register clocks by about 0.45 ns at the slow corner, more than the 0.22 ns
# uncertainty holds, and setup loses more again at global routing.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $place_max_utilization
if {[remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place_setup_margin -max_utilization $place_max_utilization
  remove_buffer_chains
}

# SRAM PIN BUFFERS
# The SRAM pins' limits (0.595 ns and 64 fF at the slow corner) are the
# tightest in the design, and repair met them with drivers far from the macro:
# in r07 buf_2 cells 480 to 500 um away drove tone_banks[1] A_DIN[11] and
# channel_banks[0] A_BIST_DIN[44] to 0.63 and 0.70 ns once routed, and
# channel_banks[0] A_DOUT[32] drove 230 um to its register, 71 fF. A pin whose
# driver, or for an output whose farthest load, stands more than 100 um away
# gets a buffer beside it, so that the long wire hangs on a standard cell,
# where the estimated wire would take the pin past half of its limit or where
# setup needs it. r15 buffered every such pin (538), and bypassing them all
# left 53 over a limit or short of setup.
# For an output (A_DOUT) half the limit is 32 fF, which the estimated wire
# (0.194 fF/um x 1.12) reaches at sram_reach_um, 147 um. For an input it is
# 0.3 ns: a unit-strength driver gets there at about 45 fF and a buf_2 at about
# 90 fF, 200 and 400 um of wire, so the timer's slew at the pin decides, with
# the actual driver and the whole net.
set sram_pin_cap_limit 0.064
set sram_pin_slew_limit 0.595
set sram_reach_um [expr {0.5 * $sram_pin_cap_limit / ([lindex $signal_wire_rc 1] * [dict get $corner_cap_scale slow])}]
set sram_near_um 100.0
set block [ord::get_db_block]
set sram_buffers 0
set report [open $report_dir/place_sram_pins.txt w]
puts $report [format "%-52s %8s %8s %9s  %s" pin "far um" "slew ns" "slack ns" buffer]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    if {[llength [$net getBTerms]]} continue
    lassign [iterm_xy $iterm] pin_x pin_y
    set far 0.0
    set tied 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set master [[$other getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} continue
      if {[string match sg13g2_tie* [$master getName]]} {
        set tied 1
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lassign [iterm_xy $other] x0 y0
        set far [expr {max($far, abs($x0 - $pin_x) + abs($y0 - $pin_y))}]
      }
    }
    if {$tied || $far <= $sram_near_um} continue
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $pin_name]
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {[$iterm isOutputSignal]} {
      set loaded [expr {$far > $sram_reach_um}]
    } else {
      set loaded [expr {$slew > 0.5 * $sram_pin_slew_limit}]
    }
    set buffered [expr {$loaded || $slack < $place_setup_margin}]
    puts $report [format "%-52s %8.1f %8.3f %9.3f  %s" $pin_name $far $slew $slack [expr {$buffered ? "yes" : "no"}]]
    if {$buffered} {
      buffer_macro_pin $iterm sram_pin_buffer_[incr sram_buffers]
    }
  }
}
close $report
utl::info FLW 39 "Placed $sram_buffers buffers beside SRAM pins with far drivers or loads or short of slack."

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
source flow/path_classes.tcl
set report [open $report_dir/place_timing.txt w]
puts $report [format "%-14s %10s %10s" "corner" "WNS ns" "TNS ns"]
foreach corner {slow fast} {
  set side [expr {$corner eq "slow" ? "-max" : "-min"}]
  puts $report [format "%-14s %10.3f %10.3f" $corner \
    [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
}
puts $report ""
puts $report [format "%-22s %10s %8s  %s" "class" "slack ns" "paths" "worst endpoint"]
foreach {class from to} $path_classes {
  lassign [class_slack $from $to] slack count endpoint
  puts $report [format "%-22s %10s %8s  %s" $class $slack $count $endpoint]
}
close $report
report_checks -corner slow -path_delay max -group_path_count 50 -format end > $report_dir/place_endpoints.txt
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3 > $report_dir/place_worst_path.txt
foreach {class from to} $path_classes {
  class_report $class $from $to $report_dir/place_path_$class.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# SPARE CELLS
# Held against the floorplan, where they were placed.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set spare_places {}
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spare_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
odb::dbDatabase_destroy $floorplan_db
set report [open $report_dir/place_timing.txt a]
puts $report ""
puts $report [spare_status $block $spare_places]
close $report

write_db $build_dir/4_place.odb
