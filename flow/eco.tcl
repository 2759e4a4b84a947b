# Routed ECO: repair on extracted parasitics, then detailed routing of the nets it changed
source flow/lib.tcl

# A second round starts from the first one's routes, on their own extraction. A block whose
# first round routes every net again may start it from the global routes.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set first_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set input [expr {$round == 1 ? $first_input : "5_3_eco"}]
set routed [expr {$input ne "5_1_grt"}]

read_platform_corners {SS FF}
read_db $build/$input.odb
set_layers
set_dont_use $dont_use
set repair [expr {![info exists eco_repair] || $eco_repair}]
file delete $build/5_3_eco.next

# Settings of the block's ECO alone, which leave its earlier stages as they were built
if {[file exists $::env(BLOCK_DIR)/eco_settings.tcl]} {
  source $::env(BLOCK_DIR)/eco_settings.tcl
}

# Port budgets count from the register nearest the mean clock arrival, which is chosen when
# the constraints are read, so they are read once the wires have parasitics. Read before the
# extraction, on wires of no length, it was a reset register of the top in run t27c's
# routes, and the ECO timed nb_in[397] at -18.6 ps and the bus's worst hold at -23.0 ps
# where sign-off read -61.0 and -4.1 ps.
proc read_constraints {} {
  global mode modes
  set ::clock_tree_built 1
  set mode [lindex $modes 0]
  read_mode_sdc $mode
  free_scan_en
  set_propagated_clock [all_clocks]
  report_tns
  report_wns
  report_worst_slack -min
}

# Extraction drops the router's patches from every wire that it reads. Where the repair keeps
# the wires of untouched nets, the routes are extracted in a session of their own.
if {$routed} {
  if {$repair} {
    set spef $build/5_3_eco.before.spef
    exec env DB=$build/$input.odb SPEF=$spef openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl \
      > $build/logs/5_3_eco.extract.$round.log 2>@1
    foreach corner $::loaded_corners {
      read_spef -corner $corner $spef
    }
  } else {
    extract_routed $build/5_3_eco.before.spef
  }
  read_constraints
}

# Cells, places and rule of each signal net. A change of threshold voltage is left out, since
# the flavours of a cell share one layout.
proc net_layouts {block} {
  set layouts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $cell {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set layouts [$net getName] [list [$net getNonDefaultRule] {*}[lsort $pins]]
  }
  return $layouts
}

# Nets that repair_design leaves over its own slew limit. It finds them on the extracted
# parasitics but places buffers by its Steiner estimate, which put the far loads of net8017 in
# trial x3f at 164 ps where the routes read 328 ps, so it counted the net as repaired and
# inserted nothing. The half of such a net's loads away from its driver is moved onto a
# repeater halfway between the driver and the middle of that half. A buffer's repeater is of
# its own size.
proc split_slow_nets {margin} {
  global buffer_cell
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 10000 -digits 1
  set rows [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:VIOLATED|MET)\)$} \
    [sta::redirect_string_end]]

  # Worst load pin of each net
  set slow [dict create]
  foreach {row name limit slew} $rows {
    if {$slew <= $limit * (1 - $margin / 100.0) || ![string match */* $name]} {
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[get_property $pin direction] eq "input" && [$db_net getSigType] ne "CLOCK" && ![$db_net isDoNotTouch]
        && ![dict exists $slow [$db_net getName]]} {
      dict set slow [$db_net getName] [list $net $name $slew]
    }
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  dict for {name worst} $slow {
    lassign $worst net pin_name slew
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list $load {*}[lrange [[sta::sta_to_db_pin $load] getAvgXY] 1 2]]
    }
    lassign [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2] x0 y0
    set far_distance -1
    foreach half [split_by_location $loads [expr {([llength $loads] + 1) / 2}]] {
      set xs [lmap load $half {lindex $load 1}]
      set ys [lmap load $half {lindex $load 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [lmap load $half {lindex $load 0}]
        set far_x $x
        set far_y $y
      }
    }
    set master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
    set cell [expr {[string match BUF* [$master getName]] ? [$master getName] : [lindex $buffer_cell 0]}]
    set location [list [expr {($x0 + $far_x) / 2.0 / $dbu}] [expr {($y0 + $far_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $far -location $location \
      -buffer_name slew_split -net_name slew_split_net
    utl::info FLW 77 "$name: $pin_name at $slew ps, [llength $far] of [llength $loads] loads onto a $cell at $location um"
    incr split
  }
  return $split
}

# Every cell's master and place, to find afterwards what the repair added, resized or moved
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc remove_signal_wires {block} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

# Repair unless the block's setup turns it off, in which case the routes stand and are
# only extracted and reported
set changed {}
set route_whole [expr {[info exists eco_route_whole] && $eco_route_whole}]
if {!$routed && !($repair && $route_whole)} {
  utl::error FLW 102 "$input has no detailed routes, so its round must repair and route every net"
}
set removed 0
if {$repair} {
  set layouts [net_layouts $block]

  # The incremental router needs the global routes in the session, so they are made again
  # from the same placement first. On a routed database the router keeps each net's
  # detailed route and routes nothing (run t27), so a block that routes every net again
  # drops the signal wires first and gets new global routes under its own settings.
  if {$route_whole} {
    set removed [remove_signal_wires $block]
  }
  set layer_assignment {}
  if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
    set layer_assignment -resistance_aware
  }
  global_route -congestion_iterations 50 {*}$layer_assignment \
    -congestion_report_file $build/reports/5_3_congestion.rpt

  # A net whose wire is dropped or whose cells change loses its extracted parasitics, and
  # without a source of estimates the repair then sees no wire at all (EST-0027). Run t27's
  # hold buffers on eng7_credit were judged so, with 40 um wires after each. Where every
  # wire is dropped, each net is estimated from its new global route. Where the wires
  # stand, the global route has no tree for a routed net (RSZ-0074 at nb_out[145] in the
  # top's second round), so the nets are estimated from placement and the extraction is
  # read again over the estimates of the nets that keep their wires.
  if {$route_whole} {
    estimate_parasitics -global_routing
    if {!$routed} {
      read_constraints
    }
  } else {
    estimate_parasitics -placement
    foreach corner $::loaded_corners {
      read_spef -corner $corner $spef
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  split_slow_nets $eco_slew_margin
  # On a second round's global routes, setup repair stopped once with RSZ-0074 (a net's
  # route that reached one of its two pins), and the edits after it still serve
  if {[catch {repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap -setup_margin $setup_margin} message]} {
    utl::warn FLW 66 "setup repair stopped: $message"
  }
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    utl::warn FLW 65 "hold repair stopped: $message"
  }
  source $::env(BLOCK_DIR)/eco.tcl

  # Only new, resized and moved cells may move in legalization
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion_final.rpt
  global_connect
  save_stage 5_3_eco_placed
}

# The router stops with DRT-1231 where a kept wire has taken the last access to a pin. That
# pin's net then loses its wire too, and the router starts again.
proc route_nets {report} {
  global route_iterations
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [report_route_violations $report]
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt > 8 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      utl::warn FLW 72 "no access to $pin, so [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

if {$route_whole && ($removed || [llength $changed] || !$routed)} {
  # Every signal net is routed again from the incremental global routes
  incr removed [remove_signal_wires $block]
  utl::info FLW 74 "[llength $changed] cells added, resized or moved, every signal net routed again ($removed wires removed)"
  route_nets $build/reports/5_3_eco_drc.rpt
  save_stage 5_3_eco
} elseif {[llength $changed]} {
  # Only nets whose cells, places or rule changed lose their wires. The incremental global
  # route has already taken those of the nets that it routed again.
  set current [net_layouts $block]
  set unrouted 0
  dict for {name layout} $current {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && (![dict exists $layouts $name] || [dict get $layouts $name] ne $layout)} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  utl::info FLW 70 "[llength $changed] cells added, resized or moved, $unrouted of [dict size $current] nets to route"
  set violations [route_nets $build/reports/5_3_eco_drc.rpt]

  # Should the kept wires not converge with the new ones, every signal net is routed again
  # from the global routes, as the flow did before
  if {$violations} {
    utl::warn FLW 73 "$violations markers left around the changed nets, so every signal net is routed again"
    remove_signal_wires $block
    route_nets $build/reports/5_3_eco_drc.rpt
  }

  # The router's patches are lost at extraction, so the database is written first.
  # Without them sign-off read 14,464 minimum-area markers on M2.
  save_stage 5_3_eco
} else {
  # The routed database is taken as it was read, since this session's extraction has
  # dropped its patches
  utl::info FLW 70 "no cell added or resized, so the routes stand"
  if {$round == 1} {
    file copy -force $build/reports/5_route_drc.rpt $build/reports/5_3_eco_drc.rpt
    file copy -force $build/5_route.odb $build/5_3_eco.odb
  }
}
extract_routed $build/5_3_eco.spef
report_tns
report_wns
report_worst_slack -min

# Slew on this round's routes
foreach corner $::loaded_corners {
  lassign [slew_check $corner] violators slack
  if {$violators} {
    utl::warn FLW 78 "round $round: $violators pins over their slew limit at $corner, worst slack $slack ps"
  }
}

# The repair sees every net that it changes without its routes, so the routed result is
# worse than the repair's own figures. Another round repairs on the new routes. The make
# target starts it once this session has ended, because the top's rounds need about 25 GB
# each.
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
if {$round < $rounds && [llength $changed]} {
  utl::info FLW 75 "ECO round [expr {$round + 1}] of $rounds"
  set next [open $build/5_3_eco.next w]
  puts $next [expr {$round + 1}]
  close $next
} elseif {[info exists eco_threshold_margin]} {
  # The repair reads every net that it touches on its own estimate, and misses the routed
  # paths that only the extraction shows, so the last round ends with threshold swaps on it
  exec env ECO_THRESHOLD_MARGIN=$eco_threshold_margin openroad -no_init -exit -threads $::env(THREADS) \
    flow/eco_threshold.tcl >@ stdout 2>@ stderr
}
