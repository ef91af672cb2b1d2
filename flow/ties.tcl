# Shares the tie cells of one kind between nearby loads. Loads are grouped
# greedily from the west: each group takes a pin and up to seven more pins of
# the same kind within reach_um of it (Manhattan), nearest first, and keeps one
# tie at the group's centre for the placer to legalize. The other ties and
# their nets are removed. Spare cells and their ties are left as they are.
proc share_ties {master_name reach_um {group_size 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Loads
  set points {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} continue
    set net [tie_output_net $inst]
    if {$net eq "NULL"} continue
    set loads {}
    set spare 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match spare_* [[$iterm getInst] getName]]} {
        set spare 1
      }
      lappend loads $iterm
    }
    if {$spare || ![llength $loads]} continue
    lappend ties $inst
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm $inst]
    }
  }

  # Grid of reach_um squares, so that each seed looks at its neighbours only
  set grid {}
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend grid [list [expr {int($x / $reach_um)}] [expr {int($y / $reach_um)}]] $index
    incr index
  }

  # Groups
  set taken {}
  set kept {}
  foreach seed [lsort -real -index 0 -indices $points] {
    if {[dict exists $taken $seed]} continue
    lassign [lindex $points $seed] seed_x seed_y
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {int($seed_x / $reach_um) + $dx}] [expr {int($seed_y / $reach_um) + $dy}]]
        if {![dict exists $grid $key]} continue
        foreach other [dict get $grid $key] {
          if {$other == $seed || [dict exists $taken $other]} continue
          lassign [lindex $points $other] x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $reach_um} {
            lappend near [list $distance $other]
          }
        }
      }
    }
    set group [list $seed]
    foreach item [lrange [lsort -real -index 0 $near] 0 [expr {$group_size - 2}]] {
      lappend group [lindex $item 1]
    }

    # A tie that already serves a group is never taken twice.
    set tie NULL
    foreach member $group {
      set candidate [lindex [lindex $points $member] 3]
      if {![dict exists $kept $candidate]} {
        set tie $candidate
        break
      }
    }
    if {$tie eq "NULL"} {
      set tie [odb::dbInst_create $block [$candidate getMaster] ${master_name}_shared_[incr ::shared_tie_index]]
      set tie_net [odb::dbNet_create $block [$tie getName]_net]
      [lindex [tie_output_iterms $tie] 0] connect $tie_net
      global_connect
    }
    set tie_net [tie_output_net $tie]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      dict set taken $member 1
      lassign [lindex $points $member] x y iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[$iterm getNet] ne $tie_net} {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    set master [$tie getMaster]
    set count [llength $group]
    $tie setLocation [expr {round($sum_x / $count * $dbu) - [$master getWidth] / 2}] \
      [expr {round($sum_y / $count * $dbu) - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    dict set kept $tie 1
  }

  # Ties left without a load
  set removed 0
  foreach tie $ties {
    if {[dict exists $kept $tie]} continue
    set net [tie_output_net $tie]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        error "share_ties: [$tie getName] still drives [[$iterm getInst] getName]"
      }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  return [list [llength $ties] [dict size $kept] $removed [llength $points]]
}

proc tie_output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc tie_output_net {inst} {
  set iterm [lindex [tie_output_iterms $inst] 0]
  return [expr {$iterm eq "" ? "NULL" : [$iterm getNet]}]
}
set shared_tie_index 0
