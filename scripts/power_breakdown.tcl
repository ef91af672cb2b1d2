# The typical session repeats sign-off's power run and then starts this script
# again with BREAKDOWN_CORNER set to slow and fast, since one session must hold
# one corner for the clock and SRAM pin timing.
source flow/settings.tcl
set_thread_count 4

set signoff_dir $::env(BREAKDOWN_SIGNOFF)
set out_dir $::env(BREAKDOWN_OUT)
set corner [expr {[info exists ::env(BREAKDOWN_CORNER)] ? $::env(BREAKDOWN_CORNER) : "typ"}]
set database $signoff_dir/layout/final.odb
set spef [dict get {
  typ  parasitics/typ_1p20V_25C.spef
  slow parasitics/slow_1p08V_125C.spef
  fast parasitics/fast_1p32V_m40C.spef
} $corner]
set spef $signoff_dir/$spef

set inputs [list $database $spef]
if {$corner eq "typ"} {
  set base_dir $::env(BREAKDOWN_BASE)
  set macro_libs [lsort [glob -nocomplain $signoff_dir/power/macro*.lib]]
  if {[llength $macro_libs] != 3} {
    error "expected three macro Liberty files in $signoff_dir/power"
  }
  set libs [list [lindex [corner_libs typ] 0] {*}$macro_libs]
  lappend inputs {*}$libs $signoff_dir/power/ports.sdc $signoff_dir/activity/activity.tcl \
    $signoff_dir/power/clocks.log $signoff_dir/report.json \
    $base_dir/3_pdn.odb $base_dir/4_1_global_place.odb $base_dir/4_place.odb $base_dir/5_cts.odb
} else {
  set libs [corner_libs $corner]
  lappend inputs {*}$libs $signoff_dir/power/mode.sdc
}
foreach file $inputs {
  if {![file exists $file]} {
    error "power_breakdown: $file is missing"
  }
}
file mkdir $out_dir

# SESSION
foreach lib $libs {
  read_liberty $lib
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match sg13g2_*lgcp_* [$master getName]]}]
}

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc is_excluded {inst} {
  return [regexp {^sg13g2_(fill|decap|antenna)} [[$inst getMaster] getName]]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_excluded [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# CLOCK NETWORK
# Walks each clock from its port to the register and SRAM clock pins. Every
# cell on the way is a clock cell, with its level (the root buffer is 1), its
# clock and the gate above it.
set clock_cells {}
set clock_sinks {}
foreach clock {core_clk reg_clk} {
  set nets [list [list [[$block findBTerm $clock] getNet] 0 ""]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level gate
    set nets [lrange $nets 1 end]
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
        dict set clock_sinks $inst [list $clock $gate]
        continue
      }
      if {[is_gate $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set gate [$inst getName]
      }
      dict set clock_cells $inst [list $clock [expr {$level + 1}] $gate]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$level + 1}] $gate]
        }
      }
    }
  }
}
if {![dict size $clock_cells] || ![dict size $clock_sinks]} {
  error "power_breakdown: no clock network found"
}

proc drives_sink {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [signal_loads [$output getNet]] {
      if {[dict exists $::clock_sinks [$iterm getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc drives_trunk {inst} {
  foreach iterm [signal_loads [[$inst findITerm X] getNet]] {
    if {[string match clock_trunk_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# The trunk, its taps and the gate feeds are the flow's own clock_trunk cells
# (buf_16 and buf_8), the gate drivers its *_driver cells. The tree builder's
# dummy loads are inverters with an open output.
proc clock_class {inst} {
  lassign [dict get $::clock_cells $inst] clock level gate
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$clock eq "reg_clk" && ![is_gate $inst]} {
    return "reg_clk tree"
  }
  if {[is_gate $inst]} {
    return "clock gates"
  }
  if {[string match clock_trunk_* $name]} {
    if {$master eq $::feed_cell} {
      return "gate feeds"
    }
    return [expr {[drives_trunk $inst] ? "trunk" : "taps"}]
  }
  if {[string match *_driver $name]} {
    return "gate drivers"
  }
  if {[string match clkload* $name]} {
    return "dummy loads"
  }
  if {[drives_sink $inst]} {
    return "leaf buffers"
  }
  return "other clock buffers"
}
set feed_cell sg13g2_buf_8

set clock_class_of {}
dict for {inst info} $clock_cells {
  dict set clock_class_of $inst [clock_class $inst]
}

# Each leaf buffer and the family of each other clock cell, for the tables.
proc clock_family {inst} {
  set name [plain [$inst getName]]
  foreach {pattern family} {
    clock_trunk_* trunk  *_driver gate_driver  clock_balance_* balance  clock_split_* split
    clock_strip_* strip  clock_sram_* sram  clkload* dummy_load  clkbuf_* tree_builder
  } {
    if {[string match $pattern $name]} {
      return $family
    }
  }
  return [expr {[is_gate [set inst]] ? "gate" : "other"}]
}

# Routed length of a net from its wire, in um.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [microns $length]
}

# CLOCK LATENCY
# Late arrival is the insertion; skew is taken on the mean of early and late,
# as in scripts/check_clock.tcl.
proc clock_figures {} {
  set late_max 0.0
  set mid_min 1e9
  set mid_max -1e9
  set slew_max 0.0
  foreach {inst info} $::clock_sinks {
    if {[lindex $info 0] ne "core_clk"} continue
    set pin_name [$inst getName]/[expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
    set pin [get_pins $pin_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set mid [expr {($late + $early) / 2}]
    set late_max [expr {max($late_max, $late)}]
    set mid_min [expr {min($mid_min, $mid)}]
    set mid_max [expr {max($mid_max, $mid)}]
    set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
  }
  return [list $late_max [expr {$mid_max - $mid_min}] $slew_max]
}

proc clock_pin_slew {} {
  set slew_max 0.0
  foreach {inst info} $::clock_sinks {
    if {[lindex $info 0] ne "core_clk"} continue
    set pin [get_pins [$inst getName]/[expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]]
    set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
  }
  return $slew_max
}

proc leaf_buffers {masters} {
  set found {}
  dict for {inst class} $::clock_class_of {
    if {$class eq "leaf buffers" && [[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc swap_leaves {leaves master} {
  set saved {}
  foreach inst $leaves {
    lappend saved $inst [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  return $saved
}

proc restore_masters {saved} {
  foreach {inst master} $saved {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# Leaf sizes tried. The wires stay as routed and extracted, so these are
# estimates without rerouting.
set leaf_variants {
  "buf_16 leaves to buf_8"  {sg13g2_buf_16}               sg13g2_buf_8
  "buf_16 leaves to buf_4"  {sg13g2_buf_16}               sg13g2_buf_4
  "all leaves to buf_4"     {sg13g2_buf_16 sg13g2_buf_8}  sg13g2_buf_4
}

# SRAM PIN BUFFERS
# A buffer with an SRAM signal pin on its input or output net.
proc sram_pin_buffers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $::clock_cells $inst]} continue
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] isBlock] && ![string match *CLK [[$iterm getMTerm] getName]]} {
          lappend found [list $inst $iterm]
        }
      }
    }
  }
  return $found
}

proc pin_figures {iterm} {
  set pin [sta_pin $iterm]
  set slack [get_property $pin slack_max]
  set slew [get_property $pin slew_max]
  set net [sta::find_net [[$iterm getNet] getName]]
  set load [$net capacitance [sta::cmd_scene] max]
  return [list $slack $slew $load]
}

# ======================================================================
# SLOW AND FAST SESSIONS
# ======================================================================
if {$corner ne "typ"} {
  read_sdc $signoff_dir/power/mode.sdc
  report_worst_slack -max
  report_worst_slack -min
  set report [open $out_dir/timing_$corner.tcl w]

  lassign [clock_figures] insertion skew slew
  puts $report [list set timing($corner,base) [list $insertion $skew $slew]]
  foreach {label masters target} $leaf_variants {
    set saved [swap_leaves [leaf_buffers $masters] $target]
    puts $report [list set timing($corner,$label) [clock_figures]]
    restore_masters $saved
  }
  lassign [clock_figures] check_insertion check_skew
  if {abs($check_insertion - $insertion) > 1e-6 || abs($check_skew - $skew) > 1e-6} {
    error "power_breakdown: clock figures did not return after the leaf masters were restored"
  }

  # SRAM pins with and without their buffer. Both are on placement estimates,
  # since the bypassed net has no extraction.
  source flow/parasitics.tcl
  set_corner_parasitics $corner default
  estimate_parasitics -placement
  set buffered {}
  foreach item [sram_pin_buffers] {
    lassign $item inst iterm
    set name [plain [$inst getName]]
    dict set buffered $name [list [$iterm getInst] [[$iterm getMTerm] getName] [$iterm isOutputSignal]]
    puts $report [list set sram($corner,$name,buffered) [pin_figures $iterm]]
  }
  remove_buffers {*}[lmap name [dict keys $buffered] {string map {\\ {}} $name}]
  estimate_parasitics -placement
  dict for {name info} $buffered {
    lassign $info macro pin output
    puts $report [list set sram($corner,$name,bypassed) [pin_figures [$macro findITerm $pin]]]
  }
  close $report
  exit 0
}

# ======================================================================
# TYPICAL SESSION: SIGN-OFF'S POWER RUN
# ======================================================================
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl
set scene [sta::cmd_scene]

proc instance_power {inst} {
  return [sta::instance_power [sta::find_instance [$inst getName]] $::scene]
}

set power {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set figures [sta::instance_power $inst $scene]
  dict set power [sta::sta_to_db_inst $inst] $figures
  set total [expr {$total + [lindex $figures 3]}]
}

set json [open $signoff_dir/report.json]
set json_text [read $json]
close $json
proc json_figure {name} {
  if {![regexp "\"$name\": (\[0-9.eE+-\]+)" $::json_text -> value]} {
    error "power_breakdown: no $name in report.json"
  }
  return $value
}
set signoff_total [json_figure power_mw]
if {abs($total * 1e3 - $signoff_total) > 1e-3 * $signoff_total} {
  error "power_breakdown: total [mw $total] mW does not reproduce sign-off's $signoff_total mW"
}

set out [open $out_dir/power_breakdown.txt w]
proc say {args} {
  puts $::out [join $args " "]
}
say "Power of [plain [$block getName]] from $signoff_dir"
say "typical corner, sign-off's workload activity, total [mw $total] mW (sign-off [format %.3f $signoff_total] mW)"

# ======================================================================
# 1. POWER BY CLASS
# ======================================================================
set flops {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[is_flop $inst]} {
    lappend flops $inst
  }
}

proc add {array_name key figures} {
  upvar $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) {0.0 0.0 0.0 0.0 0}
  }
  lassign $sums($key) internal switching leakage sum count
  lassign $figures i s l t
  set sums($key) [list [expr {$internal + $i}] [expr {$switching + $s}] [expr {$leakage + $l}] [expr {$sum + $t}] [incr count]]
}

proc class_of {inst} {
  if {[dict exists $::clock_class_of $inst]} {
    return "clock: [dict get $::clock_class_of $inst]"
  }
  if {[[$inst getMaster] isBlock]} {
    return "SRAM macros"
  }
  if {[is_flop $inst]} {
    return "registers"
  }
  if {[is_tie $inst]} {
    return "ties"
  }
  if {[is_excluded $inst]} {
    return "fill, antenna"
  }
  return "combinational"
}

# Clock cells' switching power is their output nets', which is the clock wire
# and the clock pins that it loads.
array set by_class {}
set clock_switching 0.0
dict for {inst figures} $power {
  set class [class_of $inst]
  if {[string match clock:* $class]} {
    set clock_switching [expr {$clock_switching + [lindex $figures 1]}]
    lassign $figures internal switching leakage
    add by_class $class [list $internal 0.0 $leakage [expr {$internal + $leakage}]]
  } else {
    add by_class $class $figures
  }
}

# Clock wire against clock pins, by capacitance
set wire_cap 0.0
set pin_cap 0.0
dict for {inst info} $clock_cells {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [sta::find_net [[$output getNet] getName]]
    set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
    set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max]}]
  }
}

# The clock pin's share of the registers' internal power is what stays with
# no data activity: every other pin of every register is set to zero toggles
# at its own static probability, and then set back.
set flop_internal 0.0
foreach inst $flops {
  set flop_internal [expr {$flop_internal + [lindex [dict get $power $inst] 0]}]
}
set data_pins {}
foreach inst $flops {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set key [plain [[$iterm getInst] getName]].[[$iterm getMTerm] getName]
    if {![info exists ::so::activity($key)]} {
      error "power_breakdown: no activity for $key"
    }
    lappend data_pins [sta_pin $iterm] $::so::activity($key)
  }
}
foreach {pin activity} $data_pins {
  sta::set_power_pin_activity $pin 0.0 [lindex $activity 1]
}
set clock_pin_internal 0.0
foreach inst $flops {
  set clock_pin_internal [expr {$clock_pin_internal + [lindex [instance_power $inst] 0]}]
}
foreach {pin activity} $data_pins {
  sta::set_power_pin_activity $pin {*}$activity
}
set probe [lindex $flops 0]
if {abs([lindex [instance_power $probe] 3] - [lindex [dict get $power $probe] 3]) > 1e-15} {
  error "power_breakdown: register activity did not return"
}

say ""
say "1. POWER BY CLASS (mW)"
say [format "%-34s %7s %10s %10s %10s %10s" class cells internal switching leakage total]
set clock_total 0.0
foreach class {
  "clock: trunk" "clock: taps" "clock: clock gates" "clock: gate feeds" "clock: gate drivers"
  "clock: leaf buffers" "clock: other clock buffers" "clock: dummy loads" "clock: reg_clk tree"
} {
  if {![info exists by_class($class)]} {
    error "power_breakdown: no cells in class $class"
  }
  lassign $by_class($class) internal switching leakage sum count
  set clock_total [expr {$clock_total + $sum}]
  say [format "%-34s %7d %10s %10s %10s %10s" $class $count [mw $internal] [mw $switching] [mw $leakage] [mw $sum]]
}
set clock_total [expr {$clock_total + $clock_switching}]
say [format "%-34s %7s %10s %10s %10s %10s" "clock: nets (wire and clock pins)" "" 0.000 [mw $clock_switching] 0.000 [mw $clock_switching]]
say [format "%-34s %7s %10s %10s %10s %10s" "  of which clock wire" "" "" [mw [expr {$clock_switching * $wire_cap / ($wire_cap + $pin_cap)}]] "" ""]
say [format "%-34s %7s %10s %10s %10s %10s" "clock network" [dict size $clock_cells] "" "" "" [mw $clock_total]]
foreach class {registers "SRAM macros" combinational ties "fill, antenna"} {
  lassign $by_class($class) internal switching leakage sum count
  say [format "%-34s %7d %10s %10s %10s %10s" $class $count [mw $internal] [mw $switching] [mw $leakage] [mw $sum]]
}
say [format "%-34s %7s %10s" "registers: internal" "" [mw $flop_internal]]
say [format "%-34s %7s %10s" "  of which clock pin (no data)" "" [mw $clock_pin_internal]]
say [format "clock net capacitance %.1f pF wire, %.1f pF pins" [expr {$wire_cap * 1e12}] [expr {$pin_cap * 1e12}]]
set leakage 0.0
dict for {inst figures} $power {
  set leakage [expr {$leakage + [lindex $figures 2]}]
}
say [format "%-34s %7s %10s" "leakage, all cells" "" [mw $leakage]]

# Sign-off's classes from its own membership lists (clocks.log): macros first,
# then clock (an output pin that carries a clock), sequential, and the rest.
set group {}
set log [open $signoff_dir/power/clocks.log]
while {[gets $log line] >= 0} {
  if {[regexp {^GROUP (\S+) (.*)$} $line -> kind name]} {
    dict set group $name $kind
  }
}
close $log
array set signoff_class {}
array set cross {}
dict for {inst figures} $power {
  set name [plain [$inst getName]]
  set kind [expr {[dict exists $group $name] ? [dict get $group $name] : "combinational"}]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  }
  add signoff_class $kind $figures
  add cross "$kind|[class_of $inst]" $figures
}
say ""
say "sign-off classes, recomputed against report.json (mW)"
foreach {kind figure} {clock clock_power_mw sequential sequential_power_mw combinational combinational_power_mw macro macro_power_mw} {
  set recorded [json_figure $figure]
  set sum [lindex $signoff_class($kind) 3]
  if {abs($sum * 1e3 - $recorded) > 1e-3 * max(1.0, $recorded)} {
    error "power_breakdown: sign-off class $kind [mw $sum] mW against $recorded mW in report.json"
  }
  say [format "%-16s %7d cells %10s   report.json %.3f" $kind [lindex $signoff_class($kind) 4] [mw $sum] $recorded]
}
say [format "%-16s %7s       %10s   report.json %.3f" leakage "" [mw $leakage] [json_figure leakage_power_mw]]
foreach key [lsort [array names cross]] {
  lassign [split $key |] kind class
  say [format "  %-14s <- %-34s %7d cells %10s" $kind $class [lindex $cross($key) 4] [mw [lindex $cross($key) 3]]]
}

# ======================================================================
# 2. POWER BY UNIT
# ======================================================================
# Registers and SRAM wrappers go by their RTL name, u_array registers on the
# accumulator gate to the accumulators. A logic cell goes to the unit of the
# nearest register, macro or clock gate enable that its output reaches (fewest
# cells between); cells that reach only scan, reset and test pins go to
# "scan and reset", and cells that reach no such pin to the unit of the cell
# that drives their first input.
proc register_unit {inst} {
  set name [plain [$inst getName]]
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  set gate [lindex [dict get $::clock_sinks $inst] 1]
  switch -regexp -matchvar match -- $name {
    {^u_sequencer\.[a-z0-9]+_copy_q} { return "broadcast copies" }
    {^u_array\.lanes\[(\d+)\]\.} { return "MAC lane [lindex $match 1]" }
    {^u_array\.} { return [expr {[string match u_acc_gate* [plain $gate]] || [string match {u_array.word_gates*} [plain $gate]] ? "accumulators" : "MAC array, shared stages"}] }
    {^u_intake\.} { return intake }
    {^u_solver\.} { return solver }
    {^u_recip\.} { return reciprocal }
    {^u_slicer\.} { return slicer }
    {^u_output\.} { return output }
    {^u_sequencer\.} { return sequencer }
    {^u_regs\.} { return "register file" }
    {^(tone_banks|channel_banks|u_decision_bank|u_output_buffer)} { return "SRAMs and wrappers" }
  }
  return "top level and BIST"
}

proc gate_unit {inst} {
  set name [plain [$inst getName]]
  switch -regexp -matchvar match -- $name {
    {^lane_gates\[(\d+)\]} { return "MAC lane [lindex $match 1]" }
    {^u_acc_gate} { return accumulators }
    {^u_solver_gate} { return solver }
    {^u_recip_gate} { return reciprocal }
    {^u_intake_gate} { return intake }
    {^u_output_gate} { return output }
    {^u_regs_gate} { return "register file" }
    {^u_array\.word_gates} { return accumulators }
    {^u_array\.} { return "MAC array, shared stages" }
    {^u_sequencer\.u_coefficient_gate} { return "broadcast copies" }
    {^u_sequencer\.} { return sequencer }
    {^u_regs\.} { return "register file" }
    {^u_bist_port\.} { return "top level and BIST" }
    {^u_output\.} { return output }
  }
  error "power_breakdown: clock gate $name belongs to no unit"
}

set unit {}
set scan_pins {SCE SCD RESET_B}
set queue {}
set scan_queue {}
foreach inst [$block getInsts] {
  if {[is_excluded $inst]} continue
  if {[dict exists $clock_cells $inst]} {
    dict set unit $inst "clock tree"
    if {![is_gate $inst]} continue
    set endpoint [gate_unit $inst]
  } elseif {[is_tie $inst]} {
    dict set unit $inst ties
    continue
  } elseif {[is_flop $inst] || [[$inst getMaster] isBlock]} {
    set endpoint [register_unit $inst]
    dict set unit $inst $endpoint
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} continue
    set driver [driver_inst [$iterm getNet]]
    if {$driver eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in $scan_pins} {
      lappend scan_queue $driver "scan and reset"
    } else {
      lappend queue $driver $endpoint
    }
  }
}

proc spread {queue} {
  while {[llength $queue]} {
    set next {}
    foreach {inst name} $queue {
      if {[dict exists $::unit $inst] || [is_flop $inst] || [[$inst getMaster] isBlock]} continue
      dict set ::unit $inst $name
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set driver [driver_inst [$iterm getNet]]
        if {$driver ne "NULL"} {
          lappend next $driver $name
        }
      }
    }
    set queue $next
  }
}
spread $queue
spread $scan_queue

set pending {}
foreach inst [$block getInsts] {
  if {![dict exists $unit $inst] && ![is_excluded $inst]} {
    lappend pending $inst
  }
}
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
  set left {}
  foreach inst $pending {
    set found ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [driver_inst [$iterm getNet]]
      if {$driver ne "NULL" && [dict exists $unit $driver] && [dict get $unit $driver] ni {ties "clock tree"}} {
        set found [dict get $unit $driver]
        break
      }
    }
    if {$found eq ""} {
      lappend left $inst
    } else {
      dict set unit $inst $found
    }
  }
  set pending $left
}
foreach inst $pending {
  dict set unit $inst unattributed
}

array set by_unit {}
set unit_order {intake "MAC lane 0" "MAC lane 1" "MAC lane 2" "MAC lane 3" "MAC array, shared stages" accumulators
  solver reciprocal slicer output sequencer "broadcast copies" "register file" "SRAMs and wrappers"
  "top level and BIST" "scan and reset" "spare cells" "clock tree" ties unattributed}
dict for {inst figures} $power {
  if {[is_excluded $inst]} continue
  set name [dict get $unit $inst]
  if {$name ni $unit_order} {
    error "power_breakdown: unit $name is not in the table"
  }
  add by_unit $name $figures
  set kind [expr {[is_flop $inst] ? "registers" : [expr {[dict exists $clock_cells $inst] || [is_tie $inst] || [[$inst getMaster] isBlock] ? "other" : "logic"}]}]
  add by_unit "$name|$kind" $figures
}
say ""
say "2. POWER BY UNIT (mW)"
say [format "%-26s %7s %10s %10s %10s %10s %10s" unit cells registers logic other total share]
foreach name $unit_order {
  if {![info exists by_unit($name)]} {
    if {$name ne "unattributed"} continue
    set by_unit($name) {0.0 0.0 0.0 0.0 0}
  }
  set parts {}
  foreach kind {registers logic other} {
    lappend parts [mw [expr {[info exists by_unit($name|$kind)] ? [lindex $by_unit($name|$kind) 3] : 0.0}]]
  }
  lassign $by_unit($name) internal switching leakage sum count
  say [format "%-26s %7d %10s %10s %10s %10s %9.1f%%" $name $count {*}$parts [mw $sum] [expr {100.0 * $sum / $total}]]
}

# ======================================================================
# 3. CLOCK TREE BY MASTER AND LEVEL
# ======================================================================
array set by_master {}
array set by_level {}
proc tally {array_name key figures} {
  upvar #0 $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0 0.0 0.0 0.0}
  }
  lassign $sums($key) count pins wire wire_cap sum
  lassign $figures loads length cap power
  set sums($key) [list [incr count] [expr {$pins + $loads}] [expr {$wire + $length}] [expr {$wire_cap + $cap}] [expr {$sum + $power}]]
}
foreach inst [dict keys $clock_cells] {
  lassign [dict get $clock_cells $inst] clock level
  set loads 0
  set length 0.0
  set cap 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    incr loads [llength [signal_loads [$output getNet]]]
    set length [expr {$length + [wire_length [$output getNet]]}]
    set cap [expr {$cap + [[sta::find_net [[$output getNet] getName]] wire_capacitance $scene max]}]
  }
  set master [string map {sg13g2_ {}} [[$inst getMaster] getName]]
  set figures [list $loads $length $cap [lindex [dict get $power $inst] 3]]
  tally by_master "$clock [dict get $clock_class_of $inst] [clock_family $inst] $master" $figures
  tally by_level "$clock [format %02d $level] $master" $figures
}
foreach {title array_name} {"by class and master" by_master "by level from the root (1) and master" by_level} {
  say ""
  say "3. CLOCK CELLS $title (power with output net, mW)"
  say [format "%-56s %6s %6s %10s %8s %9s %9s" "clock, group, master" cells loads "wire um" "mean um" "wire pF" mW]
  foreach key [lsort -dictionary [array names $array_name]] {
    lassign [set ${array_name}($key)] count pins wire wire_cap sum
    say [format "%-56s %6d %6d %10.0f %8.1f %9.3f %9s" $key $count $pins $wire [expr {$wire / $count}] [expr {$wire_cap * 1e12}] [mw $sum]]
  }
}

# Leaf sizes at the typical corner, power of the whole design
proc design_power {} {
  set sum 0.0
  foreach inst [sta::network_leaf_instances] {
    set sum [expr {$sum + [lindex [sta::instance_power $inst $::scene] 3]}]
  }
  return $sum
}
array set variant_power {}
foreach {label masters target} $leaf_variants {
  set leaves [leaf_buffers $masters]
  set saved [swap_leaves $leaves $target]
  set variant_power($label) [list [llength $leaves] [design_power] [clock_pin_slew]]
  restore_masters $saved
}
if {abs([design_power] - $total) > 1e-9} {
  error "power_breakdown: power did not return after the leaf masters were restored"
}

# Slow and fast sessions
foreach other {slow fast} {
  set ::env(BREAKDOWN_CORNER) $other
  exec openroad -no_init -no_splash -threads 4 -exit [info script] >@ stdout 2>@ stderr
  source $out_dir/timing_$other.tcl
}
unset ::env(BREAKDOWN_CORNER)

say ""
say "3. LEAF BUFFER SIZE (extracted wires kept, no rerouting; core_clk at every register and SRAM clock pin)"
say [format "%-26s %6s %10s %10s %8s %8s %8s %8s %8s %8s %8s" variant leaves "typ mW" "saved mW" "typ slew" "ins slow" "skew" "slew" "ins fast" "skew" "slew"]
foreach {label masters target} [list base {} {} {*}$leaf_variants] {
  if {$label eq "base"} {
    lassign [list [llength [leaf_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}]] $total [clock_pin_slew]] count sum slew
  } else {
    lassign $variant_power($label) count sum slew
  }
  say [format "%-26s %6d %10s %10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $label $count [mw $sum] [mw [expr {$total - $sum}]] $slew \
    {*}$timing(slow,$label) {*}$timing(fast,$label)]
}

# ======================================================================
# 4. TIE CELLS
# ======================================================================
set ties {}
array set tie_pins {}
set tie_loads {}
foreach inst [$block getInsts] {
  if {![is_tie $inst]} continue
  lappend ties $inst
  set kind [[$inst getMaster] getName]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set loads [signal_loads [$output getNet]]
    foreach iterm $loads {
      set load [$iterm getInst]
      set pin [expr {[[$load getMaster] isBlock] ? "SRAM" : [[$load getMaster] getName]}]/[regsub {\[[0-9]+\]} [[$iterm getMTerm] getName] {[*]}]
      if {![info exists tie_pins($kind,$pin)]} {
        set tie_pins($kind,$pin) {0 0}
      }
      lassign $tie_pins($kind,$pin) pins fanout
      set tie_pins($kind,$pin) [list [incr pins] [expr {$fanout + [llength $loads]}]]
      dict lappend tie_loads $kind [list {*}[inst_xy $load] $iterm]
    }
  }
}
set reset_tied 0
foreach inst $flops {
  set driver [driver_inst [[$inst findITerm RESET_B] getNet]]
  if {$driver ne "NULL" && [is_tie $driver]} {
    incr reset_tied
  }
}
set tie_leakage 0.0
set tie_area 0.0
foreach inst $ties {
  set tie_leakage [expr {$tie_leakage + [lindex [dict get $power $inst] 2]}]
  set tie_area [expr {$tie_area + [area_um2 $inst]}]
}
set tie_count [llength $ties]
if {!$tie_count} {
  error "power_breakdown: no tie cells"
}
say ""
say "4. TIE CELLS"
say "$tie_count tie cells for [llength $flops] registers; $reset_tied registers have RESET_B on a tie"
say [format "%-12s %-28s %7s %14s" tie "load master/pin" pins "mean fanout"]
foreach key [lsort [array names tie_pins]] {
  lassign [split $key ,] kind pin
  lassign $tie_pins($key) pins fanout
  say [format "%-12s %-28s %7d %14.2f" $kind $pin $pins [expr {double($fanout) / $pins}]]
}

# Sharing: each tie takes up to eight pins (the kit's fanout limit) within a
# Manhattan reach of the first pin of its group, placed beside that pin.
proc shared_ties {points reach} {
  set grid {}
  foreach point $points {
    lassign $point x y
    dict lappend grid [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $point
  }
  set taken {}
  set count 0
  foreach seed [lsort -real -index 0 $points] {
    if {[dict exists $taken $seed]} continue
    lassign $seed x y
    set near {}
    set cell_x [expr {int($x / $reach)}]
    set cell_y [expr {int($y / $reach)}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$cell_x + $dx}] [expr {$cell_y + $dy}]]
        if {![dict exists $grid $key]} continue
        foreach point [dict get $grid $key] {
          if {[dict exists $taken $point] || $point eq $seed} continue
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$distance <= $reach} {
            lappend near [list $distance $point]
          }
        }
      }
    }
    dict set taken $seed 1
    foreach item [lrange [lsort -real -index 0 $near] 0 6] {
      dict set taken [lindex $item 1] 1
    }
    incr count
  }
  return $count
}
say [format "%-26s %8s %12s %14s" sharing ties "area um2" "leakage nW"]
say [format "%-26s %8d %12.0f %14.2f" "now, one per pin" $tie_count $tie_area [expr {$tie_leakage * 1e9}]]
foreach reach {20.0 50.0} {
  set count 0
  dict for {kind points} $tie_loads {
    incr count [shared_ties $points $reach]
  }
  say [format "%-26s %8d %12.0f %14.2f" "fanout 8 within [format %.0f $reach] um" $count \
    [expr {$tie_area * $count / $tie_count}] [expr {$tie_leakage * 1e9 * $count / $tie_count}]]
}

# ======================================================================
# 5. SRAM PIN BUFFERS
# ======================================================================
# The macros' slow-corner Liberty limits
set sram_slew_limit 0.595
set sram_cap_limit 0.064

set sram_buffered [sram_pin_buffers]
array set sram_family {}
set sram_buffer_power 0.0
set sram_buffer_area 0.0
foreach item $sram_buffered {
  lassign $item inst iterm
  regsub {_?[0-9]+$} [plain [$inst getName]] {} family
  set key "$family [string map {sg13g2_ {}} [[$inst getMaster] getName]] [expr {[$iterm isOutputSignal] ? "at SRAM output" : "at SRAM input"}]"
  set sram_family($key) [expr {[info exists sram_family($key)] ? $sram_family($key) + 1 : 1}]
  set sram_buffer_power [expr {$sram_buffer_power + [lindex [dict get $power $inst] 3]}]
  set sram_buffer_area [expr {$sram_buffer_area + [area_um2 $inst]}]
}
say ""
say "5. SRAM PIN BUFFERS"
say "[llength $sram_buffered] buffers with an SRAM signal pin on their net, [mw $sram_buffer_power] mW, [format %.0f $sram_buffer_area] um2"
foreach key [lsort [array names sram_family]] {
  say [format "  %-52s %5d" $key $sram_family($key)]
}

# Stage that made them, from the stage databases of the base build
say [format "%-24s %14s %10s" "stage database" sram_pin_buffer ties]
foreach stage {3_pdn 4_1_global_place 4_place 5_cts} {
  set stage_db [odb::dbDatabase_create]
  set stage_db [odb::read_db $stage_db $base_dir/$stage.odb]
  set buffers 0
  set stage_ties 0
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    if {[string match sram_pin_buffer_* [$inst getName]]} {
      incr buffers
    }
    if {[is_tie $inst]} {
      incr stage_ties
    }
  }
  odb::dbDatabase_destroy $stage_db
  say [format "%-24s %14d %10d" $stage $buffers $stage_ties]
}

# Slack, slew and load at the SRAM pin, buffered and bypassed, placement
# estimates. A pin needs its buffer if, bypassed at the slow corner, it is over
# a limit or its path fails setup.
foreach other {slow fast} {
  array unset need
  array set need {}
  foreach item $sram_buffered {
    lassign $item inst iterm
    set name [plain [$inst getName]]
    regsub {_?[0-9]+$} $name {} family
    if {![info exists sram($other,$name,bypassed)]} {
      error "power_breakdown: no $other figures for $name"
    }
    lassign $sram($other,$name,buffered) slack slew load
    lassign $sram($other,$name,bypassed) bypass_slack bypass_slew bypass_load
    if {![info exists need($family)]} {
      set need($family) {0 1e9 0.0 1e9 0.0 0.0 0 0 0 0}
    }
    lassign $need($family) count worst_slack worst_slew bypass_worst_slack bypass_worst_slew bypass_worst_load over_slew over_load failing any
    set over [expr {$bypass_slew > $sram_slew_limit}]
    set heavy [expr {[$iterm isOutputSignal] && $bypass_load > $sram_cap_limit * 1e-12}]
    set fails [expr {$bypass_slack < 0}]
    set need($family) [list [incr count] [expr {min($worst_slack, $slack)}] [expr {max($worst_slew, $slew)}] \
      [expr {min($bypass_worst_slack, $bypass_slack)}] [expr {max($bypass_worst_slew, $bypass_slew)}] [expr {max($bypass_worst_load, $bypass_load)}] \
      [expr {$over_slew + $over}] [expr {$over_load + $heavy}] [expr {$failing + $fails}] [expr {$any + ($over || $heavy || $fails)}]]
  }
  say ""
  say "SRAM pins at the $other corner, placement estimates; limits $sram_slew_limit ns, [expr {$sram_cap_limit * 1e3}] fF (slow)"
  say [format "%-16s %5s | %9s %8s | %9s %8s %8s | %6s %6s %6s %6s" family pins "slack ns" "slew ns" "slack ns" "slew ns" "load fF" slew load setup needed]
  say [format "%-16s %5s | %18s | %27s | %s" "" "" "buffered, worst" "bypassed, worst" "bypassed pins over the limit"]
  foreach family [lsort [array names need]] {
    lassign $need($family) count worst_slack worst_slew bypass_worst_slack bypass_worst_slew bypass_worst_load over_slew over_load failing any
    say [format "%-16s %5d | %9.3f %8.3f | %9.3f %8.3f %8.1f | %6d %6d %6d %6d" $family $count $worst_slack $worst_slew \
      $bypass_worst_slack $bypass_worst_slew [expr {$bypass_worst_load * 1e15}] $over_slew $over_load $failing $any]
  }
}

# ======================================================================
# 6. AREA BY CLASS
# ======================================================================
array set area {}
set sram_buffer_set {}
foreach item $sram_buffered {
  dict set sram_buffer_set [lindex $item 0] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $clock_cells $inst]} {
    set class clock
  } elseif {[dict exists $sram_buffer_set $inst]} {
    set class "SRAM pin buffers"
  } elseif {[is_tie $inst]} {
    set class ties
  } elseif {[is_flop $inst]} {
    set class sequential
  } elseif {[[$inst getMaster] isBlock]} {
    set class "SRAM macros"
  } elseif {[is_excluded $inst]} {
    set class [expr {[string match *antenna* [[$inst getMaster] getName]] ? "excluded: antenna diodes" : "excluded: fill"}]
  } else {
    set class combinational
  }
  if {![info exists area($class)]} {
    set area($class) {0 0.0}
  }
  lassign $area($class) count sum
  set area($class) [list [incr count] [expr {$sum + [area_um2 $inst]}]]
}
set cell_area 0.0
foreach class {sequential combinational clock ties "SRAM pin buffers"} {
  set cell_area [expr {$cell_area + [lindex $area($class) 1]}]
}
say ""
say "6. AREA BY CLASS (um2)"
foreach class {sequential combinational clock ties "SRAM pin buffers"} {
  lassign $area($class) count sum
  say [format "%-30s %7d %12.0f %6.1f%%" $class $count $sum [expr {100.0 * $sum / $cell_area}]]
}
say [format "%-30s %7s %12.0f" "standard cells" "" $cell_area]
foreach class [lsort [array names area]] {
  if {$class in {sequential combinational clock ties "SRAM pin buffers"}} continue
  lassign $area($class) count sum
  say [format "%-30s %7d %12.0f" $class $count $sum]
}
close $out
puts "power_breakdown: wrote $out_dir/power_breakdown.txt"
