source flow/open.tcl
set_thread_count 4
read_db $build_dir/eco_3_shift.odb
source eco/common.tcl
set report_file $report_dir/eco_route.txt
file delete $report_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# GLOBAL ROUTE
# Every net that an ECO session changed is made again inside the incremental
# session, with its pins, rule and type, so that the router takes it as new
# and routes it from scratch. The other nets keep their wires.
global_route -start_incremental
set remade 0
foreach name [read_list $build_dir/eco_changes_shift.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  incr remade
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
report_line "nets routed again: $remade"
write_db $build_dir/eco_4_groute.odb

# DETAILED ROUTE
set route_args [list -droute_end_iter 64 -or_seed 7 -verbose 1 -output_drc $report_dir/eco_route_drc.rpt]
detailed_route {*}$route_args
for {set round 1} {$round <= 5} {incr round} {
  if {![check_antennas -report_file $report_dir/eco_antennas.txt]} break
  if {[catch {repair_antennas $antenna_cell -ratio_margin 20 -diode_only} message]} {
    utl::warn ECO 3 "antenna repair stopped: $message"
    break
  }
  detailed_route {*}$route_args
}
report_line "antenna check: [check_antennas -report_file $report_dir/eco_antennas.txt] violations"
filler_placement $filler_cells
global_connect
check_placement -verbose
report_line "router violations [detailed_route_num_drvs]"
write_db $build_dir/7_eco.odb
