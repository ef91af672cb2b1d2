source flow/settings.tcl
set_thread_count $threads
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# CONSTRAINTS
# OpenSTA only warns about names that match nothing, so its messages are
# caught and any warning fails the stage.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $file: $message"
  }
  if {[regexp {WARNING STA-} $text]} {
    error "$file names objects that do not exist"
  }
}

# The repairing stages read the functional constraints with scan_en and
# test_mode left free, so that their nets are buffered like any other and the
# shift paths get hold repair. Sign-off holds them by case analysis in each mode.
# No functional path starts at them, so they are held to their shift budget
# (10 ns into the 40 ns shift period) rather than to the core period.
# The Liberty slew limit of 2.5 ns let repair leave 1.75 ns edges on long nets of
# the reciprocal at the slow corner, each costing over a nanosecond. The
# repairing stages hold every net to 0.75 ns instead.
proc read_flow_constraints {} {
  read_constraints constraints/pnce_func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_delay 30.0 -from [get_ports {scan_en test_mode}]
  set_max_transition 0.75 [current_design]
}

# MACRO PIN BUFFERS
# A buffer just outside the macro's pin edge, beside the pin: for an input it
# drives the pin alone, for an output it drives the pin's whole net.
proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc buffer_macro_pin {iterm name} {
  set offset_um 4.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set macro_box [$inst getBBox]
  set macro_mid [expr {([$macro_box yMin] + [$macro_box yMax]) / 2.0 / $dbu}]
  lassign [iterm_xy $iterm] pin_x pin_y
  set y [expr {$pin_y > $macro_mid ? $pin_y + $offset_um : $pin_y - $offset_um}]
  if {[$iterm isOutputSignal]} {
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 \
      -location [list $pin_x $y] -buffer_name $name -net_name ${name}_net
  } else {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_2 \
      -location [list $pin_x $y] -buffer_name $name -net_name ${name}_net
  }
}

# BUFFER CHAINS
# repair_timing can string dozens of rebuffer cells in series on a side path
# and then leave that path failing. Chains of four or more are taken out, and
# the caller repairs again.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    set current $inst
    while 1 {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match rebuffer* [$next getName]]} break
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= 4} {
      foreach link $chain {
        lappend names [$link getName]
      }
    }
  }
  utl::info FLW 34 "Removing [llength $names] buffers in chains of four or more."
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# SPARE CELLS
# A spare is tied when every input is on a tie of its own group (RESET_B on a
# tie-high, the rest on a tie-low) and no output has a load.
proc spare_tied {inst group kind} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind in {tielo tiehi}} {
        if {$net eq "NULL"} {
          return 0
        }
      } elseif {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
          return 0
        }
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            return 0
          }
        }
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set tie [expr {[$mterm getName] eq "RESET_B" ? "tiehi" : "tielo"}]
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ${group}_${tie}_* [[$other getInst] getName]]} {
        set driven 1
      }
    }
    if {!$driven} {
      return 0
    }
  }
  return 1
}

# One report line: spares, how many are fixed and tied, and with a reference
# (name to location and orientation) how many are still where it had them.
proc spare_status {block {reference {}}} {
  set total 0
  set fixed 0
  set tied 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_[0-9]+)_([a-z]+)_[0-9]+$} [$inst getName] -> group kind]} continue
    incr total
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      incr fixed
    }
    if {[spare_tied $inst $group $kind]} {
      incr tied
    }
    if {[dict exists $reference [$inst getName]] &&
        [dict get $reference [$inst getName]] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr kept
    }
  }
  set line [format "%-28s %10d, fixed %d, tied %d" "spare cells" $total $fixed $tied]
  if {[dict size $reference]} {
    append line [format ", in place %d of %d" $kept [dict size $reference]]
  }
  return $line
}
