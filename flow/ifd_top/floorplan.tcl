# ifd_top floorplan: eight slices in a row under the strip, rows around them, regions and pins

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Slices by instance name
set slices {}
foreach inst [macro_instances] {
  if {[regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  utl::error FLW 50 "expected u_slice0 to u_slice7, found slices [lsort [dict keys $slices]]"
}

# Slice n belongs at x = 12 + 100 n and y = 6 um. Each is moved onto the grid on which its
# M5 pins meet the top's M5 tracks, its M4 pins the M4 tracks and its south edge a row
# boundary, which puts y at 6.48 um.
set m4_pitch [[$tech findLayer M4] getPitch]
set m5_pitch [[$tech findLayer M5] getPitch]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_below [expr {(round([lindex $slice_origin 1] * $dbu) - [$core yMin] + $row_height - 1) / $row_height}]
set slice_y [expr {[$core yMin] + $rows_below * $row_height}]
while {$slice_y % $m4_pitch} {
  incr slice_y $row_height
}
dict for {index inst} $slices {
  set x [expr {round(([lindex $slice_origin 0] + $index * $slice_pitch) * $dbu / double($m5_pitch)) * $m5_pitch}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $slice_y]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 51 "[$inst getName] at [microns $x] [microns $slice_y]"
}

# Keep-outs: a halo around each slice
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
dict for {index inst} $slices {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# Rows remain only in the south margin, the channels and the strip. Every row piece
# starts and ends with a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# The neighbour bus stages in their channels. The strip is no region: global placement
# diverged with it (GPL-0323), because it shut out the other cells that belong there.
source $::env(BLOCK_DIR)/regions.tcl
foreach {pair patterns} $channel_regions {
  lassign [channel_box {*}$pair] x1 y1 x2 y2
  add_region channel_[join $pair _] [list $x1 $y1 $x2 [expr {$y1 + round($bus_height * $dbu)}]] $patterns
}
foreach {name box units} [list west_control $west_box $west_units centre_control $centre_box $centre_units] {
  add_region $name [lmap value $box {expr {round($value * $dbu)}}] $units
}
set slice_top [[[dict get $slices 0] getBBox] yMax]

# Section of an edge that holds the pins of a slice that match the pattern, found from
# their positions as the library spreads them (one pin in the middle of each equal step)
proc slice_pin_section {inst pattern} {
  set positions {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend positions [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set positions [lsort -real $positions]
  set step [expr {([lindex $positions end] - [lindex $positions 0]) / ([llength $positions] - 1)}]
  return [list [expr {[lindex $positions 0] - $step / 2}] [expr {[lindex $positions end] + $step / 2}]]
}

# Receive ports under their slice and buffer-write ports over it, each right below or
# above the slice pin that it connects to
set placed 0
dict for {index inst} $slices {
  incr placed [place_edge_pins rx${index}_* south {*}[slice_pin_section $inst rx_*] M5]
  incr placed [place_edge_pins pbw${index}_* north {*}[slice_pin_section $inst pbw_*] M5]
}

# Engine links on M7 over the middle half of the north edge, above the buffer-write pins
# on M5, each link's pins together
set engine_span 400
set centre [expr {[lindex $die_area 2] / 2.0}]
incr placed [place_edge_pins eng* north [expr {$centre - $engine_span / 2}] [expr {$centre + $engine_span / 2}] M7]

# Neighbour bus on M6 along the lower part of the slices' height. Clock, reset, scan and
# power control on M4, from the height of the slices' own clock pins up to the strip.
set slice_bottom [microns [[[dict get $slices 0] getBBox] yMin]]
set bus_top [expr {$slice_bottom + $bus_height}]
incr placed [place_edge_pins nb_in* west $slice_bottom $bus_top M6]
incr placed [place_edge_pins nb_out* east $slice_bottom $bus_top M6]
set clock_pin [[dict get $slices 0] findITerm clk_core]
set control_bottom [microns [[$clock_pin getBBox] yMin]]
incr placed [place_edge_pins {pc_* clk_core rst_n scan_*} west $control_bottom [microns [$core yMax]] M4]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 54 "$placed of [llength [$block getBTerms]] ports placed"
}

source $::env(BLOCK_DIR)/power_grid.tcl
