# Routed ECO: repair on extracted parasitics, then detailed routing again on new guides
source flow/lib.tcl

read_platform_corners {SS FF}
read_db $build/5_route.odb
set ::clock_tree_built 1
set mode [lindex $modes 0]
read_mode_sdc $mode
free_scan_en
set_layers
set_dont_use $dont_use
set_propagated_clock [all_clocks]
extract_routed $build/5_3_eco.before.spef
report_tns
report_wns
report_worst_slack -min

# Every cell's master, to find afterwards what the repair added or resized
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair unless the block's setup turns it off, in which case the routes stand and are
# only extracted and reported
set changed {}
if {![info exists eco_repair] || $eco_repair} {
  # The incremental router needs the global routes in the session, so they are made again
  # from the same placement first
  global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_3_congestion.rpt
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap -setup_margin $setup_margin
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    utl::warn FLW 65 "hold repair stopped: $message"
  }
  source $::env(BLOCK_DIR)/eco.tcl

  # Only new and resized cells may move in legalization
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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

  # With the untouched nets' wires kept, the router's first pass still routed every net and
  # read 551,511 markers at 30% of the die. So every signal wire goes, and the router starts
  # again from the global routes, which the incremental pass has brought up to date.
  global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion_final.rpt
  global_connect
}

if {[llength $changed]} {
  set rebuilt 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rebuilt
    }
  }
  utl::info FLW 70 "[llength $changed] cells added or resized, $rebuilt nets to route again"
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  report_route_violations $build/reports/5_3_eco_drc.rpt

  # The router's patches are lost at extraction, so the database is written first.
  # Without them sign-off read 14,464 minimum-area markers on M2.
  save_stage 5_3_eco
} else {
  # The routed database is taken as it was read, since this session's extraction has
  # dropped its patches
  utl::info FLW 70 "no cell added or resized, so the routes stand"
  file copy -force $build/reports/5_route_drc.rpt $build/reports/5_3_eco_drc.rpt
  file copy -force $build/5_route.odb $build/5_3_eco.odb
}
extract_routed $build/5_3_eco.spef
report_tns
report_wns
report_worst_slack -min
