# ifd_top clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The tree runs along the strip and down the channels on M5, which has 19 ohm/um
# against the platform's estimate of 51
set clock_wire_layer M5

# The slices come off the tree before it is built and get a balanced tree of their own
set macro_clock_pins {ifd_slice clk_core}
set slice_clock_root BUFx16f_ASAP7_75t_L

# The top's registers are delayed by a chain of these buffers until they arrive after the
# slices' pins by the slice's own median register latency at SS, which its abstract writes
# beside the slow view, so that both levels' registers line up
set handle [open $slice_views/${slice_master}_slow.latency]
set slice_insertion [string trim [read $handle]]
close $handle
set delay_buffer BUFx4_ASAP7_75t_L

set clock_gate_group 8
set clock_gate_leaf_cell ICGx5_ASAP7_75t_L

# The registers' trunk: a node over each half slice, a leaf for each 45 um of a channel's
# height below it, and leaves balanced to 10 ps with delay links of about 30 ps at SS
set trunk_leaf_pitch 50
set trunk_channel_span 45
set trunk_tolerance 10
set delay_link_ps 30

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
  set output [odb::dbNet_create $block ${name}_net]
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

# Nodes of a trunk from the top node down, each {x y children}, with the sinks moved to the
# leaves. Returns the leaves' nets, below which the tree builder grows the local trees.
proc build_trunk {node net master prefix} {
  upvar count count
  lassign $node x y children
  set output [add_node ${prefix}_$count $master $net $x $y]
  incr count
  set leaves {}
  set sinks 0
  foreach child $children {
    if {[llength $child] == 3} {
      lappend leaves {*}[build_trunk $child $output $master $prefix]
    } else {
      $child disconnect
      $child connect $output
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves [$output getName]
  }
  return $leaves
}

# The top's registers and clock gates lie along a die 812 um wide. The tree builder's own
# tree over that shape clocked them from 379 to 947 ps. They hang instead on an H-tree along
# the strip, a row below the slices' H-tree, with a node over each half slice. A node drives
# only leaves: one for its strip registers, and one for every span of the channel's height
# below it, so that no local tree has to reach down the whole channel (the bus stages fill
# two channels). A leaf that also drove other leaves moved them with its own delay links,
# and balancing diverged.
proc clock_trunk {root} {
  global slice_origin trunk_leaf_pitch trunk_channel_span slice_clock_root
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slice_top [tcl::mathfunc::max {*}[lmap inst [macro_instances] {[$inst getBBox] yMax}]]
  set y [expr {($slice_top + [$die yMax]) / 2 - round(2.16 * $dbu)}]
  set pitch [expr {round($trunk_leaf_pitch * $dbu)}]
  set span [expr {round($trunk_channel_span * $dbu)}]
  set first [expr {round([lindex $slice_origin 0] * $dbu) + $pitch / 2}]
  set count [expr {([$die xMax] - $first) / $pitch + 1}]

  # Every sink goes to the node nearest it in x, and below the strip to a group by height
  set groups [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x sink_y
      set node [expr {max(0, min($count - 1, round(double($x - $first) / $pitch)))}]
      set group [expr {$sink_y >= $slice_top ? "strip" : $sink_y / $span}]
      dict lappend groups $node $group $iterm
    }
  }
  set level {}
  for {set node 0} {$node < $count} {incr node} {
    set x [expr {$first + $node * $pitch}]
    set children {}
    set by_group [dict create]
    if {[dict exists $groups $node]} {
      foreach {group iterm} [dict get $groups $node] {
        dict lappend by_group $group $iterm
      }
    }
    dict for {group iterms} $by_group {
      if {$group eq "strip"} {
        lappend children [list $x $y $iterms]
      } else {
        set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
        set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        lappend children [list $x $middle $iterms]
      }
    }
    lappend level [list $x $y $children]
  }
  while {[llength $level] > 1} {
    set upper {}
    foreach {west east} $level {
      if {$east eq ""} {
        lappend upper $west
      } else {
        lappend upper [list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] $y [list $west $east]]
      }
    }
    set level $upper
  }
  set master [[ord::get_db] findMaster $slice_clock_root]
  set count 0
  set leaves [build_trunk [lindex $level 0] $root $master clock_trunk]
  set ::trunk_leaves $leaves
  utl::info FLW 73 "register trunk of $count buffers and [llength $leaves] leaves from y [expr {double($y) / $dbu}] um"
  return $leaves
}

# One link of the delay chain ahead of an input pin, at the location given
proc delay_pin {pin name x y} {
  global delay_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Clock pins below a leaf, through its local tree's buffers
proc leaf_sinks {leaf} {
  set pins {}
  foreach net [clock_tree_nets [[ord::get_db_block] findNet $leaf]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# The local trees differ in depth, so leaves whose sinks arrive early get links of the delay
# chain ahead of their own buffer until they are within the tolerance of the latest (ps)
proc balance_trunk_leaves {tolerance} {
  set block [ord::get_db_block]
  set number 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    worst_slack -max
    set arrivals [dict create]
    foreach leaf $::trunk_leaves {
      set arrival [median_arrival [leaf_sinks $leaf]]
      if {$arrival ne ""} {
        dict set arrivals $leaf $arrival
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    utl::info FLW 74 [format "trunk leaves from %.0f to %.0f ps" $earliest $latest]
    if {$latest - $earliest <= $tolerance} {
      break
    }
    dict for {leaf arrival} $arrivals {
      set links [expr {int(($latest - $arrival) / $::delay_link_ps)}]
      if {$links < 1} {
        continue
      }
      foreach iterm [[$block findNet $leaf] getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [$iterm getInst]
        }
      }
      lassign [$input getLocation] x y
      for {set link 0} {$link < $links} {incr link} {
        delay_pin [$input findITerm A] clock_balance_$number $x $y
        incr number
      }
    }
    detailed_placement
  }
  utl::info FLW 75 "$number buffers balance the trunk's leaves"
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

  balance_trunk_leaves $::trunk_tolerance

  set slice_pins [lmap pair $held {sta::find_pin [[[lindex $pair 0] getInst] getName]/[[[lindex $pair 0] getMTerm] getName]}]
  set needed [expr {[median_arrival $slice_pins] + $slice_insertion - [median_arrival [register_clock_pins]]}]
  utl::info FLW 70 [format "slice pins at %.0f ps, top registers at %.0f ps, %.0f ps to add" \
    [median_arrival $slice_pins] [median_arrival [register_clock_pins]] $needed]

  # Links ahead of the register tree when its registers are early, or ahead of the slices'
  # tree when they are late
  set links 1
  set slice_links 0
  while {abs($needed) > 10 && $links + $slice_links < 40} {
    set step [expr {max(1, int(abs($needed) / $::delay_link_ps))}]
    for {set added 0} {$added < $step} {incr added} {
      if {$needed > 0} {
        set chain [add_delay_link $chain $links [expr {$port_x + 3000}] [expr {$port_y + 1080 * $links}]]
        incr links
      } else {
        delay_pin [[$block findInst slice_clock_feed] findITerm A] slice_clock_delay_$slice_links \
          [expr {$port_x + 3000}] [expr {$port_y - 1080 * ($slice_links + 2)}]
        incr slice_links
      }
    }
    detailed_placement
    estimate_parasitics -placement
    worst_slack -max
    set needed [expr {[median_arrival $slice_pins] + $slice_insertion - [median_arrival [register_clock_pins]]}]
  }
  utl::info FLW 71 [format "%d links ahead of the register tree, %d ahead of the slices' tree, %.0f ps left" \
    $links $slice_links $needed]
}
