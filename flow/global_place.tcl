source flow/open.tcl
source flow/scan.tcl
read_db $build_dir/3_pdn.odb
read_flow_constraints
source flow/parasitics.tcl
set_corner_parasitics slow
set_corner_parasitics fast
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $place_dont_use

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains

# TIE CELLS
# Synthesis leaves one tie per pin, 4,852 in r15, most of them on the RESET_B
# pins of flops without a reset. Once the loads are placed, up to eight pins
# (the Liberty fanout limit) within 50 um share one tie.
repair_tie_fanout -separation 10 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 10 [lindex $tie_low 0]/[lindex $tie_low 1]
source flow/ties.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set report [open $report_dir/global_place_ties.txt w]
puts $report [format "%-14s %6s %12s %12s %14s %14s" tie pins "ties before" "ties after" "um2 before" "um2 after"]
foreach tie [list $tie_high $tie_low] {
  set master [[ord::get_db] findMaster [lindex $tie 0]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  lassign [share_ties [$master getName] 50.0] before after removed pins
  puts $report [format "%-14s %6d %12d %12d %14.0f %14.0f" [$master getName] $pins $before $after \
    [expr {$before * $area}] [expr {$after * $area}]]
}
close $report
global_connect

# CONSTRAINT CHECK
# check_setup only prints, so its report is caught and any line fails the stage.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]

# Spare flops have their clock pins tied low and are listed as unclocked. Those
# pins alone are taken out of the report, and a heading left with no pin under
# it goes too.
set block [ord::get_db_block]
set lines {}
set spare_clocks 0
foreach line [split $setup_report \n] {
  if {[regexp {^\s+(\S+)/CLK$} $line -> name]} {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst ne "NULL" && [is_spare_flop $inst]} {
      incr spare_clocks
      continue
    }
  }
  lappend lines $line
}
set filtered {}
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[string match {Warning: There * unclocked register/latch pin*} $line] &&
      ![string match {  *} [lindex $lines [expr {$i + 1}]]]} continue
  lappend filtered $line
}
set setup_report [join $filtered \n]
utl::info FLW 41 "Left $spare_clocks tied clock pins of spare flops out of the unclocked list."
set report [open $report_dir/global_place_check_setup.txt w]
puts -nonewline $report $setup_report
close $report
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup found unconstrained or unclocked parts"
}

write_db $build_dir/4_1_global_place.odb
