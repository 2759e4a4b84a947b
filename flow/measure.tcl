# SLVT share, core utilization and clock tree of one database of a block
source flow/lib.tcl

read_platform
if {[info exists slice_views]} {
  read_liberty $slice_views/${slice_master}_slow.lib
}

# DB is a stage name in the block's build folder or a path to a database
set database $::env(DB)
if {![string match *.odb $database]} {
  set database $build/$database.odb
}
set stage_name [file rootname [file tail $database]]
if {![regexp {^([0-9])_} $stage_name -> stage]} {
  utl::error FLW 90 "can't tell the stage of $database from its name"
}
read_db $database
set report [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : "$build/reports/measure.rpt"}]

# Open items of these checks stand in signoff/pending under keys without a colon
set pending {}
set handle [open signoff/pending]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\w+)\s} $line -> key]} {
    lappend pending $key
  }
}
close $handle
set failures {}
set open_items {}

proc judge {key missed text} {
  global pending failures open_items
  set listed [expr {$key in $pending}]
  if {$missed && $listed} {
    lappend open_items $key
    puts "OPEN $text (listed in signoff/pending as $key)"
  } elseif {$missed} {
    lappend failures $key
    puts "FAIL $text"
  } elseif {$listed} {
    lappend failures $key
    puts "FAIL $text, but $key is still listed in signoff/pending"
  } else {
    puts "ok   $text"
  }
}

# Cell count and area
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isFiller] || [string match DECAP* $name]} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}
if {!$cells} {
  utl::error FLW 91 "$database holds no standard cells"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set utilization [expr {100.0 * $used_area / $core_area}]

set figures [list \
  database $database \
  standard_cells $cells \
  slvt_cells $slvt_cells \
  slvt_pct [format %.1f $slvt_pct] \
  core_area_um2 [format %.1f [expr {$core_area / $micron2}]] \
  utilization_pct [format %.1f $utilization]]

# SLVT share at every level. Utilization is a target of the placed slice, so later
# databases only report it.
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]
judge slvt_share_$design [expr {$slvt_pct > $slvt_limit}] \
  [format "SLVT %.1f%% of %d cells, at most %.1f%%" $slvt_pct $cells $slvt_limit]

set utilization_target 53.0
set utilization_band 1.0
if {$design eq "ifd_slice" && $stage == 3} {
  judge floorplan_utilization [expr {abs($utilization - $utilization_target) > $utilization_band}] \
    [format "utilization %.1f%%, target %.1f%% within %.1f points" $utilization $utilization_target $utilization_band]
} elseif {$design eq "ifd_slice"} {
  puts [format "note utilization %.1f%%, judged on the placed database only" $utilization]
} else {
  puts [format "note utilization %.1f%%, counting the slices as macros" $utilization]
}

# Clock tree, from stage 4_cts on, in the main mode with propagated clocks
if {$stage >= 4} {
  set ::clock_tree_built 1
  read_mode_sdc [lindex $modes 0]
  set_propagated_clock [all_clocks]
  set_layers

  # Estimates take the tree's own layer, as the clock tree stage does
  source $::env(BLOCK_DIR)/clock.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  switch $stage_name {
    4_cts {
      estimate_parasitics -placement
      set parasitics placement
    }
    5_1_grt {
      estimate_parasitics -global_routing
      set parasitics global_routing
    }
    default {
      extract_routed $build/reports/$stage_name.measure.spef
      set parasitics extracted
    }
  }

  # Register clock pins only. Clock gates, SRAMs and slices are no sinks here. Every
  # flop of both levels takes the rising edge, so the rise arrival is its latency.
  set macro_masters_used [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
  set early {}
  set late {}
  set untimed 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] in $macro_masters_used} {
      continue
    }
    set min_arrival [get_property $pin arrival_min_rise]
    set max_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $max_arrival] || abs($max_arrival) > 1e20} {
      incr untimed
      continue
    }
    lappend early $min_arrival
    lappend late $max_arrival
  }
  if {![llength $late]} {
    utl::error FLW 92 "no register clock pin of $design has a clock arrival"
  }

  # Skew is the spread of late arrivals, so that the derates don't count as skew
  set latency_min [tcl::mathfunc::min {*}$early]
  set latency_max [tcl::mathfunc::max {*}$late]
  set skew [expr {$latency_max - [tcl::mathfunc::min {*}$late]}]
  lappend figures \
    parasitics $parasitics \
    clock_sinks [llength $late] \
    clock_sinks_untimed $untimed \
    clock_latency_min_ps [format %.1f $latency_min] \
    clock_latency_max_ps [format %.1f $latency_max] \
    clock_skew_ps [format %.1f $skew]
  puts [format "note clock latency %.1f to %.1f ps at %d register clock pins, skew %.1f ps" \
    $latency_min $latency_max [llength $late] $skew]
  if {$untimed} {
    puts "note $untimed register clock pins have no clock arrival"
  }
} else {
  puts "note no clock tree before 4_cts: latency and skew not measured"
}

file mkdir [file dirname $report]
set handle [open $report w]
dict for {key value} $figures {
  puts $handle "$key $value"
}
close $handle

if {[llength $failures]} {
  puts "MEASURE FAIL: $failures"
  exit 1
}
if {[llength $open_items]} {
  puts "MEASURE OPEN: $open_items listed in signoff/pending"
} else {
  puts "MEASURE PASS"
}
