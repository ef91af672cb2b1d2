source flow/open.tcl
set_thread_count 4
read_db $build_dir/eco_5_route.odb
source eco/common.tcl
set report_file $report_dir/eco_fix.txt
file delete $report_file
load_release $build_dir/eco_release
source flow/parasitics.tcl
set_corner_parasitics slow
set_corner_parasitics fast
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
set_dont_use $place_dont_use

# EXTRACTED PARASITICS
# Extraction runs in a session of its own, so that this database keeps the
# router's patches for the reroute.
exec env EXTRACT_DB=$build_dir/eco_5_route.odb EXTRACT_STEM=$build_dir/eco_5_route \
  openroad -no_init -threads 4 -exit flow/extract.tcl > $build_dir/logs/eco_5_extract.log 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_5_route_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/pnce_func.sdc

# The timer counts antenna diodes as fanout loads, which the kit's limit sets
# aside, so only slew and capacitance are counted here.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [llength [regexp -all -inline -line {VIOLATED} $text]]
}

summary "routed, functional mode"
report_line "  slew and capacitance violators: [electrical_violators]"
set clean [expr {[electrical_violators] == 0}]
foreach corner {slow fast} {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
    set clean 0
  }
}
if {$clean} {
  report_line "no timing, slew or capacitance violation, database passed on unchanged"
  write_db $build_dir/7_eco.odb
  exit
}

# REPAIR
# On the new nets only, with the extracted parasitics, then the changed nets
# are routed again.
snapshot_start
remove_fillers
hold_start_cells
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
legalize_new
release_start_cells
global_route -start_incremental
set remade [remake_nets [changed_nets]]
report_line "wide-rule nets cleared: [clear_wide_rule_wires]"
global_route -end_incremental -congestion_report_file $report_dir/eco_fix_congestion.rpt
report_line "nets routed again: $remade"
summary "repaired, before routing"
route_changes [list -droute_end_iter 64 -or_seed 7 -verbose 1 -output_drc $report_dir/eco_fix_drc.rpt]
write_db $build_dir/7_eco.odb
