source flow/open.tcl
source eco/wires.tcl
set_thread_count 4
read_db $build_dir/eco_patch.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $build_dir/eco_branches.tcl
source $build_dir/eco_branch_wires.tcl
set report [open $report_dir/eco_splice.txt w]

# BRANCH WIRES
# A new net takes the router's wire whole. A touched net keeps its own paths,
# in their order, and the branch paths follow them.
set top_level [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set open_pins 0
foreach branch $branches {
  lassign $branch kind name pins
  set net [$block findNet $name]
  set added {}
  foreach path $branch_wire($name) {
    lassign [lindex $path 0] layer_name type rule_name
    if {$rule_name ne ""} {
      error "$name: branch path with rule $rule_name"
    }
    set layer [$tech findLayer $layer_name]
    if {[$layer getRoutingLevel] > $top_level} {
      error "$name: branch path on $layer_name"
    }
    set items [list [list $layer $type NULL]]
    foreach item [lrange $path 1 end] {
      if {[lindex $item 0] eq "via"} {
        set via [$tech findVia [lindex $item 1]]
        if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
          error "$name: branch via [lindex $item 1]"
        }
        lappend items [list via $via]
      } else {
        lappend items $item
      }
    }
    lappend added $items
  }
  set kept [wire_paths $net]
  write_wire $net [concat $kept $added]

  # Every pin of the net must meet a node of its wire.
  set nodes {}
  foreach path [concat $kept $added] {
    lappend nodes {*}[path_nodes $path]
  }
  foreach iterm [$net getITerms] {
    set shapes [iterm_shapes $iterm]
    set met 0
    foreach node $nodes {
      if {[node_on_shapes $node $shapes]} {
        set met 1
        break
      }
    }
    if {!$met} {
      puts $report "open: $name at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
  puts $report [format "%-8s %-48s kept %3d paths, added %3d" $kind $name [llength $kept] [llength $added]]
}
puts $report "branch router violations $branch_violations, pins without a wire $open_pins"
close $report
if {$open_pins} {
  error "$open_pins pins without a wire, see $report_dir/eco_splice.txt"
}
write_db $build_dir/eco_routed.odb
