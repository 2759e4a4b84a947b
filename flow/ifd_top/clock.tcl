# ifd_top clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The tree runs along the strip and down the channels on M5, which has 19 ohm/um
# against the platform's estimate of 51
set clock_wire_layer M5

# The slices' clock pins come off the tree before it is built and hang on the top's trunk,
# whose nodes are these buffers
set macro_clock_pins {ifd_slice clk_core}
set trunk_buffer BUFx16f_ASAP7_75t_L

# The slice's own median register latency at SS and FF, which its abstract writes beside
# each view. The slices' pins are delayed until their registers line up with the top's.
proc read_latency {view} {
  global slice_views slice_master
  set handle [open $slice_views/${slice_master}_$view.latency]
  set latency [string trim [read $handle]]
  close $handle
  return $latency
}
set slice_insertion [dict create SS [read_latency slow] FF [read_latency fast]]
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

# Latest arrival in ps of each clock pin given, at one corner, by the pin's full name
proc clock_arrivals {pins corner} {
  set arrivals [dict create]
  foreach pin $pins {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict set arrivals [sta::get_full_name $pin] $latest
    }
  }
  return $arrivals
}

# Median late arrival in ps of the clock pins given, at one corner
proc median_arrival {pins corner} {
  set arrivals [dict values [clock_arrivals $pins $corner]]
  if {![llength $arrivals]} {
    utl::error FLW 76 "no clock arrival at $corner"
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
# and balancing diverged. Each slice's clock pin has a leaf of its own on the node nearest
# it, so that the slices' and the top's registers share the trunk and differ only below a
# node, where both trees are mostly cells. A separate tree of long wires to the slices was
# matched at SS and reached the slices' registers 100 ps late at FF.
proc clock_trunk {root} {
  global slice_origin trunk_leaf_pitch trunk_channel_span trunk_buffer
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
  foreach pair $::held {
    set iterm [lindex $pair 0]
    set x [lindex [$iterm getAvgXY] 1]
    set node [expr {max(0, min($count - 1, round(double($x - $first) / $pitch)))}]
    dict lappend groups $node slice $iterm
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
      if {$group in {strip slice}} {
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
  set master [[ord::get_db] findMaster $trunk_buffer]
  set count 0
  set ::trunk_leaves {}
  set ::slice_leaves {}
  foreach leaf [build_trunk [lindex $level 0] $root $master clock_trunk] {
    set sinks [lmap iterm [[$block findNet $leaf] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[[[lindex $sinks 0] getMaster] getName] eq $::slice_master} {
      lappend ::slice_leaves $leaf
    } else {
      lappend ::trunk_leaves $leaf
    }
  }
  utl::info FLW 73 "register trunk of $count buffers, [llength $::trunk_leaves] register leaves and\
    [llength $::slice_leaves] slice leaves from y [expr {double($y) / $dbu}] um"
  return $::trunk_leaves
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
      set arrival [median_arrival [leaf_sinks $leaf] SS]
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

# Links ahead of the driver of each leaf net given
proc delay_leaves {leaves links} {
  set block [ord::get_db_block]
  foreach leaf $leaves {
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [$iterm getInst]
      }
    }
    lassign [$input getLocation] x y
    for {set link 0} {$link < $links} {incr link} {
      delay_pin [$input findITerm A] clock_align_$::align_links $x $y
      incr ::align_links
    }
  }
}

# The slices' registers lag their pins by the slice's own insertion. Links go ahead of the
# slices' leaves when the slices' registers are early at SS, or ahead of every register
# leaf when they are late. FF is reported, since hold at the slices' inputs depends on it.
proc clock_macros {held} {
  global slice_insertion delay_link_ps
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  balance_trunk_leaves $::trunk_tolerance

  set slice_pins [lmap pair $held {sta::find_pin [[[lindex $pair 0] getInst] getName]/[[[lindex $pair 0] getMTerm] getName]}]
  set ::align_links 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    worst_slack -max
    set late {}
    foreach corner {SS FF} {
      set slices [expr {[median_arrival $slice_pins $corner] + [dict get $slice_insertion $corner]}]
      set registers [median_arrival [register_clock_pins] $corner]
      dict set late $corner [expr {$slices - $registers}]
      utl::info FLW 70 [format "%s: slices' registers at %.0f ps, top registers at %.0f ps, slices %+.0f ps late" \
        $corner $slices $registers [dict get $late $corner]]
    }
    set needed [dict get $late SS]
    set links [expr {int(abs($needed) / $delay_link_ps + 0.5)}]
    if {$links == 0} {
      break
    }
    if {$needed > 0} {
      delay_leaves $::trunk_leaves $links
    } else {
      delay_leaves $::slice_leaves $links
    }
    detailed_placement
  }
  utl::info FLW 71 "$::align_links links align the slices' registers with the top's"
}
