source flow/open.tcl
# The back-end stages run on four threads, so that their results repeat.
set_thread_count 4
read_db $build_dir/4_place.odb
read_flow_constraints
source flow/parasitics.tcl
set_corner_parasitics slow
set_corner_parasitics fast
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
set_dont_use $place_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CLOCK NETS
# Buffers that placement repair put on the clock nets come out, so that the
# tree starts from the bare port and gate nets.
proc clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found $inst {*}[clock_buffers [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[clock_buffers [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}

set removed 0
foreach port {core_clk reg_clk} {
  foreach buffer [lreverse [clock_buffers [[$block findBTerm $port] getNet]]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 32 "Removed $removed buffers from the clock nets."

estimate_parasitics -placement
report_worst_slack -max > $report_dir/cts_before.txt
report_tns >> $report_dir/cts_before.txt

# CLOCK TRUNK GEOMETRY
# The band lies between the macro rows. The trunk runs north in the west margin,
# east along the middle of the band to the core's centre, and splits there
# into a balanced tree of taps on the band's middle line.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set south_top $core_y
set north_bottom $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] < ($core_y + $core_top) / 2} {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  }
}
set band_middle [expr {($south_top + $north_bottom) / 2}]
set trunk_x [expr {$core_x + 7.0}]
set centre_x [expr {($core_x + $core_right) / 2}]

set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
set trunk_step 500.0               ;# longest trunk run between buffers
set tap_levels 3                   ;# 2^3 taps

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {$core_y + 5.0}]

# TRUNK CELLS
set trunk_index 0
set trunk_nets {}

proc trunk_buffer {master x y input} {
  set block [ord::get_db_block]
  set name clock_trunk_[incr ::trunk_index]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([[$block getCoreArea] xMin], round($x * $::dbu) - $width / 2)}]
  $inst setLocation $x [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_nets $output
  return $output
}

# Repeaters at even spacing along a path of straight runs; the caller puts the
# cell at the far end.
proc trunk_run {net points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {int(ceil($length / $::trunk_step)) - 1}]
  set spacing [expr {$length / ($count + 1)}]
  set walked 0.0
  set next $spacing
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$run == 0} continue
    while {$count > 0 && $next <= $walked + $run} {
      set fraction [expr {($next - $walked) / $run}]
      set net [trunk_buffer $::trunk_cell [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
      set next [expr {$next + $spacing}]
      incr count -1
    }
    set walked [expr {$walked + $run}]
  }
  return $net
}

# Each tap comes back with its position, its input net and the input net of
# the branch buffer above it, where the clock gates join.
proc branch {net x y span level {upper ""}} {
  if {$level == 0} {
    return [list [trunk_buffer $::tap_cell $x $y $net] $x $y $net $upper]
  }
  set node [trunk_buffer $::trunk_cell $x $y $net]
  set taps {}
  foreach side {-1 1} {
    set child_x [expr {$x + $side * $span / 2}]
    set arriving [trunk_run $node [list [list $x $y] [list $child_x $y]]]
    lappend taps {*}[branch $arriving $child_x $y [expr {$span / 2}] [expr {$level - 1}] $net]
  }
  return $taps
}

# Sinks come off the port net before the trunk is built on it.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}

set root [trunk_buffer $trunk_cell $root_x $root_y $clock_net]
set trunk_path [list [list $root_x $root_y] [list $trunk_x $root_y] [list $trunk_x $band_middle] [list $centre_x $band_middle]]
set net [trunk_run $root $trunk_path]
set taps [branch $net $centre_x $band_middle [expr {($core_right - $core_x) / 2}] $tap_levels]

# SINKS TO TAPS
# Registers go to the nearest tap. Clock gates are copied per tap region below,
# and SRAM clock pins wait until the tree is built.
set tap_nets {}
set tap_sinks {}
foreach {tap_net tap_x tap_y tap_input gate_input} $taps {
  lappend tap_nets [$tap_net getName]
  dict set tap_sinks [$tap_net getName] 0
}

proc nearest_tap {iterm} {
  lassign [pin_xy $iterm] x y
  set best {}
  foreach {tap_net tap_x tap_y tap_input gate_input} $::taps {
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $tap_net $gate_input]
    }
  }
  return [lrange $best 1 2]
}

set sram_clock_pins {}
set clock_gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [nearest_tap $iterm] tap_net gate_input
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  } elseif {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  } else {
    $iterm connect $tap_net
    dict incr tap_sinks [$tap_net getName]
  }
}

# CLOCK GATE COPIES
# A gate's registers spread over up to the whole band, and one tree across it
# arrives about 0.5 ns after the taps' trees. Each gate is copied once for every
# tap region that holds its registers, and each copy is placed among them, so
# that its tree is no wider than a tap's own.
# A copy whose registers' centre lies below the top of the south macro row goes
# just above the row instead. In rd1 the reciprocal's and the solver's copies for
# registers in the strip under the row sat in the strip, with their feed above
# the row and their driver legalized above it, so the clock crossed the row
# twice: those registers came 2.90 ns late (limit 2.7) and the skew was 0.77 ns.
# From above the row the strip leaves step below reaches them as it reaches the
# strip registers of any other leaf.
proc gate_copy {gate suffix} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$suffix]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set output [odb::dbNet_create $block [$copy getName]_gclk]
  $output setSigType CLOCK
  [$copy findITerm GCLK] connect $output
  return $copy
}

proc place_at_centre {inst iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  $inst setLocation [expr {round($sum_x / $count * $::dbu)}] [expr {round($sum_y / $count * $::dbu)}]
  $inst setPlacementStatus PLACED
}

set gate_copies {}
foreach gate $clock_gates {
  set groups {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [lindex [nearest_tap $iterm] 0] $iterm
    }
  }
  set largest {}
  dict for {tap_net iterms} $groups {
    if {![llength $largest] || [llength $iterms] > [llength [dict get $groups $largest]]} {
      set largest $tap_net
    }
  }
  dict for {tap_net iterms} $groups {
    if {$tap_net eq $largest} {
      set copy $gate
    } else {
      set copy [gate_copy $gate [string map {clock_trunk_ tap_ _net ""} [$tap_net getName]]]
      set output [[$copy findITerm GCLK] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
    }
    place_at_centre $copy $iterms
    lassign [$copy getLocation] copy_x copy_y
    if {[microns $copy_y] < $south_top} {
      $copy setLocation $copy_x [expr {round(($south_top + $row_height) * $dbu)}]
    }
    dict lappend gate_copies $tap_net $copy
  }
}

# GATE FEEDS
# The gates of a tap region share buffers on the net above the tap, since the
# gate adds about as much delay as the branch buffer and the tap that the
# registers beside it see. Each gate then drives a single buffer, so that its
# weak output sees one pin. A feed takes at most eight gates, in groups along
# x: with revision B's gates a tap region holds up to 15 copies, and one feed
# for all of them put a split level below the feed on every gated path (rb2 at
# the clock tree stage: the latest gated tree's mean 2.591 ns, against 2.465 ns
# with feeds of eight in ct1 and 2.268 ns with release 1.2's eight gates in rb0).
set feed_cell sg13g2_buf_8
set gate_driver_cell sg13g2_buf_8
set feed_fanout 8
foreach {tap_net tap_x tap_y tap_input gate_input} $taps {
  if {![dict exists $gate_copies $tap_net]} continue
  set gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $gate_copies $tap_net]]
  set groups [expr {int(ceil([llength $gates] / double($feed_fanout)))}]
  set size [expr {int(ceil([llength $gates] / double($groups)))}]
  for {set first 0} {$first < [llength $gates]} {incr first $size} {
    set feed [trunk_buffer $feed_cell $tap_x [expr {$tap_y + 2 * $row_height}] $gate_input]
    foreach gate [lrange $gates $first [expr {$first + $size - 1}]] {
      [$gate findITerm CLK] connect $feed
      set gated [[$gate findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $gate_driver_cell] [$gate getName]_driver]
      $driver setLocation {*}[$gate getLocation]
      $driver setPlacementStatus PLACED
      [$driver findITerm A] connect $gated
      set driven [odb::dbNet_create $block [$driver getName]_net]
      $driven setSigType CLOCK
      [$driver findITerm X] connect $driven
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
      }
    }
  }
}

# TRUNK DIODES
# The trunk's long wide wires break the antenna ratio at the buffer inputs as
# soon as a later reroute changes their layers, and a diode added then by
# antenna repair has left a trunk net open. Each load of a trunk net, the clock
# gate copies on the feeds included, gets its diode now, before the first route.
set diode_cell sg13g2_antennanp
set diodes 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![string match clock_trunk_* [$load getName]] && ![string match sg13g2_*lgcp_* [[$load getMaster] getName]]} continue
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] [$load getName]_diode]
    lassign [$load getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
utl::info FLW 33 "Placed $diodes diodes on the clock trunk."

# Legalize the trunk, then hold it where it is.
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# NON-DEFAULT RULE
set tech [ord::get_db_tech]
set ndr_width {}
set ndr_spacing {}
foreach layer_name {Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  lappend ndr_width $layer_name [expr {2 * [microns [$layer getWidth]]}]
  lappend ndr_spacing $layer_name [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# REGISTER PORT CLOCK
# The register port's registers sit in the strip under the south macro row, and
# the handshake's and synchronizers' reg_clk registers just above it. On one
# tree for both, the builder put the upper levels above the row in rd1, and the
# port registers came back down through strip buffers at 0.78 to 1.38 ns, one
# 0.34 ns from their mean (limit 0.3). The registers above the row now hang on a
# buffer of their own beside the port, so that the port net's tree stays in the
# strip, and that buffer's net gets a tree of its own above the row.
set reg_net [[$block findBTerm reg_clk] getNet]
set upper_pins {}
foreach iterm [$reg_net getITerms] {
  if {[$iterm isInputSignal] && [lindex [pin_xy $iterm] 1] > $south_top} {
    lappend upper_pins $iterm
  }
}
set upper_net ""
if {[llength $upper_pins]} {
  set reg_port_box [[$block findBTerm reg_clk] getBBox]
  set upper_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] reg_clk_upper]
  $upper_buffer setLocation [expr {([$reg_port_box xMin] + [$reg_port_box xMax]) / 2}] [expr {round(($core_y + 5.0) * $dbu)}]
  $upper_buffer setPlacementStatus PLACED
  [$upper_buffer findITerm A] connect $reg_net
  set upper_net [odb::dbNet_create $block reg_clk_upper_net]
  $upper_net setSigType CLOCK
  [$upper_buffer findITerm X] connect $upper_net
  foreach iterm $upper_pins {
    $iterm disconnect
    $iterm connect $upper_net
  }
  detailed_placement
}
utl::info FLW 42 "Moved [llength $upper_pins] reg_clk clock pins above the south macro row to a buffer of their own."

# LEAF TREES
# Every tap net and every net behind a clock gate is named, or the tree builder
# would buffer the trunk again and leave the gated nets bare.
set tree_nets $tap_nets
lappend tree_nets [$reg_net getName]
if {$upper_net ne ""} {
  lappend tree_nets [$upper_net getName]
}
set report [open $report_dir/cts_gates.txt w]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set driver [$block findInst [$inst getName]_driver]
  if {$driver ne "NULL"} {
    set gated [[$driver findITerm X] getNet]
  }
  lappend tree_nets [$gated getName]
  lassign [pin_xy [$inst findITerm GCLK]] x y
  puts $report [format "%-48s %8.1f %8.1f %5d" [$inst getName] $x $y [expr {[llength [$gated getITerms]] - 1}]]
}
close $report

# The net names go in as plain words, since list braces around an escaped
# name make the tree builder miss the net.
# The tree is built of buf_8 alone. Offered buf_16, the builder took it for
# 870 leaves of 6.2 pins and 118 um on average in r15, where buf_8 kept
# typical clock-pin slew near 125 ps; buf_4 reached 193 ps against 150.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list sg13g2_buf_8 \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets

# GATE DRIVERS
# Something after the gate feeds moves a gate's driver towards the tree below
# it. In rd2 the BIST gates' drivers went from beside their gates above the
# south macro row into the strip, up to 185 um away, and each gate's weak output
# drove that wire: 1.10 ns of slew at the slow corner, and those registers came
# 3.09 ns late (limit 2.7). The drivers go back beside their gates after the tree
# and again before the last legalization, so that a gate always sees one short
# net.
proc drivers_beside_gates {} {
  set block [ord::get_db_block]
  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set driver [$block findInst [$inst getName]_driver]
    if {$driver eq "NULL"} continue
    lassign [$inst getLocation] gate_x gate_y
    lassign [$driver getLocation] x y
    set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 20.0} {
      $driver setLocation [expr {$gate_x + [[$inst getMaster] getWidth]}] $gate_y
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 43 "Moved $moved gate drivers back beside their gates (farthest [format %.1f $farthest] um)."
}
drivers_beside_gates

# WIDE TREE BUFFERS
# A leaf cluster (8 clock pins of 2.75 fF within 60 um) loads its buffer with
# about 48 fF at the slow corner, and at most about 60 fF. A buffer with more
# on its net drives long wire, an inner level or a leaf stretched past a macro,
# and there buf_8 was 0.06 to 0.08 ns slower than buf_16 per stage (0.21 ns at
# 90 to 150 fF), which put the deep gated trees 0.1 ns later. Such buffers are
# swapped to buf_16, gate drivers included.
set wide_cell sg13g2_buf_16
set wide_load 0.060                ;# pF, slow corner
# The estimator leaves ideal clock nets without wire, so the clocks are
# propagated before it runs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set wide {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {!([string match clkbuf_* $name] || [string match *.u_gate*_driver $name]) || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
  set net [sta::find_net [[[$inst findITerm X] getNet] getName]]
  if {[sta::Net_capacitance $net [sta::find_scene slow] max] > $wide_load * 1e-12} {
    lappend wide $inst
  }
}
foreach inst $wide {
  $inst swapMaster [[ord::get_db] findMaster $wide_cell]
}
utl::info FLW 41 "Swapped [llength $wide] tree buffers with over [expr {$wide_load * 1e3}] fF to $wide_cell."
detailed_placement

# SRAM CLOCK PINS
# The tree builder balances macros on a tree of their own. Each SRAM instead
# gets a buffer beside a leaf buffer of its nearest tap tree, on that leaf's
# input net, so that it is clocked level with its capture registers.
proc leaf_buffers {tap_net} {
  set found {}
  set nets [list $tap_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      set leaf 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm SCD] ne "NULL"} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend found $inst
      } else {
        lappend nets $output
      }
    }
  }
  return $found
}

set sram_buffers {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  if {[dict exists $sram_buffers [$inst getName]]} {
    $iterm connect [dict get $sram_buffers [$inst getName]]
    continue
  }
  lassign [nearest_tap $iterm] tap_net
  lassign [pin_xy $iterm] x y
  set best {}
  foreach leaf [leaf_buffers $tap_net] {
    lassign [pin_xy [$leaf findITerm X]] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {![llength $best]} {
    $iterm connect $tap_net
    dict set sram_buffers [$inst getName] $tap_net
    continue
  }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_sram_[llength [dict keys $sram_buffers]]]
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set output [odb::dbNet_create $block [$buffer getName]_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $iterm connect $output
  dict set sram_buffers [$inst getName] $output
}
detailed_placement

# FANOUT LIMIT
# The kit's fanout limit of 8 binds clock nets too, and the tree builder leaves
# the root of a small tree driving up to 32 leaf buffers. Such loads are split
# by place into groups of at most eight, each behind a buffer of its own at the
# group's centre. Antenna diodes do not count.
set split_cell sg13g2_buf_8
set split_index 0

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc bisect {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[pin_xy $iterm]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]]
}

proc split_clock_net {net loads} {
  set block [ord::get_db_block]
  set inputs {}
  foreach group [bisect $loads] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::split_cell] clock_split_[incr ::split_index]]
    place_at_centre $buffer $group
    set output [odb::dbNet_create $block [$buffer getName]_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
  }
  if {[llength $inputs] > 8} {
    split_clock_net $net $inputs
  }
}

set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_loads $net]
  if {[llength $loads] > 8} {
    split_clock_net $net $loads
    incr split_nets
  }
}
utl::info FLW 35 "Split $split_nets clock nets over 8 loads with $split_index buffers."
detailed_placement

# STRIP LEAVES
# Registers in the strip between the core's south edge and the south macro row
# are reached from above the row only through the channels between the macros,
# since the macros block Metal4, the clock's only vertical layer below
# TopMetal1. A leaf net with loads on both sides of the row carries that detour
# wire: in the hedge run of r09 three reset and BIST registers in the strip
# under channel_banks[0] read 254 to 263 ps at the typical corner (limit 150)
# on leaves above the row whose nets carried 0.29 to 0.32 pF, and the leaves'
# loads above the row 130 to 135 ps. The wide rule on such nets (r09) made them
# slower, and moving strip registers to a sibling on the leaf's feed net (r08)
# hung the detour on the feed and put a port register 0.43 ns late.
# Each leaf net's strip loads now go, in groups of nearby pins, to a buffer in
# the strip at the group's centre. The group buffers hang on a buf_16 that
# drives the detour wire alone, so that the loads above the row keep a short
# net. That buffer sits beside the leaf's own driver, on
# the driver's input net, so that the strip registers keep the stage count of
# their neighbours; where that net is a wide-rule trunk net or has eight loads,
# it sits beside the leaf on the leaf's input net, and where that is full too or
# the leaf has no load above the row, the group buffers hang on the leaf net.
# Stage reruns from the hedge run's placement, read on the routed database with
# the flow's extraction: with every sibling beside the leaf (one stage more for
# the strip registers), typical clock-pin slew was 67 ps at worst, but the
# strip registers came 0.3 to 0.55 ns late and the clock check failed (skew
# 0.619 ns, a port register 0.459 ns from the mean at the slow corner); with
# the siblings one level up where they can go, 68 ps, skew 0.460 ns, insertion
# 2.501 ns and the worst port register 0.250 ns from the mean.
set strip_cell sg13g2_buf_8
set strip_feed_cell sg13g2_buf_16
set strip_group_um 120.0
set strip_bottom $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] < ($core_y + $core_top) / 2} {
    set strip_bottom [expr {min($strip_bottom, [microns [$box yMin]])}]
  }
}
proc register_clock_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"}]
}
set strip_nets 0
set strip_pins 0
set strip_index 0
set strip_upper 0
set strip_report [open $report_dir/cts_strip.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
  lassign [pin_xy $driver] driver_x driver_y
  if {$driver_y < $strip_bottom} continue
  set strip {}
  set above 0
  foreach iterm [$net getITerms] {
    if {![register_clock_pin $iterm]} continue
    lassign [pin_xy $iterm] x y
    if {$y < $strip_bottom} {
      lappend strip [list $iterm $x $y]
    } else {
      incr above
    }
  }
  if {![llength $strip]} continue
  incr strip_nets
  set feed [[$leaf findITerm A] getNet]
  set source $net
  # The sibling hangs one level above the leaf where it can, beside the leaf's
  # own driver, so that the strip registers keep the stage count of their
  # neighbours: the detour wire then stands in for the leaf's stage.
  set upper [$feed getFirstOutput]
  set parent NULL
  if {$upper ne "NULL" && [string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} {
    set parent [[[$upper getInst] findITerm A] getNet]
  }
  if {$parent ne "NULL" && [$parent getNonDefaultRule] eq "NULL" && [llength [clock_loads $parent]] < 8} {
    set sibling [odb::dbInst_create $block [[ord::get_db] findMaster $strip_feed_cell] clock_strip_[incr strip_index]]
    $sibling setLocation {*}[[$upper getInst] getLocation]
    $sibling setPlacementStatus PLACED
    [$sibling findITerm A] connect $parent
    set source [odb::dbNet_create $block [$sibling getName]_net]
    $source setSigType CLOCK
    [$sibling findITerm X] connect $source
    incr strip_upper
  } elseif {$above > 0 && [llength [clock_loads $feed]] < 8} {
    set sibling [odb::dbInst_create $block [[ord::get_db] findMaster $strip_feed_cell] clock_strip_[incr strip_index]]
    $sibling setLocation {*}[$leaf getLocation]
    $sibling setPlacementStatus PLACED
    [$sibling findITerm A] connect $feed
    set source [odb::dbNet_create $block [$sibling getName]_net]
    $source setSigType CLOCK
    [$sibling findITerm X] connect $source
  }
  while {[llength $strip]} {
    lassign [lindex $strip 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $strip {
      lassign $entry iterm x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $strip_group_um} {
        lappend group $iterm
      } else {
        lappend rest $entry
      }
    }
    set strip $rest
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $strip_cell] clock_strip_[incr strip_index]]
    place_at_centre $buffer $group
    set output [odb::dbNet_create $block [$buffer getName]_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      puts $strip_report [format "%-40s %-28s %s" [[$iterm getInst] getName] [$net getName] [$buffer getName]]
      $iterm disconnect
      $iterm connect $output
      incr strip_pins
    }
    [$buffer findITerm A] connect $source
  }
}
close $strip_report
utl::info FLW 38 "Moved $strip_pins strip register clock pins of $strip_nets leaf nets to $strip_index buffers below the south macro row (y < $strip_bottom um), $strip_upper of them fed from one level up."
detailed_placement

# LATENCY BALANCE
# The gate copies' trees and the taps' own trees come out within a few tenths
# of a nanosecond of each other. Each tap and each gate copy that is early gets
# buffers in series ahead of its tree until its registers' mean latency at the
# slow corner comes near the latest gated tree, which is capped to keep
# insertion margin.
# The constraints are read again first, since port budgets move with the tree.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_latency -clocks core_clk > $report_dir/cts_latency_before_balance.txt

set balance_cell sg13g2_buf_4
set balance_ceiling 2.4            ;# ns, latest target for the taps
set balance_step 0.14              ;# ns, one buf_4 ahead of a tree root at the slow corner

proc mean_latency {net} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$inst findITerm SCD] ne "NULL"} {
        set sum [expr {$sum + [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set gated_latest 0.0
set core_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] ne [$reg_net getName]} {
    lappend core_gates $inst
    set gated_latest [expr {max($gated_latest, [mean_latency [[$inst findITerm GCLK] getNet]])}]
  }
}
set balance_target [expr {min($balance_ceiling, $gated_latest)}]
set balance_index 0
set report [open $report_dir/cts_balance.txt w]
puts $report [format "latest gated mean %.3f ns, target %.3f ns" $gated_latest $balance_target]
foreach {tap_net tap_x tap_y tap_input gate_input} $taps {
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set mean [mean_latency $tap_net]
    set count [expr {int(floor(($balance_target - $mean) / $balance_step))}]
    if {$count <= 0 || $mean == 0.0} break
    for {set i 0} {$i < $count} {incr i} {
      set name clock_balance_[incr balance_index]
      insert_buffer -net [$tap_net getName] -buffer_cell $balance_cell -location [list $tap_x $tap_y] \
        -buffer_name $name -net_name ${name}_net
    }
    incr added $count
    estimate_parasitics -placement
  }
  puts $report [format "%-26s %3d buffers, mean %.3f ns" [$tap_net getName] $added [mean_latency $tap_net]]
}

# Early gated trees get their buffers ahead of the gate's clock pin.
foreach inst $core_gates {
  set gated [[$inst findITerm GCLK] getNet]
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set mean [mean_latency $gated]
    set count [expr {int(floor(($balance_target - $mean) / $balance_step))}]
    if {$count <= 0 || $mean == 0.0} break
    lassign [pin_xy [$inst findITerm CLK]] x y
    for {set i 0} {$i < $count} {incr i} {
      set name clock_balance_[incr balance_index]
      insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell $balance_cell -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    }
    incr added $count
    estimate_parasitics -placement
  }
  puts $report [format "%-26s %3d buffers, mean %.3f ns" [$gated getName] $added [mean_latency $gated]]
}
close $report
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
report_clock_latency -clocks core_clk > $report_dir/cts_latency_before_repair.txt
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {[remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  remove_buffer_chains
  estimate_parasitics -placement
}
# A hold margin of 0.03 ns left a 0.026 ns miss at the extracted fast corner.
repair_timing -hold -hold_margin 0.08
drivers_beside_gates
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report [open $report_dir/cts_taps.txt w]
foreach {tap_net tap_x tap_y tap_input gate_input} $taps {
  puts $report [format "%-26s %8.1f %8.1f %6d" [$tap_net getName] $tap_x $tap_y [dict get $tap_sinks [$tap_net getName]]]
}
close $report
report_clock_latency -clocks core_clk > $report_dir/cts_latency.txt
report_clock_skew -setup > $report_dir/cts_skew.txt
report_clock_skew -hold >> $report_dir/cts_skew.txt
set report [open $report_dir/cts_slack.txt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.txt

write_db $build_dir/5_cts.odb
write_sdc -no_timestamp $build_dir/5_cts.sdc
