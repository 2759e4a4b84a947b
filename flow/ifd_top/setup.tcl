# ifd_top block settings, read by yosys and OpenROAD

set design ifd_top
set clock_port clk_core
set clock_period 839.8

# Modes: the first one drives synthesis and placement
set modes {func swoff shift}

# Cells. The slices are hardened blocks. They are no kit macros, so the top's stage
# scripts read their abstract from slice_views.
set vt_list {LVT RVT SLVT}
set macro_masters {}
set slice_master ifd_slice
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/ifd_slice/views"}]
set flop_cell DFFHQNx1
set scan_cell SDFHx1
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 8
set clock_gate_exclude {}
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# The reset synchronizer needs the kit's flop with an asynchronous clear (DFFASRHQNx1)
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
  DFFL* DHL* DLL* ASYNC_DFF*
}

# Scan: the top's own chains are scan_in and scan_out bits 35 to 32. The synchronizer
# and the clamp enable register stay out of them.
set scan_chains 4
set gates_open_modes {shift}
set scan_first_chain 32
set scan_exclude {u_reset_sync.* *iso_sample* *iso_enable*}
set scan_enable_tree {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L 8.0}

# The enable tree spans the die, so the flow times it and the chain hops over four cycles
# (3.36 ns, inside the 4 ns of shift) and leaves the functional paths to the repair
set scan_shift_cycles 4

# Floorplan. The strip's rows are 26.7 um high. With 20.7 um, the crossbar's wiring at the
# middle of the strip still overflowed M2, M4 and M6 after 28 passes of global routing.
set die_area {0 0 812 214}
set core_area {1.08 1.08 810.918 212.76}
set slice_origin {12 6}
set slice_pitch 100
# The halo's height ends the south margin's rows 0.15 um below it. With 1.08 um the top
# rail of the last row lay on the halo's edge, the grid put no via stack on it, and cells
# in that row saw 124 mV of drop on VSS (run t18).
set macro_halo {1.08 1.2}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Regions: the neighbour bus stages in the channels between the two slices named, and the
# crossbar, the broadcast and the buffer-write clamps in the always-on strip. A region
# shuts out every other cell, so a lane of 4 um on the east side of each channel stays
# open for the buffers of the nets that cross it.
set channel_regions {
  {2 3} {u_nb_pipe.stage1*}
  {5 6} {u_nb_pipe.stage2*}
}
set channel_lane 4.0

# The bus keeps to the lower 130 um of the slices' height, its pins and its stages alike.
# Over the upper part of the slices M6 also takes the strip's overflow, and in run t18 the
# router sent 101 of the 512 middle legs through the strip on M2 to M5, most of them legs
# above 140 um, with up to 1.07 ns of slew at their ends.
set bus_height 130

# The power-control registers that drive a pin on the west edge stay in the rows beside
# those pins, and the reset synchronizer and the registers that sample the power-control
# inputs in the channel between slices 3 and 4, half-way to every switched slice. Left
# free, their loads in the east half pull them apart. A region shuts out every other cell,
# so each box is small and leaves a lane beside it for the buffers of passing nets (um).
set west_units {u_pwr_ctrl.drain_gather* u_pwr_ctrl.drain_late* u_pwr_ctrl.pc_sw_idle*}
set west_box {1.08 150 5.4 166}
set centre_units {
  u_reset_sync.* u_pwr_ctrl.iso_sample* u_pwr_ctrl.drain_sample* u_pwr_ctrl.sw_rst_sample*
}
set centre_box {403.08 140 406.92 156}
set strip_units {u_desc_xbar.* u_cfg_bcast.* u_iso_clamps.*pbw_*}

# Power: the switched supply feeds slices 4 to 7, and bumps sit on a 50 um grid
set switched_slices {4 5 6 7}

# M8 and M9 stay on VDD_AO over each east channel and this far over the slices beside it (um).
# With 11 um the column between slices 5 and 6 took 15 of the 27.5 mV at its south end. At
# 21 um the pads beside a column lose the straps under it, and on run t27's database and
# power the worst drop read 1.64% on VDD_AO, 1.70% on VDD_SW and 1.63% on VSS (trial i11),
# against 1.94%, 1.48% and 1.39% at 16 um (trial i10).
set always_on_column_reach 21.0
set bump_pitch 50
set bump_pad 16
set bump_feed_step 4

# Layers. Over the slices the top has only M6 and M7, so its long nets are estimated on
# M6. Global routing overflowed on M6 over slice 3, where the crossbar's and the broadcast's
# logic gathers, with M6 at 0.25 and then at 0.10. M6 and M7 carry long straight wires
# with few pins, so they keep no reserve for the detailed router.
set signal_layers M2-M7
set clock_layers M2-M7
set layer_adjustment 0.25
set layer_adjustments {M6-M7 0.0}
set signal_wire_layer M6

# Placement
set place_density 0.60

# Neighbour bus cells, the channel of the repeater on the west and middle legs by the
# slices on either side, and the cells' two columns in every 10 um (um). The columns stand
# either side of the M7 VSS strap at 8.5 um, clear of its rails' via stacks, and east of
# the stage regions.
set bus_cell BUFx12f_ASAP7_75t_L
set bus_repeater_channels {west {1 2} middle {4 5}}
set bus_columns {7.1 8.9}

# The stage 1 registers clock about 93 ps after the registers' mean at FF, so the west leg
# has weak cells for hold: its port buffer and repeater. On BUFx12f the leg missed hold at
# FF by 17.3 ps on 506 bits, and a third BUFx12f beside the port buffer still by 8.7 ps.
# BUFx4 and BUFx2 give +10.5 ps at FF and leave 52.9 ps of setup at SS (trial tb1). On
# the global routes of run tb2 the leg then missed setup at SS by 36.2 ps, so the pair
# must be chosen again on routed wires.
set bus_west_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# The crossbar's reset and read selects and the clamp enables each reach 60 to 100 loads
# along the strip. Left to the long-wire repair, they were routed through the crowded
# middle of the strip with up to 177 ps of wire delay on one branch. repair_design splits
# any net of more loads into a tree of buffers near their groups.
set max_fanout 24

# Repair margins after the tree, in ps
set setup_margin 10
set hold_margin 8
set hold_buffer_percent 30
set eco_slew_margin 10

# Repair on the extracted routes. On run t23's routed top it took setup from -105.7 to
# -61.5 ps before routing.
set eco_repair 1

# The ECO routes every signal net again from its global routes. In run t24 it changed 5,953
# of 43,500 nets, mostly in the strip, and the routes kept around them gave 16,718 markers
# after the first pass, against 14,380 for the whole top from its global routes. Three
# times a kept wire also took the last access to a crossbar flop's pin (DRT-1231), and
# each time the router started again.
set eco_route_whole 1

# Routing and finishing
# Repair on the global routes needs a second global route of the whole top (about 35
# minutes). Without it the routed top of run t18 had 2,878 pins over the slew limit, on
# strip nets that placement had left with a weak driver across 140 um and more.
set grt_repair 1
set route_slew_margin 20

# The router's default layer assignment left the long strip nets and the clock trunk on M2
# and M3. Resistance-aware assignment moves long nets up and took the global-route setup
# slack from -381.8 to -104.7 ps at the same placement.
set grt_resistance_aware 1
set route_iterations 20
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set netlist_skip_cells {TAPCELL* FILLER*}
