source flow/open.tcl
source flow/scan.tcl
set_thread_count 4
read_db $build_dir/eco_2_func.odb
source eco/common.tcl
set report_file $report_dir/eco_shift.txt
file delete $report_file
snapshot_start
load_release $build_dir/eco_release

# SHIFT TIMING
# Sign-off's shift mode, with its case analysis, where the new chain links are
# timed. Only hold can fail at the 40 ns shift period.
source flow/parasitics.tcl
set_corner_parasitics slow
set_corner_parasitics fast
set_dont_use $place_dont_use
set ::clock_tree_built 1
read_constraints constraints/pnce_shift.sdc
estimate_parasitics -placement
hold_start_cells
summary "shift mode, from the functional repair"
repair_timing -hold -hold_margin 0.05
legalize_new
summary "shift mode, repaired"
report_new_endpoints
release_start_cells
write_db $build_dir/eco_3_shift.odb
snapshot_write $build_dir/eco_changes_shift.txt $build_dir/eco_changes_func.txt
