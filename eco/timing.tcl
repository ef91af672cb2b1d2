source flow/open.tcl
set_thread_count 4
set database $::env(ECO_DB)
read_db $database
set block [ord::get_db_block]
set stem [file rootname $database]
exec env EXTRACT_DB=$database EXTRACT_STEM=$stem openroad -no_init -threads 4 -exit flow/extract.tcl \
  > ${stem}_extract.log 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}
set ::clock_tree_built 1

# Functional constraints with the scan ports free, so that the chain links are
# timed for hold as well.
read_constraints constraints/pnce_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_delay 30.0 -from [get_ports {scan_en test_mode}]

set report [open $::env(ECO_TIMING_REPORT) w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# NEW PATHS
# Every path into or out of a cell that the ECO took, at both corners.
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      lappend used [$inst getName]
      break
    }
  }
}
puts $report "cells in use: [llength $used]"
set pins [get_pins -of_objects [get_cells $used]]
foreach {corner delay} {slow max fast min slow min fast max} {
  sta::redirect_string_begin
  report_checks -corner $corner -path_delay $delay -through $pins -group_path_count 200 -format end
  set text [sta::redirect_string_end]
  puts $report "worst $delay paths through the new cells at $corner:"
  puts $report $text
}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_checks -corner $corner -path_delay min -through $pins -fields {slew cap}
  puts $report [sta::redirect_string_end]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.txt
close $report
