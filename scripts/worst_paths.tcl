# Worst path of each path class on the final routed database, one corner and
# one mode a session, as sign-off times them. Setup is read at the slow corner
# and hold at the fast one. Run with openroad -exit:
#   WP_CORNER=slow WP_MODE=func WP_DB=build/pnce/8_final.odb
#   WP_SPEF=build/pnce/8_final_slow.spef WP_OUT=build/pnce/reports/worst_paths_func_slow.txt
# The classes are the placement report's (flow/path_classes.tcl). The table
# gives each class's worst slack, its number of failing-or-not endpoints and
# the worst path's end points; the full worst path of each class follows it.
source flow/settings.tcl
set_thread_count 4

set corner $::env(WP_CORNER)
set mode $::env(WP_MODE)
set database $::env(WP_DB)
set spef $::env(WP_SPEF)
set out $::env(WP_OUT)
set sdc constraints/pnce_$mode.sdc
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]

foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL worst_paths: $file is missing"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
source flow/path_classes.tcl

set report [open $out w]
puts $report "worst $check paths by class: mode $mode, corner $corner, [file tail $database], [file tail $spef]"
puts $report [format "%-16s %9s %9s  %s" class "slack ns" endpoints "worst path"]
set details {}
foreach {class from to} $path_classes {
  set arguments [class_arguments $from $to]
  if {$arguments eq ""} {
    puts $report [format "%-16s %9s %9s  %s" $class - 0 "no cells match"]
    continue
  }
  set paths [find_timing_paths {*}$arguments -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report [format "%-16s %9s %9s  %s" $class - 0 "no paths"]
    continue
  }
  set worst [lindex $paths 0]
  puts $report [format "%-16s %9.3f %9d  %s -> %s" $class [get_property $worst slack] [llength $paths] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  lappend details $class $arguments
}
close $report
foreach {class arguments} $details {
  sta::redirect_string_begin
  report_checks {*}$arguments -path_delay $delay -fields {fanout cap slew} -digits 3
  set text [sta::redirect_string_end]
  set report [open $out a]
  puts $report "\n==== $class\n$text"
  close $report
}
puts "PASS worst_paths $mode $corner"
