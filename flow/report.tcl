# Timing and size of a block's database in one mode, in a session of its own
source flow/lib.tcl

set database $::env(DB)
read_platform_corners {SS FF}
read_db $build/$database.odb
set mode $::env(MODE)
set_layers

# A routed database is extracted before its constraints are read, so that the port
# budgets count from the register nearest the extracted mean clock arrival
if {$database ni {3_place 4_cts 5_1_grt}} {
  extract_routed $build/$database.$mode.spef
}

if {$database ne "3_place"} {
  set ::clock_tree_built 1
}
read_mode_sdc $mode
if {$mode in $gates_open_modes} {
  hold_scan_at_flops
}

# Estimates follow the clocks, which mark the nets that take the clock layer
switch $database {
  3_place - 4_cts {
    source $::env(BLOCK_DIR)/clock.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  5_1_grt {
    estimate_parasitics -global_routing
  }
}
check_constrained $mode
report_figures $database $mode
