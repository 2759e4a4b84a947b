# Global routing stage: routes, then setup and hold repair on routed parasitics
source flow/lib.tcl

read_platform_corners {SS FF}
read_db $build/4_cts.odb
set mode [lindex $modes 0]
read_mode_sdc $mode
free_scan_en
set_layers
set_dont_use $dont_use
source $::env(BLOCK_DIR)/clock.tcl

set layer_assignment {}
if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
  set layer_assignment -resistance_aware
}
global_route -congestion_iterations 50 {*}$layer_assignment \
  -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets follow the tree from here, counted from the register nearest the mean clock
# arrival on the global routes. The router itself runs on the ideal clock. Chosen on wires
# of no length, that register made the top's inputs read 41 ps better in setup and 19 ps
# worse in hold than sign-off on run t27c's routes.
set ::clock_tree_built 1
read_mode_sdc $mode
free_scan_en
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end

# Repair on the global routes, then legalize and route again. The incremental mode of the
# router stopped here with an edge usage of 65535 (GRT-0228), so the second pass is whole.
if {$grt_repair} {
  repair_design -slew_margin $route_slew_margin
  repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap -setup_margin $setup_margin
  # Hold repair that runs out of its buffer allowance leaves the rest for the report
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    utl::warn FLW 65 "hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations 50 {*}$layer_assignment \
    -congestion_report_file $build/reports/5_1_congestion_final.rpt -verbose
}
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
save_stage 5_1_grt
