# ifd_top clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The tree runs along the strip and down the channels on M5, which has 19 ohm/um
# against the platform's estimate of 51
set clock_wire_layer M5

# The slices come off the tree before it is built and get a balanced tree of their own
set macro_clock_pins {ifd_slice clk_core}
set slice_clock_root BUFx16f_ASAP7_75t_L

# A slice's registers sit about 292 ps behind its clock pin at SS (the mean arrival in
# the slice's own run). The top's registers are delayed by a chain of these buffers until
# they arrive that much after the slices' pins, so that both levels' registers line up.
set slice_insertion 292
set delay_buffer BUFx4_ASAP7_75t_L

set clock_gate_group 16
set clock_gate_leaf_cell ICGx4_ASAP7_75t_L

set clock_cluster_size 20
set clock_cluster_diameter 60

# Median latency in ps of the clock pins given, at the current corner's late arrival
proc median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend arrivals [expr {[$path arrival] * 1e12}]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc register_clock_pins {} {
  global slice_master
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ne $slice_master} {
      lappend pins $pin
    }
  }
  return $pins
}

# The slices' clock pins on a tree of their own, and a chain of buffers between the port
# and the register tree. The slices' tree is an H-tree along the strip: a root half-way
# between slices 3 and 4, then buffers above the middle of each half, each quarter and each
# pair of slices, so that every slice's pin is the same wire length from the root. Both
# start at a buffer beside the port, so that repeaters on one never delay the other.
proc add_node {name master net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc build_node {node net master strip_y} {
  upvar count count
  lassign $node x children
  set output [add_node slice_clock_$count $master $net $x $strip_y]
  incr count
  foreach child $children {
    if {[llength $child] == 2} {
      build_node $child $output $master $strip_y
    } else {
      $child connect $output
    }
  }
}

# Moves every load of a net to the end of a new link of the chain, and returns that end
proc add_delay_link {net number x y} {
  global delay_buffer
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set master [[ord::get_db] findMaster $delay_buffer]
  set output [add_node clock_delay_$number $master $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

proc clock_macros {held} {
  global clock_port slice_clock_root slice_insertion
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $clock_port]
  set root [$port getNet]
  lassign [$port getFirstPinLocation] -> port_x port_y
  set master [[ord::get_db] findMaster $slice_clock_root]

  # The register tree behind the first link, the slices' tree behind its own buffer
  set chain [add_delay_link $root 0 [expr {$port_x + 3000}] $port_y]
  set feed [add_node slice_clock_feed $master $root [expr {$port_x + 3000}] [expr {$port_y - 1080}]]

  # Slice pins by slice, west to east, and leaves over each pair of slices upwards to one root
  set pins {}
  foreach pair $held {
    set iterm [lindex $pair 0]
    lassign [$iterm getAvgXY] -> x y
    lappend pins [list $x $iterm]
  }
  set pins [lsort -integer -index 0 $pins]
  set die [$block getDieArea]
  set slice_top [[[[lindex [lindex $pins 0] 1] getInst] getBBox] yMax]
  set strip_y [expr {($slice_top + [$die yMax]) / 2}]
  set level {}
  for {set index 0} {$index < [llength $pins]} {incr index 2} {
    lassign [lindex $pins $index] west_x west_pin
    lassign [lindex $pins [expr {$index + 1}]] east_x east_pin
    lappend level [list [expr {($west_x + $east_x) / 2}] [list $west_pin $east_pin]]
  }
  while {[llength $level] > 1} {
    set upper {}
    foreach {west east} $level {
      lappend upper [list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] [list $west $east]]
    }
    set level $upper
  }
  set count 0
  build_node [lindex $level 0] $feed $master $strip_y
  utl::info FLW 72 "slice clock H-tree of $count buffers at y [expr {double($strip_y) / $dbu}] um"

  # Repeaters on the long branches before anything is measured
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max

  set slice_pins [lmap pair $held {sta::find_pin [[[lindex $pair 0] getInst] getName]/[[[lindex $pair 0] getMTerm] getName]}]
  set needed [expr {[median_arrival $slice_pins] + $slice_insertion - [median_arrival [register_clock_pins]]}]
  utl::info FLW 70 [format "slice pins at %.0f ps, top registers at %.0f ps, %.0f ps to add" \
    [median_arrival $slice_pins] [median_arrival [register_clock_pins]] $needed]

  set links 1
  while {$needed > 10 && $links < 40} {
    set step [expr {max(1, int($needed / 30))}]
    for {set added 0} {$added < $step} {incr added} {
      set chain [add_delay_link $chain $links [expr {$port_x + 3000}] [expr {$port_y + 1080 * $links}]]
      incr links
    }
    detailed_placement
    estimate_parasitics -placement
    worst_slack -max
    set needed [expr {[median_arrival $slice_pins] + $slice_insertion - [median_arrival [register_clock_pins]]}]
  }
  utl::info FLW 71 [format "%d links ahead of the register tree, %.0f ps left" $links $needed]
}
