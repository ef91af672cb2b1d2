# Run with openroad -exit, one session per corner and mode:
#   CHECK_CORNER=slow CHECK_DB=build/pnce/8_final.odb CHECK_SPEF=build/pnce/8_final_slow.spef
# CHECK_SDC defaults to the functional constraints. Without CHECK_SPEF the
# parasitics are estimated from placement.
source flow/settings.tcl
set_thread_count 4

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pnce_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

set insertion_limit 2.7
set skew_limit 0.6
set boundary_limit 0.3

foreach file [list $database $sdc {*}$spef] {
  if {![file exists $file]} {
    puts "FAIL check_clock: $file is missing"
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

# CLOCK-PATH SLEW LIMITS
# set_max_transition is wrapped while the constraints are read, so that every
# -clock_path limit is known with the clocks it names.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach arg $args {
      if {[string match -* $arg]} continue
      if {$value eq ""} {
        set value $arg
      } else {
        lappend objects {*}$arg
      }
    }
    lappend ::clock_slew_limits [list $value $objects]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

source flow/parasitics.tcl
set_corner_parasitics $corner default
if {[llength $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# CLOCK NETWORK
# Walks from the clock port through every cell up to register and SRAM clock
# pins, which are the leaves. Every pin on the way is a tree pin.
proc walk_clock {net} {
  set tree {}
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend tree $name [$inst getName]/GCLK
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock] || [get_property [get_pins $name] is_register_clock]} {
        lappend tree $name
        lappend leaves $name
      } else {
        # Buffers, inverters, delay cells and muxes carry the clock on.
        lappend tree $name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$inst getName]/[[$output getMTerm] getName]
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $tree $leaves]
}

proc port_registers {clock} {
  set pins {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {core_clk reg_clk core_rst_n reg_rst_n}} continue
    if {[get_property $port direction] eq "input"} {
      foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set inst [get_name [get_cells -of_objects [$path_end pin]]]
        set clock_pin [get_pins -quiet $inst/CLK]
        if {$clock_pin ne ""} { lappend pins [get_full_name $clock_pin] }
      }
    } else {
      foreach path_end [find_timing_paths -to $port -path_delay max] {
        foreach pin [[$path_end path] pins] {
          if {[get_property $pin is_register_clock]} {
            lappend pins [get_full_name $pin]
            break
          }
        }
      }
    }
  }
  set mine {}
  foreach name [lsort -unique $pins] {
    set clocks [lmap item [get_property [get_pins $name] clocks] {get_name $item}]
    if {$clock in $clocks} {
      lappend mine $name
    }
  }
  return $mine
}

# Report line with the largest slew of a list of {slew pin} pairs.
proc slew_line {clock label slews} {
  if {![llength $slews]} {
    return [format "%-8s %-24s %8s" $clock $label none]
  }
  set worst [lindex $slews 0]
  foreach item $slews {
    if {[lindex $item 0] > [lindex $worst 0]} {
      set worst $item
    }
  }
  return [format "%-8s %-24s %8.3f ns  %s" $clock $label {*}$worst]
}

# Arrival of the rising edge, midway between early and late, as used for the
# skew and the boundary window. Insertion is the late arrival. A pin that no
# clock reaches reads an infinite arrival and returns an empty list.
proc arrival {name} {
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
  }
  return [list $late [expr {($late + $early) / 2}]]
}

set failures {}
set report {}
lappend report [format "%-10s %-8s %-6s %s" corner $corner sdc $sdc]

# CLOCK TREES
foreach clock {core_clk reg_clk} {
  lassign [walk_clock [[$block findBTerm $clock] getNet]] tree leaves
  if {![llength $leaves]} {
    lappend failures "$clock reaches no clock pin"
    continue
  }
  lappend report [format "%-8s %-24s %8d" $clock "clock pins" [llength $leaves]]

  # Clock-path slew
  # Every tree pin is read, and the clock pins of registers and SRAMs are reported
  # apart from the pins of buffers, gates and muxes. A pin without a slew, or one
  # that the clock does not reach in this mode, leaves the figures incomplete.
  set leaf_pins [dict create]
  foreach name $leaves {
    dict set leaf_pins $name 1
  }
  set clock_pin_slews {}
  set internal_slews {}
  set unread {}
  foreach name $tree {
    set pin [get_pins -quiet $name]
    set slew ""
    if {$pin ne "" && $clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      set slew [get_property $pin slew_max]
    }
    if {![string is double -strict $slew] || $slew <= 0.0} {
      lappend unread $name
    } elseif {[dict exists $leaf_pins $name]} {
      lappend clock_pin_slews [list $slew $name]
    } else {
      lappend internal_slews [list $slew $name]
    }
  }
  set slews [concat $clock_pin_slews $internal_slews]
  lappend report [format "%-8s %-24s %8d" $clock "tree pins" [llength $tree]]
  lappend report [slew_line $clock "worst slew" $slews]
  lappend report [slew_line $clock "worst clock-pin slew" $clock_pin_slews]
  lappend report [slew_line $clock "worst buffer/gate slew" $internal_slews]
  if {[llength $unread]} {
    lappend failures "$clock slew not read at [llength $unread] of [llength $tree] tree pins, first [lindex $unread 0]"
  }
  if {![llength $clock_pin_slews]} {
    lappend failures "$clock has no register or SRAM clock pin with a slew"
  }
  if {![llength $internal_slews]} {
    lappend failures "$clock has no buffer or gate pin with a slew"
  }

  foreach entry $clock_slew_limits {
    lassign $entry limit objects
    set applies [expr {![llength $objects]}]
    foreach object $objects {
      if {![string match *_p_Clock $object] || [get_name $object] eq $clock} {
        set applies 1
      }
    }
    if {!$applies} continue
    set over 0
    foreach item $slews {
      lassign $item slew name
      if {$slew > $limit} {
        incr over
        if {$over <= 20} {
          lappend failures "$clock slew [format %.3f $slew] ns at $name over $limit"
        }
      }
    }
    lappend report [format "%-8s %-24s %8.3f ns  (%d tree pins over)" $clock "clock slew limit" $limit $over]
  }

  # Insertion and skew
  set late_max 0.0
  set late_pin ""
  set mid_min 1e9
  set mid_max -1e9
  set unclocked {}
  foreach name $leaves {
    set times [arrival $name]
    if {![llength $times]} {
      lappend unclocked $name
      continue
    }
    lassign $times late mid
    if {$late > $late_max} {
      set late_max $late
      set late_pin $name
    }
    set mid_min [expr {min($mid_min, $mid)}]
    set mid_max [expr {max($mid_max, $mid)}]
  }
  if {[llength $unclocked]} {
    lappend failures "$clock arrival not read at [llength $unclocked] of [llength $leaves] clock pins, first [lindex $unclocked 0]"
    continue
  }
  set skew [expr {$mid_max - $mid_min}]
  lappend report [format "%-8s %-24s %8.3f ns  %s" $clock "insertion (late)" $late_max $late_pin]
  lappend report [format "%-8s %-24s %8.3f ns" $clock "skew" $skew]
  if {$clock eq "core_clk"} {
    if {$late_max > $insertion_limit} {
      lappend failures "core_clk insertion [format %.3f $late_max] ns over $insertion_limit at $late_pin"
    }
    if {$skew > $skew_limit} {
      lappend failures "core_clk skew [format %.3f $skew] ns over $skew_limit"
    }
  }

  # Boundary registers
  set boundary [port_registers $clock]
  if {[llength $boundary]} {
    set sum 0.0
    set mids {}
    foreach name $boundary {
      set mid [lindex [arrival $name] 1]
      lappend mids [list $mid $name]
      set sum [expr {$sum + $mid}]
    }
    set mean [expr {$sum / [llength $mids]}]
    set worst {0.0 ""}
    foreach item $mids {
      set off [expr {abs([lindex $item 0] - $mean)}]
      if {$off > [lindex $worst 0]} {
        set worst [list $off [lindex $item 1]]
      }
    }
    lappend report [format "%-8s %-24s %8d" $clock "boundary registers" [llength $mids]]
    lappend report [format "%-8s %-24s %8.3f ns" $clock "boundary mean" $mean]
    lappend report [format "%-8s %-24s %8.3f ns  %s" $clock "boundary worst offset" {*}$worst]
    if {[lindex $worst 0] > $boundary_limit} {
      lappend failures "$clock boundary register [lindex $worst 1] [format %.3f [lindex $worst 0]] ns from the mean, over $boundary_limit"
    }
  } elseif {$clock eq "core_clk"} {
    lappend failures "core_clk has no boundary registers"
  }
}
if {![llength $clock_slew_limits]} {
  lappend report "no set_max_transition -clock_path in $sdc, so the slew figures are not judged against a limit"
}

puts [join $report "\n"]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL check_clock: $failure"
  }
  exit 1
}
puts "PASS check_clock $corner"
exit 0
