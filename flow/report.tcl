# Timing and size of a block's database in one mode, in a session of its own
source flow/lib.tcl

set database $::env(DB)
read_platform_corners {SS FF}
read_db $build/$database.odb
set mode $::env(MODE)
set_layers

# Port budgets count from the register nearest the mean clock arrival, which is chosen when
# the constraints are read, so a built tree's constraints are read once the wires have
# parasitics. Estimates need the clocks first, to give the clock nets their own layer, so
# those stages read the constraints twice, as the clock tree stage does.
switch $database {
  3_place - 4_cts {
    read_mode_sdc $mode
    source $::env(BLOCK_DIR)/clock.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  5_1_grt {
    read_mode_sdc $mode
    estimate_parasitics -global_routing
  }
  default {
    extract_routed $build/$database.$mode.spef
  }
}
if {$database ne "3_place"} {
  set ::clock_tree_built 1
  read_mode_sdc $mode
}
if {$mode in $gates_open_modes} {
  hold_scan_at_flops
}
check_constrained $mode
report_figures $database $mode
