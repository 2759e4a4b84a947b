# Clock tree stage: tree, macro clock pins on the register tree, setup and hold repair
source flow/lib.tcl

read_platform_corners {SS FF}
read_db $build/3_place.odb
set mode [lindex $modes 0]
read_mode_sdc $mode
free_scan_en
set_layers
set_dont_use $dont_use
source $::env(BLOCK_DIR)/clock.tcl

# The tree is routed on one upper layer, so it is estimated with that layer's resistance
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins come off their nets, or the tree builder gives them a tree of their own
set held [hold_macro_clock_pins $macro_clock_pins]

# The copies share their gate's enable net, which then needs buffers
clone_clock_gates $clock_gate_group $clock_gate_leaf_cell
estimate_parasitics -placement
repair_design
detailed_placement

# One tree from the clock port, or local trees below the leaves of a block's own trunk. The
# gates sit among the registers, and the tree builder balances the registers against the
# gates' own delay.
set root [[[ord::get_db_block] findBTerm $clock_port] getNet]
if {[llength [info procs clock_trunk]]} {
  set clock_nets [clock_trunk $root]
} else {
  set clock_nets [list [$root getName]]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -clk_nets $clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength [info procs clock_macros]]} {
  clock_macros $held
} else {
  hang_on_register_tree $held $macro_clock_advance $macro_clock_tolerance
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets now follow the built tree
set ::clock_tree_built 1
read_mode_sdc $mode
free_scan_en
estimate_parasitics -placement
report_clock_tree $build/reports/4_cts.clock.rpt

repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap -setup_margin $setup_margin
# Hold repair that runs out of its buffer allowance leaves the rest for the report
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  utl::warn FLW 65 "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
save_stage 4_cts
