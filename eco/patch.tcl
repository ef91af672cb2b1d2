source flow/open.tcl
source eco/wires.tcl
set_thread_count 4
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $report_dir/eco_patch.txt
set report [open $report_file w]

proc note {text} {
  puts $::report $text
  puts $text
}

# The database escapes the brackets of bus bits.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  if {[string first "\\\[" $name] < 0} {
    set name [odb_name $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Centre of a net's input pins.
proc load_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return [centre [[driver_of $net] getInst]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc microns {point} {
  return [format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# Nets of a buffer tree from its root net down, the root included.
proc buffer_tree {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        lappend pending $out
      }
    }
  }
  return $nets
}

# Root of the buffer tree that drives a net.
proc buffer_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The net of a tree nearest to a point with room for more loads under the kit's
# fanout limit of 8.
proc nearest_with_room {nets point extra} {
  set best ""
  set best_distance 0
  foreach net $nets {
    # A port's net reaches the die edge, far from any branch.
    if {[llength [$net getBTerms]]} continue
    set planned [expr {[dict exists $::planned_loads $net] ? [dict get $::planned_loads $net] : 0}]
    if {[input_count $net] + $planned + $extra > $::fanout_limit} continue
    set gap [distance [load_centre $net] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no net of the tree has room for $extra more loads"
  }
  dict incr ::planned_loads $best $extra
  return $best
}
set fanout_limit 8
set planned_loads {}

# TAP NETS BY FUNCTION
# find_taps.py evaluates the release netlist over the handshake's request,
# write and address registers and lists the nets that equal the STATUS decodes.
source $::env(ECO_TAPS)
set status_point [centre [find_inst {u_regs.frame_error_bit$_DFF_PN0_}]]
set rdata_point(5) [centre [find_inst {u_regs.core_rdata[5]$_DFF_PN0_}]]
set rdata_point(6) [centre [find_inst {u_regs.core_rdata[6]$_DFF_PN0_}]]
foreach {tap point} [list status_write_n $status_point status_select $rdata_point(5) cpe_read_n $status_point] {
  set candidates {}
  foreach name $tap_candidates($tap) {
    set net [$block findNet [odb_name $name]]
    if {$net eq "NULL"} {
      error "tap candidate $name of $tap not in the database"
    }
    lappend candidates $net
  }
  if {![llength $candidates]} {
    error "no net computes $tap"
  }
  set tap_net($tap) [nearest_with_room $candidates $point 2]
}

# TAP NETS BY QUERY
# The capture gate's enable is a NAND of the core reset and the inverted capture
# term (s2_done while the core is not initializing). The capture term is taken
# from that NAND's other input, so that the path from the reset port through the
# synchronizer stays on the gate.
set reset_tree [buffer_tree [buffer_root [pin_net {u_regs.frame_error_bit$_DFF_PN0_} RESET_B]]]
set enable_driver [driver_of [pin_net u_regs.u_capture_gate.u_gate GATE]]
if {![string match sg13g2_nand2_* [[[$enable_driver getInst] getMaster] getName]]} {
  error "the capture gate's enable comes from [[[$enable_driver getInst] getMaster] getName], not a NAND"
}
set capture_inputs {}
foreach iterm [[$enable_driver getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ni $reset_tree} {
    lappend capture_inputs [$iterm getNet]
  }
}
if {[llength $capture_inputs] != 1} {
  error "the capture gate's enable has [llength $capture_inputs] inputs off the reset tree"
}
set tap_net(capture_n) [lindex $capture_inputs 0]
set tap_net(wdata_6) [pin_net {u_regs.u_handshake.core_wdata[6]$_DFF_PN0_} Q]
set tap_net(rdata_5) [pin_net {u_regs.core_rdata[5]$_DFF_PN0_} D]
set tap_net(rdata_6) [pin_net {u_regs.core_rdata[6]$_DFF_PN0_} D]
foreach tap [lsort [array names tap_net]] {
  note [format "tap %-15s %-40s %d loads" $tap [$tap_net($tap) getName] [input_count $tap_net($tap)]]
}

# SPARES
# A spare is free while every input is on its group's tie nets. Each role takes
# the nearest free spare of its kind.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_.*_(low|high)_[0-9]+$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+_([a-z]+)_[0-9]+$} [$inst getName] -> kind]} continue
  if {$kind in {tielo tiehi}} continue
  if {[spare_is_free $inst]} {
    dict lappend free_spares $kind $inst
  }
}

set roles {
  fresh_flop      flop status
  missed_flop     flop status
  fresh_hold      nand flops
  fresh_next      nand flops
  missed_set      nor  flops
  missed_written  nor  flops
  missed_cleared  nand flops
  missed_keep     nand flops
  missed_next     mux  flops
  rdata_mux_5     mux  rdata_5
  rdata_select_6  nand rdata_6
  rdata_other_6   inv  rdata_6
  rdata_or_6      nand rdata_6
}
set near(status) $status_point
set near(rdata_5) $rdata_point(5)
set near(rdata_6) $rdata_point(6)
# An output pin of a spare was left open by the router, which may have run
# Metal2 wires over it. A spare is taken only if each output pin that the
# patch uses keeps a piece of a Metal2 track free of other nets' metal.
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set track_pitch [expr {round(0.48 * $dbu)}]
set via_room [expr {round(0.30 * $dbu)}]
set clearance [expr {round(0.25 * $dbu)}]
proc metal2_near {inst} {
  global block metal2
  set box [$inst getBBox]
  set reach [expr {60 * $::dbu}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set term_box [$net getTermBBox]
    if {[$term_box xMin] > [$box xMax] + $reach || [$term_box xMax] < [$box xMin] - $reach ||
        [$term_box yMin] > [$box yMax] + $reach || [$term_box yMax] < [$box yMin] - $reach} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $metal2} {
            lappend found [list [$net getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      } elseif {[lindex $shape 1] eq $metal2} {
        lappend found [list [$net getName] {*}[lrange $shape 2 5]]
      }
    }
  }
  return $found
}

proc pin_reachable {iterm foreign} {
  global track_pitch via_room clearance
  foreach shape [iterm_shapes $iterm] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne "Metal1"} continue
    for {set x [expr {int(ceil(double($x1) / $track_pitch)) * $track_pitch}]} {$x <= $x2} {incr x $track_pitch} {
      # Free pieces of the track across the pin.
      set pieces [list [list $y1 $y2]]
      foreach wire $foreign {
        lassign $wire - wx1 wy1 wx2 wy2
        if {$wx1 > $x + $clearance || $wx2 < $x - $clearance} continue
        set next {}
        foreach piece $pieces {
          lassign $piece low high
          if {$wy2 + $clearance <= $low || $wy1 - $clearance >= $high} {
            lappend next $piece
            continue
          }
          if {$wy1 - $clearance > $low} {
            lappend next [list $low [expr {$wy1 - $clearance}]]
          }
          if {$wy2 + $clearance < $high} {
            lappend next [list [expr {$wy2 + $clearance}] $high]
          }
        }
        set pieces $next
      }
      foreach piece $pieces {
        if {[lindex $piece 1] - [lindex $piece 0] >= $via_room} {
          return 1
        }
      }
    }
  }
  return 0
}

# Spares that a trial route could not reach stay out, each with its reason.
set avoided {}
set avoid_file [open eco/spares_avoided.txt]
foreach line [split [read $avoid_file] "\n"] {
  if {[regexp {^(spare_\S+)\s} $line -> name]} {
    dict set avoided $name 1
  }
}
close $avoid_file

set output_pins {fresh_flop Q missed_flop {Q Q_N} flop {Q Q_N} nand Y nor Y inv Y mux X}
set metal2_of {}
foreach {role kind place} $roles {
  set candidates {}
  if {$place eq "flops"} {
    lassign [centre $spare(fresh_flop)] x1 y1
    lassign [centre $spare(missed_flop)] x2 y2
    set near(flops) [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  foreach inst [dict get $free_spares $kind] {
    lappend candidates [list [distance [centre $inst] $near($place)] $inst]
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate gap inst
    if {[dict exists $avoided [$inst getName]]} continue
    set group [regsub {_[a-z]+_[0-9]+$} [$inst getName] ""]
    if {![dict exists $metal2_of $group]} {
      dict set metal2_of $group [metal2_near $inst]
    }
    set reachable 1
    foreach pin [dict get $output_pins [expr {[dict exists $output_pins $role] ? $role : $kind}]] {
      set iterm [$inst findITerm $pin]
      set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      set foreign {}
      # The group's tie nets give way to the pins that leave them.
      foreach wire [dict get $metal2_of $group] {
        if {[lindex $wire 0] ne $own && ![string match ${group}_* [lindex $wire 0]]} {
          lappend foreign $wire
        }
      }
      if {![pin_reachable $iterm $foreign]} {
        set reachable 0
      }
    }
    if {!$reachable} {
      note "spare [$inst getName] passed over for $role: an output pin has no free Metal2 track"
      continue
    }
    set best $inst
    set best_gap $gap
    break
  }
  if {$best eq ""} {
    error "no free spare $kind for $role"
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  set spare($role) $best
  note [format "spare %-13s %-26s %s, %.1f um from its place" $role [$best getName] \
    [[$best getMaster] getName] [expr {$best_gap / double($dbu)}]]
}

set used_list [open $build_dir/spares_used.txt w]
foreach name [lsort [lmap role [array names spare] {$spare($role) getName}]] {
  puts $used_list $name
}
close $used_list

# CLOCK, RESET, SCAN ENABLE
# The new bits are written like the other STATUS bits, on the register file's
# gated clock: a leaf of the tree below u_regs_gate with a free load.
set clock_root [pin_net u_regs_gate.u_gate_driver X]
set leaves {}
foreach net [buffer_tree $clock_root] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $net
      break
    }
  }
}
set scan_tree [buffer_tree [[$block findBTerm scan_en] getNet]]
foreach role {fresh_flop missed_flop} {
  set point [centre $spare($role)]
  set flop_clock($role) [nearest_with_room $leaves $point 1]
  set flop_reset($role) [nearest_with_room $reset_tree $point 1]
  set flop_scan($role) [nearest_with_room $scan_tree $point 1]
  note [format "%-12s clock %s, reset %s, scan enable %s" $role [$flop_clock($role) getName] \
    [$flop_reset($role) getName] [$flop_scan($role) getName]]
}

# CHAIN PLACE
# The two flops go into the core_clk chain link nearest to them, between a
# flop whose Q drives the next flop's SCD directly and that next flop.
source flow/scan.tcl
set link ""
set point [centre $spare(fresh_flop)]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [is_spare_flop $inst]} continue
  if {[flop_clock_port $inst] ne "core_clk"} continue
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "Q" || ![is_scan_flop [$driver getInst]]} continue
  if {[input_count $net] < 2 || [input_count $net] + 1 > $fanout_limit} continue
  set gap [distance [centre $inst] $point]
  if {$link eq "" || $gap < $link_gap} {
    set link $inst
    set link_gap $gap
  }
}
if {$link eq ""} {
  error "no chain link for the new flops"
}
set chain_net [[$link findITerm SCD] getNet]
note [format "chain link %s -> %s, %.1f um away" [[[driver_of $chain_net] getInst] getName] [$link getName] \
  [expr {$link_gap / double($dbu)}]]

# CONNECTIONS
# Each entry moves a pin onto a net; a net named here that does not exist is
# created. The lost pins' shapes are kept for the wire trimming below.
set fresh_flop [$spare(fresh_flop) getName]
set missed_flop [$spare(missed_flop) getName]
set connections [list \
  $fresh_flop CLK [$flop_clock(fresh_flop) getName] \
  $fresh_flop RESET_B [$flop_reset(fresh_flop) getName] \
  $fresh_flop SCE [$flop_scan(fresh_flop) getName] \
  $fresh_flop SCD [$chain_net getName] \
  $fresh_flop Q u_regs.cpe_fresh_bit \
  $fresh_flop D eco2_fresh_next \
  $missed_flop CLK [$flop_clock(missed_flop) getName] \
  $missed_flop RESET_B [$flop_reset(missed_flop) getName] \
  $missed_flop SCE [$flop_scan(missed_flop) getName] \
  $missed_flop SCD u_regs.cpe_fresh_bit \
  $missed_flop Q u_regs.cpe_missed_bit \
  $missed_flop Q_N eco2_missed_n \
  $missed_flop D eco2_missed_next \
  [$link getName] SCD u_regs.cpe_missed_bit \
  [$spare(fresh_hold) getName] A u_regs.cpe_fresh_bit \
  [$spare(fresh_hold) getName] B [$tap_net(cpe_read_n) getName] \
  [$spare(fresh_hold) getName] Y eco2_fresh_hold_n \
  [$spare(fresh_next) getName] A [$tap_net(capture_n) getName] \
  [$spare(fresh_next) getName] B eco2_fresh_hold_n \
  [$spare(fresh_next) getName] Y eco2_fresh_next \
  [$spare(missed_set) getName] A [$tap_net(capture_n) getName] \
  [$spare(missed_set) getName] B eco2_fresh_hold_n \
  [$spare(missed_set) getName] Y eco2_missed_set \
  [$spare(missed_written) getName] A [$tap_net(status_write_n) getName] \
  [$spare(missed_written) getName] B eco2_missed_n \
  [$spare(missed_written) getName] Y eco2_missed_written \
  [$spare(missed_cleared) getName] A eco2_missed_written \
  [$spare(missed_cleared) getName] B [$tap_net(wdata_6) getName] \
  [$spare(missed_cleared) getName] Y eco2_missed_cleared_n \
  [$spare(missed_keep) getName] A u_regs.cpe_missed_bit \
  [$spare(missed_keep) getName] B eco2_missed_cleared_n \
  [$spare(missed_keep) getName] Y eco2_missed_keep_n \
  [$spare(missed_next) getName] S eco2_missed_keep_n \
  [$spare(missed_next) getName] A0 u_regs.cpe_missed_bit \
  [$spare(missed_next) getName] A1 eco2_missed_set \
  [$spare(missed_next) getName] X eco2_missed_next \
  [$spare(rdata_mux_5) getName] A0 [$tap_net(rdata_5) getName] \
  [$spare(rdata_mux_5) getName] A1 u_regs.cpe_fresh_bit \
  [$spare(rdata_mux_5) getName] S [$tap_net(status_select) getName] \
  [$spare(rdata_mux_5) getName] X eco2_rdata_5 \
  {u_regs.core_rdata[5]$_DFF_PN0_} D eco2_rdata_5 \
  [$spare(rdata_select_6) getName] A [$tap_net(status_select) getName] \
  [$spare(rdata_select_6) getName] B u_regs.cpe_missed_bit \
  [$spare(rdata_select_6) getName] Y eco2_rdata_select_6_n \
  [$spare(rdata_other_6) getName] A [$tap_net(rdata_6) getName] \
  [$spare(rdata_other_6) getName] Y eco2_rdata_other_6_n \
  [$spare(rdata_or_6) getName] A eco2_rdata_other_6_n \
  [$spare(rdata_or_6) getName] B eco2_rdata_select_6_n \
  [$spare(rdata_or_6) getName] Y eco2_rdata_6 \
  {u_regs.core_rdata[6]$_DFF_PN0_} D eco2_rdata_6 \
]

foreach role [array names spare] {
  $spare($role) setDoNotTouch false
}
set lost {}
set gained {}
set new_nets {}
foreach {inst_name pin net_name} $connections {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      error "$inst_name/$pin is already on $net_name"
    }
    $old setDoNotTouch false
    dict lappend lost [$old getName] [iterm_shapes $iterm]
    $iterm disconnect
  }
  $iterm connect $net
  if {$net ni $new_nets} {
    dict lappend gained $net_name "$inst_name/$pin"
  }
}
foreach net $new_nets {
  $net setSigType SIGNAL
}
note "[llength $connections] / 3 pin moves, [llength $new_nets] new nets, [dict size $gained] nets that gain pins, [dict size $lost] that lose pins"

# TRIMMING
# A net that lost a pin keeps every path but those that led to that pin alone.
set trimmed_layers {}
dict for {net_name shape_lists} $lost {
  set net [$block findNet $net_name]
  set lost_shapes [concat {*}$shape_lists]
  set kept_shapes {}
  foreach iterm [$net getITerms] {
    lappend kept_shapes {*}[iterm_shapes $iterm]
  }
  lassign [trim_branch [wire_paths $net] $lost_shapes $kept_shapes] kept removed
  set layers {}
  foreach path $removed {
    foreach node [path_nodes $path] {
      dict incr layers [lindex $node 0]
    }
  }
  write_wire $net $kept
  note [format "trimmed %-36s %3d of %3d paths (%s)" $net_name [llength $removed] \
    [expr {[llength $kept] + [llength $removed]}] [join [lsort [dict keys $layers]] ", "]]
  foreach layer [dict keys $layers] {
    dict set trimmed_layers $layer 1
  }
}
note "trimmed layers: [join [lsort [dict keys $trimmed_layers]] {, }]"

# BRANCHES FOR THE ROUTER
# New nets are routed whole. A net that gained pins keeps its wire and gets a
# branch from one of its shapes to each new pin.
set branches [open $build_dir/eco_branches.tcl w]
puts $branches "set branches {}"
foreach net $new_nets {
  puts $branches [list lappend branches [list new [$net getName] {}]]
}
dict for {net_name pins} $gained {
  puts $branches [list lappend branches [list touched $net_name $pins]]
}
close $branches

write_db $build_dir/eco_patch.odb
write_def $build_dir/eco_patch.def
close $report
