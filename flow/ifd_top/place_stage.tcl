# ifd_top placement stage: the library's steps around the fixed slices
source flow/lib.tcl
source flow/scan.tcl

read_platform
read_liberty $slice_views/${slice_master}_slow.lib
read_db $build/2_floorplan.odb
set mode [lindex $modes 0]
read_mode_sdc $mode
set_layers
set_dont_use $dont_use

# scan_en stays held and untouched through global placement, as in the library's stage.
# Timing-driven only: a run in routability mode as well inflated the cells by 157% and
# diverged after 24 minutes (GPL-0305).
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density

# Strip units below the strip rows go up to its middle row at the same x. Legalization
# packs the strip densely around the engine pins and can push a few out again.
source $::env(BLOCK_DIR)/regions.tcl
lassign [strip_box] strip_left strip_bottom strip_right strip_top
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[matches_any [$inst getName] $strip_units]} {
    lappend units $inst
  }
}
proc lift_into_strip {units} {
  global strip_bottom strip_top
  set middle [expr {($strip_bottom + $strip_top) / 2}]
  set lifted 0
  foreach inst $units {
    lassign [$inst getLocation] x y
    if {$y < $strip_bottom} {
      $inst setLocation $x $middle
      incr lifted
    }
  }
  utl::info FLW 55 "$lifted of [llength $units] strip units lifted into the strip"
  return $lifted
}
lift_into_strip $units

# The library stitches chains onto scan_in and scan_out from bit 0. The top's own chains
# use bits 35 to 32, so those ports trade names with bits 3 to 0 while it stitches.
proc trade_scan_ports {} {
  global scan_chains scan_first_chain
  set block [ord::get_db_block]
  foreach bus {scan_in scan_out} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set own [$block findBTerm "$bus\[[expr {$scan_first_chain + $chain}]\]"]
      set low [$block findBTerm "$bus\[$chain\]"]
      $own rename ${bus}_own
      $low rename "$bus\[[expr {$scan_first_chain + $chain}]\]"
      $own rename "$bus\[$chain\]"
    }
  }
}
trade_scan_ports
scan_stitch $scan_cell $scan_chains
trade_scan_ports
unset_dont_touch [get_nets scan_en]
free_scan_en
scan_enable_tree {*}$scan_enable_tree
check_constrained $mode
save_stage 3_1_global

buffer_ports

# A switched slice's buffer-write outputs and rx_tready are driven by a clamp over a few um
# to the edge, which repair can size, so their port buffers are taken out again. A port
# driven straight from a slice pin keeps its buffer, since sign-off wants a cell there, and
# so does a port whose clamp also feeds the top's own logic (seven valid and last outputs of
# slices 4 to 7 in run t24r), since the port would then share its net with that logic.
proc unbuffer_outputs {patterns} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![matches_any [$bterm getName] $patterns]} {
      continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match output* [[$driver getInst] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set source [[$buffer findITerm A] getNet]
    set source_driver [$source getFirstOutput]
    if {$source_driver eq "NULL" || [[[$source_driver getInst] getMaster] isBlock] || [llength [$source getITerms]] > 2} {
      continue
    }
    odb::dbInst_destroy $buffer
    foreach iterm [$source getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $source
    incr removed
  }
  utl::info FLW 66 "$removed port buffers taken out of [join $patterns {, }]"
  return $removed
}
unbuffer_outputs {pbw* rx*_tready}

# Each leg of the neighbour bus is one M6 wire from a strong buffer beside its source, and
# repair leaves it alone. Repair had put repeaters in every channel on the way, and the
# wires that came down from M6 to them overflowed M6 over slice 3 at global route. The
# longest leg (306 um) has about 200 ps of wire RC, inside its cycle or port budget.
proc strong_buffer {buffer x y} {
  $buffer swapMaster $::bus_leg_buffer
  $buffer setLocation $x $y
  set leg [[$buffer findITerm Y] getNet]
  $leg setDoNotTouch 1
  return $leg
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

set block [ord::get_db_block]
set bus_leg_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set legs 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y

  # From the port buffer to stage 1, and from stage 2 through its output buffer
  if {[string match {u_nb_pipe.stage1*} [$inst getName]]} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] port_x port_y
    strong_buffer [$driver getInst] $port_x $port_y
    incr legs
  } elseif {[string match {u_nb_pipe.stage2*} [$inst getName]]} {
    foreach iterm [loads [[$inst findITerm QN] getNet]] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
        strong_buffer $buffer $x $y
        [$inst getGroup] addInst $buffer
        incr legs
      }
    }
    continue
  } else {
    continue
  }

  # From stage 1 to stage 2, on a new buffer in stage 1's channel
  set net [[$inst findITerm QN] getNet]
  # The buffer and its net need names of their own, or an extracted node of the net (NAME:12)
  # reads as a pin of the buffer and the net loses its parasitics
  set buffer [odb::dbInst_create $block $bus_leg_buffer [$inst getName]_leg_buffer]
  set leg [odb::dbNet_create $block [$inst getName]_leg]
  foreach iterm [loads $net] {
    if {[[$iterm getInst] getGroup] ne [$inst getGroup]} {
      $iterm disconnect
      $iterm connect $leg
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leg
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$inst getGroup] addInst $buffer
  $leg setDoNotTouch 1
  incr legs
}
if {$legs != 3 * 512} {
  utl::error FLW 57 "$legs legs of the neighbour bus on a strong buffer, not [expr {3 * 512}]"
}
utl::info FLW 58 "$legs legs of the neighbour bus on a strong buffer each"

estimate_parasitics -placement
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap
save_stage 3_2_repaired

# Repair buffers over a slice are up to 45 um from the nearest row in a channel
detailed_placement -max_displacement {60 30}
if {[lift_into_strip $units]} {
  detailed_placement -max_displacement {60 30}
  if {[lift_into_strip $units]} {
    utl::error FLW 56 "strip units remain outside the strip after legalization"
  }
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
save_stage 3_place
