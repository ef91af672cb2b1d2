set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_net_index 0
set eco_cell_index 0
set position {}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc report_line {text} {
  set report [open $::report_file a]
  puts $report $text
  close $report
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc inst_xy {inst} {
  if {[dict exists $::position $inst]} {
    return [dict get $::position $inst]
  }
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_xy {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [inst_xy [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  error "net [$net getName] has no driver"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc by_x {a b} {
  return [expr {[lindex [inst_xy $a] 0] < [lindex [inst_xy $b] 0] ? -1 : 1}]
}

# SNAPSHOT
# Each net's pins and each cell's place, master and status at the start of a
# session, so that the session can tell what it changed.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot_start {} {
  set ::start_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::start_nets [$net getName] [net_pins $net]
  }
  set ::start_cells {}
  foreach inst [$::block getInsts] {
    dict set ::start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}

# The release database's cells and net names, which every session holds.
proc keep_release {stem} {
  set ::release_cells $::start_cells
  set ::release_nets {}
  set out [open ${stem}_cells.txt w]
  dict for {name record} $::start_cells {
    puts $out [list $name {*}$record]
  }
  close $out
  set out [open ${stem}_nets.txt w]
  dict for {name pins} $::start_nets {
    dict set ::release_nets $name 1
    puts $out $name
  }
  close $out
}

proc load_release {stem} {
  set ::release_cells {}
  set source [open ${stem}_cells.txt]
  while {[gets $source line] >= 0} {
    dict set ::release_cells [lindex $line 0] [lrange $line 1 end]
  }
  close $source
  set ::release_nets {}
  foreach name [read_list ${stem}_nets.txt] {
    dict set ::release_nets $name 1
  }
}

proc read_list {file} {
  set source [open $file]
  set names [split [string trim [read $source]] "\n"]
  close $source
  return $names
}

proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  dict for {name pins} $::start_nets {
    if {[$::block findNet $name] eq "NULL"} {
      lappend changed $name
    }
  }
  return $changed
}


# The list of changed nets grows from session to session, and the routing
# session reroutes every net on it.
proc snapshot_write {file {earlier ""}} {
  set names {}
  if {$earlier ne ""} {
    set names [read_list $earlier]
  }
  set names [lsort -unique [concat $names [changed_nets]]]
  set out [open $file w]
  puts $out [join $names "\n"]
  close $out
  return $names
}

# CONE PLACES
# Cone cells are spread by repeated averaging over the pins that they connect,
# with registers, ports and start cells held where they are.
proc spread_cone {pending} {
  set movable {}
  set edges {}
  foreach item $pending {
    lassign $item inst pin source
    set kind [lindex $source 0]
    set other ""
    if {$kind eq "new"} {
      set other [$::block findInst [lindex $source 1]]
    } elseif {$kind eq "pin"} {
      set other [$::block findInst [db_name [lindex $source 1]]]
    } elseif {$kind eq "port"} {
      set other [list port [$::block findBTerm [lindex $source 1]]]
    }
    if {$other eq "" || $other eq "NULL"} continue
    foreach cell [list $inst $other] {
      if {[llength $cell] == 1 && [string match eco1_cell_* [$cell getName]]} {
        dict set movable $cell 1
      }
    }
    lappend edges [list $inst $other]
    # The cell that drives a register's D is pulled hard towards the register,
    # so that the long wire, if any, lies ahead of the cone and not behind it.
    if {$pin eq "D" && [llength $other] == 1 && [is_sequential $inst]} {
      for {set copy 0} {$copy < 7} {incr copy} {
        lappend edges [list $inst $other]
      }
    }
  }
  set neighbours {}
  foreach edge $edges {
    lassign $edge a b
    dict lappend neighbours $a $b
    dict lappend neighbours $b $a
  }
  set anchor_xs {}
  set anchor_ys {}
  foreach edge $edges {
    foreach end $edge {
      if {[llength $end] == 1 && ![dict exists $movable $end]} {
        lassign [inst_xy $end] x y
        lappend anchor_xs $x
        lappend anchor_ys $y
      }
    }
  }
  set centre [list [mean $anchor_xs] [mean $anchor_ys]]
  foreach cell [dict keys $movable] {
    dict set ::position $cell $centre
  }
  for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach cell [dict keys $movable] {
      set xs {}
      set ys {}
      foreach other [dict get $neighbours $cell] {
        if {[llength $other] == 2} {
          set box [[lindex $other 1] getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        } else {
          lassign [inst_xy $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      dict set next $cell [list [mean $xs] [mean $ys]]
    }
    dict for {cell xy} $next {
      dict set ::position $cell $xy
    }
  }
}

# SOURCES
# A source that the start database drives is reached through the nearest net
# of its buffer tree. Loads more than tap_distance from it get their own buffer
# beside that net's driver, so that the start net carries one short extra pin.
set tap_distance 150.0
set tap_requests {}

proc tie_net {inst value} {
  set master [expr {$value eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value eq "1" ? "L_HI" : "L_LO"}]
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco1_tie_[incr ::eco_cell_index]]
  set net [odb::dbNet_create $::block eco1_net_[incr ::eco_net_index]]
  [$tie findITerm $pin] connect $net
  dict set ::position $tie [inst_xy $inst]
  return $net
}

proc connect_source {inst pin source} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  switch [lindex $source 0] {
    new {
      set cell [$::block findInst [lindex $source 1]]
      $iterm connect [[$cell findITerm [lindex $source 2]] getNet]
    }
    pin {
      set driver [$::block findInst [db_name [lindex $source 1]]]
      if {$driver eq "NULL"} {
        error "source [lindex $source 1] is not in the database"
      }
      set net [[$driver findITerm [lindex $source 2]] getNet]
      if {$net eq "NULL"} {
        error "source [lindex $source 1] [lindex $source 2] has no net"
      }
      if {[string match eco1_* [$net getName]]} {
        $iterm connect $net
      } else {
        dict lappend ::tap_requests $net $iterm
      }
    }
    port {
      set bterm [$::block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        error "port [lindex $source 1] is not in the database"
      }
      dict lappend ::tap_requests [$bterm getNet] $iterm
    }
    const {
      $iterm connect [tie_net $inst [lindex $source 1]]
    }
    like {
      set candidates {}
      foreach name [lindex $source 2] {
        set other [$::block findInst [db_name $name]]
        if {$other ne "NULL"} {
          lappend candidates $other
        }
      }
      dict lappend ::tap_requests [tree_root [side_net $inst [lindex $source 1] $candidates]] $iterm
    }
    default {
      error "unknown source $source"
    }
  }
}

# The nearest register with the same source shows which buffer tree to join.
proc side_net {inst pin candidates} {
  lassign [inst_xy $inst] x y
  set best ""
  foreach other $candidates {
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    lassign [inst_xy $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net for [$inst getName] $pin"
  }
  return $best
}

proc tree_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc buffer_tree {net} {
  set nets [list $net]
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # New buffers and the buffers ahead of the scan outputs are no part of a
      # source's tree, and a port's net is never taken.
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match eco1_* [$inst getName]]
          && ![string match scan_out* [$inst getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [$out getSigType] ne "CLOCK" && ![llength [$out getBTerms]]} {
          lappend nets $out
          lappend todo $out
        }
      }
    }
  }
  return $nets
}

set fanout_limit 8

proc nearest_tree_net {source x y room} {
  set best ""
  foreach net [buffer_tree $source] {
    if {[load_count $net] + $room > $::fanout_limit} continue
    lassign [net_xy $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $::nearest_distance} {
      set best $net
      set ::nearest_distance $distance
    }
  }
  # A tree already at the limit everywhere (a broadcast copy, say) is tapped at
  # its nearest net, and the tap buffer takes over one of that net's loads.
  if {$best eq "" && $room > 1} {
    error "no net of the tree of [$source getName] has room for $room more loads"
  }
  if {$best eq ""} {
    foreach net [buffer_tree $source] {
      lassign [net_xy $net] nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < $::nearest_distance} {
        set best $net
        set ::nearest_distance $distance
      }
    }
  }
  return $best
}

proc tap_buffer {net loads} {
  set tap [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] eco1_tap_[incr ::eco_cell_index]]
  [$tap findITerm A] connect $net
  set target [odb::dbNet_create $::block eco1_net_[incr ::eco_net_index]]
  [$tap findITerm X] connect $target
  dict set ::position $tap [net_xy $net]
  foreach iterm $loads {
    $iterm connect $target
  }
  if {[load_count $net] > $::fanout_limit} {
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [inst_xy [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [mean $xs]
    set cy [mean $ys]
    set moved ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $tap || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [inst_xy $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$moved eq "" || $distance < $moved_distance} {
        set moved $iterm
        set moved_distance $distance
      }
    }
    $moved disconnect
    $moved connect $target
    report_line "tap [$tap getName] on [$net getName] takes over [[$moved getInst] getName]/[[$moved getMTerm] getName]"
  }
}

# Loads join the nearest net of the tree directly when it is near and has room
# under the fanout limit. Otherwise they go in groups of up to eight, sorted by
# place, each through its own tap buffer on the nearest net with room.
proc connect_taps {} {
  set taps 0
  set direct 0
  dict for {source iterms} $::tap_requests {
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
      lassign [inst_xy [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      lappend keyed [list $iterm [expr {$x + $y}]]
    }
    set cx [mean $xs]
    set cy [mean $ys]
    if {![catch {nearest_tree_net $source $cx $cy [llength $iterms]} net] && $::nearest_distance <= $::tap_distance} {
      foreach iterm $iterms {
        $iterm connect $net
      }
      incr direct
      continue
    }
    set sorted {}
    foreach item [lsort -real -index 1 $keyed] {
      lappend sorted [lindex $item 0]
    }
    for {set first 0} {$first < [llength $sorted]} {incr first $::fanout_limit} {
      set group [lrange $sorted $first [expr {$first + $::fanout_limit - 1}]]
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [inst_xy [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      tap_buffer [nearest_tree_net $source [mean $xs] [mean $ys] 1] $group
      incr taps
    }
  }
  utl::info ECO 2 "Sources: $taps tap buffers, $direct sources joined directly."
  set ::tap_requests {}
}

# A start cell's input on a new net gets a buffer of its own beside it, so that
# repair can work on the new net without touching the start cell's pin.
proc isolate_start_pin {iterm} {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_1] eco1_pin_[incr ::eco_cell_index]]
  [$buffer findITerm A] connect $net
  set pin_net [odb::dbNet_create $::block eco1_pin_net_$::eco_cell_index]
  $iterm disconnect
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  dict set ::position $buffer [inst_xy [$iterm getInst]]
}

# REROUTE
# Inside an incremental global route, a net that is made again with its pins,
# rule and type is taken as new and routed from scratch. The other nets keep
# their wires.
proc remake_nets {names} {
  set remade 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $::block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
    incr remade
  }
  return $remade
}

# A wide-rule clock net is torn up by the router when it loads the net's wires
# from the database, and left open (DRT-0206, six trunk nets in the first
# trial; r06 saw the same). Made again, it got new guides and a longer route
# (insertion 3.26 ns in the second trial). So only its wires are taken off, and
# the router routes it again from the release's own guides.
proc clear_wide_rule_wires {} {
  set cleared 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc route_changes {route_args} {
  detailed_route {*}$route_args
  for {set round 1} {$round <= 5} {incr round} {
    if {![check_antennas -report_file $::report_dir/eco_antennas.txt]} break
    if {[catch {repair_antennas sg13g2_antennanp -ratio_margin 20 -diode_only} message]} {
      utl::warn ECO 3 "antenna repair stopped: $message"
      break
    }
    detailed_route {*}$route_args
  }
  report_line "antenna check: [check_antennas -report_file $::report_dir/eco_antennas.txt] violations"
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement -verbose
  report_line "router violations [detailed_route_num_drvs]"
}

# SCAN
set scan_flop_cache {}
proc scan_flops {domain} {
  if {![dict exists $::scan_flop_cache $domain]} {
    set flops {}
    foreach inst [$::block getInsts] {
      if {[is_scan_flop $inst] && ![string match eco1_* [[[$inst findITerm Q] getNet] getName]]
          && [flop_clock_port $inst] eq $domain} {
        lappend flops $inst
      }
    }
    dict set ::scan_flop_cache $domain $flops
  }
  return [dict get $::scan_flop_cache $domain]
}

# SWEEP
# A cell whose outputs drive nothing but antenna diodes is removed with its
# diodes, and its inputs are looked at in turn.
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

proc net_is_dead {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 0
    }
  }
  return 1
}

proc sweep {nets} {
  set removed {}
  set todo {}
  foreach net $nets {
    lappend todo [$net getName]
  }
  while {[llength $todo]} {
    set todo [lassign $todo name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || ![net_is_dead $net]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach iterm [$net getITerms] {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
      continue
    }
    set cell [$driver getInst]
    if {[is_sequential $cell]} continue
    set outputs {}
    set dead 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
        if {![net_is_dead [$iterm getNet]]} {
          set dead 0
        }
      }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    foreach output $outputs {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend removed [[$iterm getInst] getName]
          odb::dbInst_destroy [$iterm getInst]
        }
      }
    }
    lappend removed [$cell getName]
    odb::dbInst_destroy $cell
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    lappend todo {*}$inputs
  }
  return $removed
}

# FREE SITES
# Rows with the start cells, hard and soft blockages and placed new cells taken
# out. A new cell goes to the free run of sites nearest to where it is wanted.
proc build_free_sites {} {
  set ::row_segments {}
  set rows [$::block getRows]
  set ::row_height [[[lindex $rows 0] getSite] getHeight]
  set ::row_base ""
  foreach row $rows {
    lassign [$row getOrigin] x y
    if {$::row_base eq "" || $y < $::row_base} {
      set ::row_base $y
    }
  }
  # Only the band between the macro rows is used. Below the south row a cell
  # reaches the logic only around the macros: in the first trial a register
  # placed there drove 0.42 pF.
  set core [$::block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set band_low [$core yMin]
  set band_high [$core yMax]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($::macro_halo_pins * $::dbu)}]
    if {[$box yMax] < $middle} {
      set band_low [expr {max($band_low, [$box yMax] + $halo)}]
    } else {
      set band_high [expr {min($band_high, [$box yMin] - $halo)}]
    }
  }
  foreach row $rows {
    lassign [$row getOrigin] x y
    if {$y < $band_low || $y + $::row_height > $band_high} continue
    set site [[$row getSite] getWidth]
    dict lappend ::row_segments [row_index $y] [list $x [expr {$x + $site * [$row getSiteCount]}] $site [$row getOrient]]
  }
  set ::occupied {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    occupy [$inst getBBox]
  }
  foreach blockage [$::block getBlockages] {
    occupy [$blockage getBBox]
  }
}

proc row_index {y} {
  return [expr {int(round(double($y - $::row_base) / $::row_height))}]
}

proc occupy {box} {
  set first [expr {int(floor(double([$box yMin] - $::row_base) / $::row_height))}]
  set last [expr {int(ceil(double([$box yMax] - $::row_base) / $::row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::occupied $index [list [$box xMin] [$box xMax]]
  }
}

proc place_in_gap {inst x y} {
  set width [[$inst getMaster] getWidth]
  set want_x [expr {round($x * $::dbu)}]
  set want_y [expr {round($y * $::dbu)}]
  set centre [row_index $want_y]
  set best ""
  for {set step 0} {$step < 300} {incr step} {
    if {$best ne "" && $step * $::row_height > $best_cost} break
    foreach index [lsort -unique [list [expr {$centre + $step}] [expr {$centre - $step}]]] {
      if {![dict exists $::row_segments $index]} continue
      set row_y [expr {$::row_base + $index * $::row_height}]
      set taken {}
      if {[dict exists $::occupied $index]} {
        set taken [lsort -integer -index 0 [dict get $::occupied $index]]
      }
      foreach segment [dict get $::row_segments $index] {
        lassign $segment start end site orient
        set free_from $start
        foreach interval [concat $taken [list [list $end $end]]] {
          lassign $interval low high
          set free_to [expr {min($low, $end)}]
          if {$free_to - $free_from >= $width} {
            set candidate [expr {min(max($want_x, $free_from), $free_to - $width)}]
            set candidate [expr {$start + int(ceil(double($candidate - $start) / $site)) * $site}]
            if {$candidate + $width <= $free_to} {
              set cost [expr {abs($candidate - $want_x) + abs($row_y - $want_y)}]
              if {$best eq "" || $cost < $best_cost} {
                set best [list $candidate $row_y $orient $index]
                set best_cost $cost
              }
            }
          }
          set free_from [expr {max($free_from, $high)}]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }
  lassign $best bx by orient index
  $inst setOrient $orient
  $inst setLocation $bx $by
  $inst setPlacementStatus PLACED
  dict lappend ::occupied $index [list $bx [expr {$bx + $width}]]
  dict unset ::position $inst
}

# LEGALIZATION
# Every start cell is locked, so that only new and resized cells move.
proc legalize_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::release_cells $name]} continue
    lassign [dict get $::release_cells $name] location master status
    if {$master ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {1500 300}
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  set ::position {}
}

# Start cells, unchanged nets and the clock tree are held through repair, so
# that repair works on the new paths only.
proc hold_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_cells [$inst getName]]} {
      $inst setDoNotTouch true
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" || [dict exists $::release_nets $name] || [string match eco1_pin_net_* $name]} {
      $net setDoNotTouch true
    }
  }
}

proc release_start_cells {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch false
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch false
  }
}

proc summary {title} {
  set report [open $::report_file a]
  puts $report $title
  foreach corner {slow fast} {
    puts $report [format "  %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $report
}

# The worst paths into the new and changed registers, at each corner.
proc report_new_endpoints {} {
  set pins {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::release_cells $name] && ![string match u_regs.core_rdata* $name]} continue
    if {![is_sequential $inst] || [[$inst getMaster] isBlock]} continue
    foreach pin {D SCD RESET_B} {
      set pin_object [sta::find_pin $name/$pin]
      if {$pin_object ne "NULL"} {
        lappend pins $pin_object
      }
    }
  }
  set stem $::report_dir/[file rootname [file tail $::report_file]]
  report_checks -to $pins -path_delay max -group_path_count 3 -fields {slew cap fanout} > ${stem}_new_setup.txt
  report_checks -to $pins -path_delay min -group_path_count 3 > ${stem}_new_hold.txt
}
