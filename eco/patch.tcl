source flow/open.tcl
source flow/scan.tcl
set_thread_count 4
read_db $::env(ECO_START)
source $build_dir/patch_data.tcl
source eco/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $report_dir/eco_patch.txt
file delete $report_file

# NAME SWAPS
# Where synthesis kept another register of a set of equal ones, the database's
# register takes the new netlist's name, so that every register name matches.
foreach {old_name new_name} $eco_renames {
  set inst [$block findInst [db_name $old_name]]
  if {$inst eq "NULL" || [$block findInst [db_name $new_name]] ne "NULL"} {
    error "cannot rename $old_name to $new_name"
  }
  $inst rename [db_name $new_name]
  report_line "renamed $old_name to $new_name"
}
snapshot_start
keep_release $build_dir/eco_release

# NEW REGISTERS
# Each new register becomes the scan twin of its synthesized flop, named after
# its register bit, so that the equivalence check pairs it with the netlist.
set new_flops {}
set changed_flops {}
set pending {}
foreach entry $eco_registers {
  lassign $entry name master added clock pins
  set db_name [db_name $name]
  if {$added} {
    if {[$block findInst $db_name] ne "NULL"} {
      error "register $name is already in the database"
    }
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_of $master]] $db_name]
    set q [odb::dbNet_create $block eco1_q_[incr ::eco_net_index]]
    [$flop findITerm Q] connect $q
    lappend new_flops $flop
    dict set clock_of [$flop getName] $clock
  } else {
    set flop [$block findInst $db_name]
    if {$flop eq "NULL"} {
      error "register $name is not in the database"
    }
    lappend changed_flops $flop
  }
  dict for {pin source} $pins {
    lappend pending [list $flop $pin $source]
  }
}

# CONE CELLS
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [odb::dbNet_create $block eco1_net_[incr ::eco_net_index]]
    }
  }
  dict for {pin source} $pins {
    lappend pending [list $cell $pin $source]
  }
}
utl::info ECO 1 "Created [llength $new_flops] registers and [llength $eco_cells] cone cells; [llength $changed_flops] registers get a new cone."

# OLD CONES OFF
# The changed registers drop their old input nets, which the sweep below follows.
set dead_candidates {}
foreach flop $changed_flops {
  set iterm [$flop findITerm D]
  lappend dead_candidates [$iterm getNet]
  $iterm disconnect
}

# INITIAL PLACES
# A new register starts at the centre of the sinks of its clock's leaves. A cone
# cell moves to the mean of the pins that it connects, sources and loads alike.
proc leaf_nets {root} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm X] getNet]
        incr buffers
      }
    }
    if {!$buffers && [net_driver $net] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves_of {}
foreach flop $new_flops {
  set clock [dict get $clock_of [$flop getName]]
  if {[dict exists $leaves_of $clock]} continue
  if {[llength $clock] == 2} {
    set gate [$block findInst [db_name [lindex $clock 0]]]
    if {$gate eq "NULL"} {
      error "clock gate [lindex $clock 0] is not in the database"
    }
    set root [[$gate findITerm [lindex $clock 1]] getNet]
  } else {
    set root [[$block findBTerm $clock] getNet]
  }
  dict set leaves_of $clock [leaf_nets $root]
}

# The register file's leaves sit in a crowded strip, so each new register takes
# the free gap in the rows nearest to the centre of its clock's sinks, and only
# then the nearest leaf with room.
remove_fillers
build_free_sites
set xs {}
set ys {}
foreach net [dict get $leaves_of [dict get $clock_of [[lindex $new_flops 0] getName]]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_xy [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set sink_centre [list [mean $xs] [mean $ys]]
foreach flop $new_flops {
  place_in_gap $flop {*}$sink_centre
}

# CLOCK LEAVES
# Each new register hangs on the nearest leaf of its own clock whose loads,
# dummy loads included, stay within the fanout of 8. The nearest registers to
# the sinks choose first. The strips under channel bank 0 hold the earliest
# and the latest register of the tree, which set the skew, so they take none.
set leaf_limit 8
proc by_distance_to_sinks {a b} {
  lassign [inst_xy $a] ax ay
  lassign [inst_xy $b] bx by
  lassign $::sink_centre cx cy
  return [expr {abs($ax - $cx) + abs($ay - $cy) < abs($bx - $cx) + abs($by - $cy) ? -1 : 1}]
}
foreach flop [lsort -command by_distance_to_sinks $new_flops] {
  lassign [inst_xy $flop] x y
  set best ""
  foreach net [dict get $leaves_of [dict get $clock_of [$flop getName]]] {
    if {[sink_count $net] >= $leaf_limit || [string match clock_strip_* [$net getName]]} continue
    lassign [inst_xy [[net_driver $net] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf with room for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  report_line [format "clock %s at (%.1f, %.1f) on %s, %.1f um from its driver (%d loads)" \
    [$flop getName] $x $y [$best getName] $best_distance [sink_count $best]]
}
spread_cone $pending

# CONNECTIONS
foreach item $pending {
  lassign $item inst pin source
  connect_source $inst $pin $source
}
connect_taps

# SCAN
# The new registers join the core_clk chain link nearest to their centre, in
# nearest-neighbour order from the link's first flop. A synchronizer's stages
# stay together.
foreach flop $new_flops {
  dict lappend tap_requests [tree_root [side_net $flop SCE [scan_flops core_clk]]] [$flop findITerm SCE]
}
connect_taps
set xs {}
set ys {}
foreach flop $new_flops {
  lassign [inst_xy $flop] x y
  lappend xs $x
  lappend ys $y
}
set centre [list [mean $xs] [mean $ys]]
set best ""
foreach next [scan_flops core_clk] {
  if {[lsearch -exact $new_flops $next] >= 0} continue
  set link [[$next findITerm SCD] getNet]
  set driver [net_driver $link]
  if {$driver eq "NULL"} continue
  set previous [$driver getInst]
  if {![is_scan_flop $previous] || [lsearch -exact $new_flops $previous] >= 0} continue
  if {[[$next findITerm D] getNet] eq $link} continue
  if {[second_stage_of $previous core_clk] ne ""} continue
  lassign [inst_xy $previous] px py
  lassign [inst_xy $next] nx ny
  set distance [expr {abs(($px + $nx) / 2.0 - [lindex $centre 0]) + abs(($py + $ny) / 2.0 - [lindex $centre 1])}]
  if {$best eq "" || $distance < $best_distance} {
    set best $next
    set best_distance $distance
  }
}
set next $best
set link [[$next findITerm SCD] getNet]
set previous [[net_driver $link] getInst]
set order {}
set left $new_flops
lassign [inst_xy $previous] x y
while {[llength $left]} {
  set pick ""
  foreach flop $left {
    lassign [inst_xy $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$pick eq "" || $distance < $pick_distance} {
      set pick $flop
      set pick_distance $distance
    }
  }
  lappend order $pick
  set left [lsearch -all -inline -not -exact $left $pick]
  lassign [inst_xy $pick] x y
}
# The chain enters the new registers through a tap buffer beside the link's
# first flop, and leaves them through a buffer beside the next one, so that
# shift-mode hold repair has new nets at both ends.
set chain_net ""
foreach flop $order {
  if {$chain_net eq ""} {
    tap_buffer $link [list [$flop findITerm SCD]]
  } else {
    [$flop findITerm SCD] connect $chain_net
  }
  set chain_net [[$flop findITerm Q] getNet]
}
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $chain_net
isolate_start_pin [$next findITerm SCD]
report_line "scan: [llength $order] registers between [$previous getName] and [$next getName]"

foreach flop $changed_flops {
  isolate_start_pin [$flop findITerm D]
}

# SWEEP
set removed [sweep $dead_candidates]
report_line "swept [llength $removed] cells of the old cones"
foreach name $removed {
  report_line "removed $name"
}

# PLACEMENT
# The other new cells take the nearest free gaps to their places, and the
# legalizer then checks the result with every start cell locked.
foreach inst [dict keys $position] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lassign [dict get $position $inst] x y
    place_in_gap $inst $x $y
  }
}
legalize_new
check_placement -verbose
write_db $build_dir/eco_1_patch.odb

# FUNCTIONAL TIMING
# Sign-off's functional mode, with its case analysis, on parasitics estimated
# from placement. In the first trial the release's extraction was read over the
# estimates, and the new nets then timed with no wire at all.
source flow/parasitics.tcl
set_corner_parasitics slow
set_corner_parasitics fast
set_dont_use $place_dont_use
set ::clock_tree_built 1
read_constraints constraints/pnce_func.sdc
estimate_parasitics -placement
hold_start_cells
summary "functional mode, placed"

# As in the release's repairing stages, new nets are held to 0.75 ns edges
# rather than Liberty's 2.5 ns. In the first trial the last cell of a capture
# cone drove 300 um at 3.7 ns, which placement estimates timed 0.6 ns better
# than the routed extraction. What is left after routing is repaired there.
set_max_transition 0.75 [current_design]
repair_design -slew_margin 10 -cap_margin 20
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
legalize_new
summary "functional mode, repaired"
report_new_endpoints
release_start_cells
write_db $build_dir/eco_2_func.odb
snapshot_write $build_dir/eco_changes_func.txt
