proc flop_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $cell] || [string match sg13g2_lgcp_* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"}]
}

# Spare flops stay out of the chains and off the clock to save the tree's loads
# and power. Only a flop named spare_* whose CLK is on a tie-low counts as one,
# so a spare that an ECO has clocked is stitched and checked like any other.
proc is_spare_flop {inst} {
  if {![string match spare_* [$inst getName]] || ![is_scan_flop $inst]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $::tie_low 0]} {
      return 1
    }
  }
  return 0
}

# OpenROAD's own scan_replace fails on IHP once the grid exists, and
# execute_dft_plan can mix clocks in a chain, so both steps are done by odb.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "no scan_en net"
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_flop_of [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set master [[ord::get_db] findMaster [dict get $::scan_flop_of [[$inst getMaster] getName]]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en
  }
  utl::info FLW 1 "Replaced [llength $flops] flops by scan flops."
}

# A synchronizer's first stage is kept directly ahead of its second stage, so
# that its output feeds nothing but that flop. A first stage takes its D from a
# tie (reset synchronizer), from a flop of the other clock, or from a reset port
# (the BIST select synchronizer samples core_rst_n as data; in rb2 chain 0 ended
# on its first stage and sign-off's crossing check failed).
proc is_first_stage {flop domain} {
  set d_net [[$flop findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return 0
  }
  set source $d_net
  while {[set driver [$source getFirstOutput]] ne "NULL" &&
         [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set source [[[$driver getInst] findITerm A] getNet]
  }
  foreach bterm [$source getBTerms] {
    if {[$bterm getName] in {core_rst_n reg_rst_n}} {
      return 1
    }
  }
  foreach iterm [$d_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      return 1
    }
    if {[is_scan_flop $driver] && [flop_clock_port $driver] ne $domain} {
      return 1
    }
  }
  return 0
}

# Loads of a net, seen through the buffers that repair inserts.
proc net_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

proc second_stage_of {flop domain} {
  if {![is_first_stage $flop $domain]} {
    return ""
  }
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach load [net_loads $q_net] {
    if {[string match *dbBTerm* $load]} {
      return ""
    }
    if {[[$load getMTerm] getName] ne "SCD"} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![is_scan_flop $next] || [flop_clock_port $next] ne $domain} {
    return ""
  }
  return $next
}

# Units of a domain in serpentine order over one vertical stripe: north along
# its west half and back south along its east half, in bands of band_height.
proc serpentine {units band_height} {
  if {![llength $units]} {
    return {}
  }
  set by_x [lsort -real -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach unit $part {
      set band [expr {int(floor([lindex $unit 2] / $band_height))}]
      set along [expr {($band % 2) ? -[lindex $unit 1] : [lindex $unit 1]}]
      lappend keyed [list [expr {$direction * $band}] $along $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc stitch_domain {domain flops ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Pair synchronizer stages
  set second_of {}
  set paired {}
  foreach flop $flops {
    set next [second_stage_of $flop $domain]
    if {$next ne "" && ![dict exists $paired [$next getName]]} {
      dict set second_of [$flop getName] $next
      dict set paired [$next getName] 1
    }
  }
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $paired $name] && ![dict exists $second_of $name]} continue
    set members [list $flop]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    lassign [[lindex $members end] getLocation] x y
    lappend units [list $members [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Stripes by x, one chain each
  set count [llength $ports]
  set by_x [lsort -real -index 1 $units]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] in_name out_name
    set stripe [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set previous [[$block findBTerm $in_name] getNet]
    set length 0
    foreach unit [serpentine $stripe 20.0] {
      foreach flop [lindex $unit 0] {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
          set net [odb::dbNet_create $block "scan_q_[incr ::scan_net_index]"]
          $q connect $net
        }
        set previous [$q getNet]
        incr length
      }
    }
    # The last flop reaches its scan_out pin through a buffer placed beside it,
    # so that the long wire to the south edge stays off its functional net.
    set name [string map {[ _ ] {}} $out_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] ${name}_buffer]
    [$buffer findITerm A] connect $previous
    set drive [odb::dbNet_create $block ${name}_drive]
    [$buffer findITerm X] connect $drive
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    set out [$block findBTerm $out_name]
    set old [$out getNet]
    $out disconnect
    $out connect $drive
    remove_idle_tie $old
    lappend lengths $length
  }
  utl::info FLW 2 "Stitched $domain into [llength $lengths] chains of [join $lengths {, }] flops."
}

proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  foreach inst $drivers {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc stitch_scan_chains {} {
  set core {}
  set register {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst] || [is_spare_flop $inst]} continue
    switch [flop_clock_port $inst] {
      core_clk { lappend core $inst }
      reg_clk { lappend register $inst }
      default { error "scan flop [$inst getName] has no clock from core_clk or reg_clk" }
    }
  }
  set core_ports {}
  for {set chain 0} {$chain < $::core_chains} {incr chain} {
    lappend core_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  stitch_domain core_clk $core $core_ports
  stitch_domain reg_clk $register [list [list "scan_in\[$::core_chains\]" "scan_out\[$::core_chains\]"]]
}
