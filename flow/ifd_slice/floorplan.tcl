# ifd_slice floorplan: SRAM columns, pins by edge, taps and power grid

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# SRAMs by master and wrapper: the fragment table's pair and the binding table's four ways
proc srams_under {pattern} {
  global macro_masters
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] in $macro_masters && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set frag_srams [srams_under u_frag.*]
set bind_srams [srams_under u_bind.*]
if {[llength $frag_srams] != 2 || [llength $bind_srams] != 4} {
  utl::error FLW 20 "expected 2 fragment and 4 binding SRAMs, found $frag_srams and $bind_srams"
}

# Two columns flush with the core's west and east edges, pins facing the logic between
# them. The west column is mirrored. The fragment SRAMs sit lowest, near the receive pins,
# and the binding ways above them. A level pitch of 43.2 um keeps every SRAM on the row
# grid (0.27 um) and its M4 pins on track (0.048 um).
set sram [[ord::get_db] findMaster [lindex $macro_masters 0]]
set sram_width [expr {[$sram getWidth] / $dbu}]
set sram_height [expr {[$sram getHeight] / $dbu}]
set level_pitch 43.2
set levels [list \
  [lindex $frag_srams 0] [lindex $frag_srams 1] \
  [lindex $bind_srams 0] [lindex $bind_srams 1] \
  [lindex $bind_srams 2] [lindex $bind_srams 3]]
set level 0
foreach {west east} $levels {
  set y [expr {$core_bottom + $level * $level_pitch}]
  place_macro -macro_name $west -location [list $core_left $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$core_right - $sram_width}] $y] -orientation R0
  incr level
}
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}
set sram_top [expr {$core_bottom + ($level - 1) * $level_pitch + $sram_height}]

# The receive pins sit between the columns, since no layer below M5 crosses an SRAM
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]
set inner_west [expr {$core_left + $sram_width + $halo_x}]
set inner_east [expr {$core_right - $sram_width - $halo_x}]
set placed 0
incr placed [place_edge_pins {rx_*} south $inner_west $inner_east M5]
incr placed [place_edge_pins {desc_* cfg_req_*} north $core_left $inner_west M5]
incr placed [place_edge_pins {pbw_*} north $inner_west $inner_east M5]
incr placed [place_edge_pins {cfg_wr_*} north $inner_east $core_right M5]
incr placed [place_edge_pins {clk_core rst_n scan_* idle} west [expr {$sram_top + $halo_y}] $core_top M4]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 21 "$placed of [llength [$block getBTerms]] pins placed"
}

# Taps. The SRAMs touch the core edge, so no row beside them is too short for a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Power grid: M1 and M2 rails under M5 straps, which are the block's supply pins and
# also land on the SRAMs' M4 supply bars
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
global_connect
