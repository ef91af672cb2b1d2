# ROUTE_STAGE=global reads 5_cts.odb and writes 6_groute.odb, ROUTE_STAGE=detail
# continues from there to 7_route.odb.
source flow/open.tcl
set_thread_count 4
set stage $::env(ROUTE_STAGE)
read_db $build_dir/[dict get {global 5_cts.odb detail 6_groute.odb} $stage]
set ::clock_tree_built 1
read_flow_constraints
source flow/parasitics.tcl
set_corner_parasitics slow
set_corner_parasitics fast
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
set_dont_use $place_dont_use

# Metal2 carries most pin escapes and crowds first, so it gives up the most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc timing_summary {file title} {
  set report [open $file a]
  puts $report $title
  foreach corner {slow fast} {
    puts $report [format "  %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $report
}

if {$stage eq "global"} {
  file delete $report_dir/groute_timing.txt

  # GLOBAL ROUTE
  # An overflow stops the stage, and the congested database is kept for
  # inspection under another name.
  pin_access
  if {[catch {
    global_route -guide_file $build_dir/route.guide \
      -congestion_report_file $report_dir/groute_congestion.rpt -verbose
  } message]} {
    write_db $build_dir/6_groute_failed.odb
    error "global route: $message"
  }
  estimate_parasitics -global_routing
  timing_summary $report_dir/groute_timing.txt "after global route"

  # REPAIR
  # The margins cover the gap between the global-route estimate and sign-off's
  # extraction on the SRAM pins: r06 met 0.595 ns and 64 fF here and came out
  # at 74.8 fF on channel_banks[1] A_DOUT[3] once routed.
  repair_design -slew_margin 10 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  if {[remove_buffer_chains]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    remove_buffer_chains
    estimate_parasitics -global_routing
  }
  # A hold margin of 0.03 ns left a 0.026 ns miss at the extracted fast corner
  # (r05), and 0.08 ns left -0.021 ns (r06), which the ECO stage then had to
  # repair on the routed database.
  repair_timing -hold -hold_margin 0.13
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_timing.rpt
  estimate_parasitics -global_routing
  # Hold buffers drive their nets' far ends too: in r08 one left
  # tone_banks[1] A_DIN[10] at 0.61 ns against the SRAM's 0.595, so the limits
  # are repaired once more before the diodes go in.
  repair_design -slew_margin 10 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_electrical.rpt
  estimate_parasitics -global_routing
  timing_summary $report_dir/groute_timing.txt "after repair"

  # LONG-NET DIODES
  # Detailed routing broke the antenna ratio on 22 nets that global routing saw
  # clean at any margin, most of them over 250 um or feeding clock gates, and
  # the repair after detailed routing then stopped in its incremental global
  # route (GRT-0183) and left nets open. Every load of a signal net over 250 um
  # gets a diode here instead, before the first detailed route. Clock nets are
  # left out: diodes added here to the wide-rule trunk nets left ten of them in
  # pieces (r06), and the tree stage gives the trunk its diodes.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long_net_um 250.0
  set diodes 0
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $antenna_cell} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$hpwl < $long_net_um} continue
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} continue
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] net_diode_[incr diodes]]
      $diode setLocation {*}[$load getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_diodes.rpt
  utl::info FLW 37 "Placed $diodes diodes on long signal nets."

  # ANTENNAS
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 50
  check_placement -verbose
  check_antennas -report_file $report_dir/groute_antennas.txt

  # FILLER CELLS
  # Plain fill only, since the kit's decap cells break M1.b next to some wires.
  # The hard blockage that has kept the register file's reserved sites empty
  # since the floorplan goes now, so that only fill takes them.
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/groute_setup.txt
  report_checks -path_delay min -group_path_count 5 > $report_dir/groute_hold.txt
  write_guides $build_dir/route.guide
  write_db $build_dir/6_groute.odb
  write_sdc -no_timestamp $build_dir/6_groute.sdc
  exit
}

# DETAILED ROUTE
set route_args [list \
  -droute_end_iter 64 \
  -or_seed 7 \
  -verbose 1 \
  -output_drc $report_dir/route_drc.rpt]
detailed_route {*}$route_args

# A diode needs room, so the fill comes out for each repair round and goes back
# before the router runs again.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $report_dir/route_antennas.txt]} break
  remove_fillers
  if {[catch {repair_antennas $antenna_cell -ratio_margin 20 -diode_only} message]} {
    utl::warn FLW 36 "antenna repair stopped: $message"
    filler_placement $filler_cells
    global_connect
    break
  }
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/route_antennas.txt

set violations [detailed_route_num_drvs]
set report [open $report_dir/route_summary.txt w]
puts $report "router violations $violations"
close $report
if {![design_is_routed]} {
  write_db $build_dir/7_route_failed.odb
  error "detailed route left unrouted nets"
}

write_db $build_dir/7_route.odb
write_sdc -no_timestamp $build_dir/7_route.sdc
