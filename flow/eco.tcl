source flow/open.tcl
set_thread_count 4
read_db $build_dir/7_route.odb
source flow/parasitics.tcl
set_corner_parasitics slow
set_corner_parasitics fast
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
set_dont_use $place_dont_use
set block [ord::get_db_block]

set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set report_file $report_dir/eco_summary.txt

# EXTRACTED PARASITICS
# Extraction runs in a session of its own, so that this database keeps the
# router's patches for the reroute.
proc read_extracted {database stem} {
  exec env EXTRACT_DB=$database EXTRACT_STEM=$stem openroad -no_init -threads 4 -exit flow/extract.tcl \
    > ${stem}_extract.log 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

read_extracted $build_dir/7_route.odb $build_dir/7_route
set ::clock_tree_built 1
# The ECO works to sign-off's limits only (Liberty's and the SDC's), without the
# 0.75 ns slew cap of the earlier stages: in r06 repair_design here buffered
# nets for that cap alone, with new nets that had no parasitics, and one of its
# wire buffers left tone_banks[1] A_DIN[11] at 0.971 ns against the SRAM's 0.595.
read_constraints constraints/pnce_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_delay 30.0 -from [get_ports {scan_en test_mode}]

proc violations {} {
  set found {}
  foreach corner {slow fast} {
    lappend found [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }
  return $found
}

proc summary {title} {
  set report [open $::report_file a]
  puts $report $title
  foreach corner {slow fast} {
    puts $report [format "  %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts $report "  slew and capacitance violators: [electrical_violators]"
  close $report
}

# Fanout is left out, since the timer counts antenna diodes as loads and the
# kit's limit does not.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [sta::redirect_string_end]
  return [llength [regexp -all -inline -line {VIOLATED} $electrical]]
}

# CLOCK DETOURS
# The south macro row blocks Metal1 to Metal4, so a leaf in the channel below it
# reaches registers above the row only round the row's end. In rb5 the reg_clk
# leaf clkbuf_4_15__f_reg_clk drove five handshake registers 160 to 190 um above
# it that way, and their clock pins read 312 ps at the typical corner against
# sign-off's 150 ps. The placement estimate does not see the detour, so the tree
# stage cannot. Such registers get a buffer of their own at their centre, so that
# the detour wire drives a single pin.
set dbu [$block getDbUnitsPerMicron]
set row_bottom [expr {[[$block getCoreArea] yMax]}]
set row_top [expr {[[$block getCoreArea] yMin]}]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  if {[lindex [iterm_xy $driver] 1] * $dbu >= $row_bottom} continue
  set above {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm SCD] eq "NULL"} continue
    if {[lindex [iterm_xy $iterm] 1] * $dbu > $row_top} {
      lappend above $iterm
    }
  }
  if {[llength $above]} {
    lappend detours $net $above
  }
}

# PORT WINDOW
# The boundary registers must arrive within 0.3 ns of their mean at the slow
# corner. In rd3 the BIST port stage's registers in the strip came 0.34 ns after
# the mean, reached through a leaf that drives only the detour wire round the
# south macro row and a strip buffer below it, one stage more than registers on
# a leaf. The buf_8 tree buffers on the clock path of every boundary register
# more than 0.25 ns after the mean become buf_16, which each take 0.03 to 0.07
# ns off a stage there.
proc boundary_clock_pins {} {
  set pins {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode} || [string match scan_* $name]} continue
    if {[get_property $port direction] eq "input"} {
      foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set clock_pin [get_pins -quiet [get_name [get_cells -of_objects [$path_end pin]]]/CLK]
        if {$clock_pin ne ""} {
          lappend pins $clock_pin
        }
      }
    } else {
      foreach path_end [find_timing_paths -to $port -path_delay max] {
        foreach pin [[$path_end path] pins] {
          if {[get_property $pin is_register_clock]} {
            lappend pins $pin
            break
          }
        }
      }
    }
  }
  return $pins
}
set window_slack 0.25
set late_pins {}
set sum 0.0
set boundary {}
foreach pin [boundary_clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set arrival [get_property $pin arrival_max_rise]
  dict set boundary [get_full_name $pin] [list $pin $arrival]
}
dict for {name entry} $boundary {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set window_buffers {}
if {[dict size $boundary]} {
  set mean [expr {$sum / [dict size $boundary]}]
  dict for {name entry} $boundary {
    lassign $entry pin arrival
    if {$arrival - $mean <= $window_slack} continue
    lappend late_pins $name
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] || [string match clock_trunk_* [$inst getName]] || [string match clock_balance_* [$inst getName]]} break
      if {$master eq "sg13g2_buf_8"} {
        dict set window_buffers [$inst getName] $inst
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  utl::info FLW 44 "[llength $late_pins] of [dict size $boundary] boundary registers more than $window_slack ns after their mean of [format %.3f $mean] ns; [dict size $window_buffers] tree buffers to buf_16."
}

file delete $report_file
summary "routed"
set clean [expr {[electrical_violators] == 0 && [llength $detours] == 0 && [dict size $window_buffers] == 0}]
foreach slack [violations] {
  if {$slack < 0} {
    set clean 0
  }
}
if {$clean} {
  set report [open $report_file a]
  puts $report "no timing, slew or capacitance violation, database passed on unchanged"
  close $report
  write_db $build_dir/7_eco.odb
  exit
}

# SNAPSHOT
# Each net's pins and each cell's place and master before the edits, so that
# only what changed is rerouted.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Unchanged cells are locked through legalization, so that only new and resized
# cells move.
remove_fillers
# The incremental router routes only what changes after this point, so the
# detour buffers' new nets come after it (in rb6 three of six were left open
# when they were made before it).
global_route -start_incremental

set detour_cell sg13g2_buf_8
set detour_index 0
foreach {net loads} $detours {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $detour_cell] clock_detour_[incr detour_index]]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $buffer setLocation [expr {round($sum_x / [llength $loads] * $dbu)}] [expr {round($sum_y / [llength $loads] * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block [$buffer getName]_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  utl::info FLW 42 "Moved [llength $loads] register clock pins of [$net getName] above the south macro row to [$buffer getName]."
}
dict for {name inst} $window_buffers {
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
}
global_connect

# The clock tree stays as routed. Repair on a trunk cell rerouted its wide-rule
# nets incrementally and left them in pieces, so clock nets and their drivers are
# held out of the repair. Only the tree's buffers are held, not its gates.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch true
  foreach iterm [$net getITerms] {
    # Clock gates stay free, since repair may buffer their enables.
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
      $driver setDoNotTouch true
    }
  }
}

# MACRO PINS
# A slew or load miss at an SRAM pin gets a buffer beside the pin. In r06 and
# r08 repair_design mended such pins here with wire buffers 460 um short of the
# pin, sized on new nets that had no parasitics, and left A_DIN[11] of
# tone_banks[1] at 0.97 and 0.89 ns against 0.595.
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL"} {
      dict set macro_pins [get_full_name $pin] $iterm
    }
  }
}
set macro_fixes 0
set other_violators 0
foreach name [lsort -unique [violating_pins]] {
  if {[dict exists $macro_pins $name]} {
    buffer_macro_pin [dict get $macro_pins $name] eco_pin_buffer_[incr macro_fixes]
  } else {
    incr other_violators
  }
}
utl::info FLW 40 "Buffered $macro_fixes macro pins; $other_violators other slew or load violators."

# The timer counts antenna diodes as loads, though the kit's fanout limit sets
# them aside, and with the routing stage's diodes on every long net repair
# buffered 487 nets for fanout alone. The diodes leave their nets while
# repair_design runs, except on the held clock nets, which it does not touch.
set diode_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_cell} continue
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend diode_pins $iterm $net
    $iterm disconnect
  }
}
if {$other_violators} {
  repair_design
}
foreach {iterm net} $diode_pins {
  $iterm connect $net
}
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.04

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
      && [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
set wide_rule 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  # A wide-rule net whose wiring the router loads from the database is torn up
  # in pieces by its first pass (r06: ten trunk nets open after this stage), so
  # those nets are rerouted whole from their guides, as in the routing stage.
  if {[$net getNonDefaultRule] ne "NULL"} {
    set touched 1
    incr wide_rule
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# REROUTE
set route_args [list -droute_end_iter 64 -or_seed 7 -verbose 1 -output_drc $report_dir/eco_drc.rpt]
detailed_route {*}$route_args
# The clock nets are released before the antenna rounds: with the trunk
# rerouted whole, a trunk net can break the ratio, and repair_antennas stopped on
# a held one (ODB-0373, clock_trunk_21_net in the hedge run of r09), leaving an
# unconnected diode on a filler's site.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch false
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch false
  }
}
# r06 left one violation after the third round, so the rounds go on to five and
# the last route is checked again.
for {set round 1} {$round <= 5} {incr round} {
  if {![check_antennas -report_file $report_dir/eco_antennas.txt]} break
  if {[catch {repair_antennas $antenna_cell -ratio_margin 20 -diode_only} message]} {
    utl::warn FLW 36 "antenna repair stopped: $message"
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/eco_antennas.txt
filler_placement $filler_cells
global_connect
check_placement -verbose

set report [open $report_file a]
puts $report "changed cells [dict size $changed_cells], rerouted nets $rerouted (wide-rule $wide_rule), router violations [detailed_route_num_drvs]"
close $report

write_db $build_dir/7_eco.odb
read_extracted $build_dir/7_eco.odb $build_dir/7_eco
summary "after the round"
