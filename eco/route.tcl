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

# GLOBAL ROUTE
# Every net that an ECO session changed is routed again, and the wide-rule
# clock nets from their own guides.
global_route -start_incremental
set remade [remake_nets [read_list $build_dir/eco_changes_shift.txt]]
report_line "wide-rule nets cleared: [clear_wide_rule_wires]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
report_line "nets routed again: $remade"
write_db $build_dir/eco_4_groute.odb

# DETAILED ROUTE
route_changes [list -droute_end_iter 64 -or_seed 7 -verbose 1 -output_drc $report_dir/eco_route_drc.rpt]
write_db $build_dir/eco_5_route.odb
