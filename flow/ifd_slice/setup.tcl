# ifd_slice block settings, read by yosys and OpenROAD

set design ifd_slice
set clock_port clk_core
set clock_period 839.8

# Modes: the first one drives synthesis and placement
set modes {func shift}

# Cells
set vt_list {LVT RVT SLVT}
set macro_masters {fakeram_256x64}
set flop_cell DFFHQNx1
set scan_cell SDFHx1
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 8

# Registers that load on nearly every cycle stay ungated
set clock_gate_exclude {u_buf.entry}
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQNx1
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
  DFFL* DHL* DLL* ASYNC_DFF* DFFASRHQN*
}

# Scan. In shift, scan_en holds every clock gate open.
set scan_chains 4
set gates_open_modes {shift}
set scan_exclude {}

# scan_en tree: tile buffer, row buffer and tile size (um)
set scan_enable_tree {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L 8.0}

# Floorplan. The core starts 2.16 um up, a multiple of both the row height and the M4
# pitch, so that SRAMs flush with its south edge have their pins on track.
set die_area {0 0 90 180}
set core_area {1.08 2.16 88.92 177.66}
set macro_halo {2.0 1.08}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Layers
set signal_layers M2-M5
set clock_layers M2-M5
set layer_adjustment 0.25

# Placement
set place_density 0.60

# Repair margins after the tree, in ps
set setup_margin 10
set hold_margin 8
set hold_buffer_percent 30
set eco_slew_margin 10

# Routing and finishing. Repair on the global routes is worth its second global route
# (15 minutes): without it the routed slice missed setup by 82 ps.
set grt_repair 1

# Slew repair on the global routes keeps 20% in hand. With none, 16 pins came out of
# detailed routing up to 7% over the limit.
set route_slew_margin 20

# Detailed routing stops after twelve passes. The markers fell from 16,406 to 4,032 and
# 3,823 in the first three passes and to 24 in the fourth.
set route_iterations 12
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set netlist_skip_cells {TAPCELL* FILLER*}
