# ifd_top power grid: rails, straps onto the slices' M5 pins, and the mesh under the bumps

# Supplies
foreach {name type} {VDD_AO POWER VDD_SW POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
set switched_pattern "^u_slice\[[join $switched_slices {}]\]$"
add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern $switched_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pdngen can't limit a strap to part of the core, so it builds the whole grid on VDD_AO and
# VSS, and the switched areas are cut out of VDD_AO afterwards. The switched slices join
# VDD_AO until then, so that their pins get vias too.
set vdd_ao [$block findNet VDD_AO]
set vdd_sw [$block findNet VDD_SW]
foreach index $switched_slices {
  [[dict get $slices $index] findITerm VDD] connect $vdd_ao
}

# Offsets count from the grid's south-west corner to the middle of the first strap.
# M7 straps alternate between the nets every 1.25 um, over the slices and the rows alike.
# Only VSS straps lie across a slice's east or west edge, so no supply strap has to be cut
# there between VDD_AO and VDD_SW. With one strap of each net every 5 um,
# M6, M7 and their cuts took 12 of a slice's 16 mV, and the rails' stacks and M7 most of
# the 27.5 mV in the channel between slices 5 and 6 (trials i5 to i11, on run t27's
# database and power). The mesh straps are 1.6 um wide every 2 um,
# with gaps at 407 um in x and 186.39 um in y where the areas are cut. M6 is used only over
# the slices, because M6 straps over the rows blocked the via stacks from the rails to M7
# (PDN-0179).
set_voltage_domain -name CORE -power VDD_AO -ground VSS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.706 -pitch 2.5 -offset 2.42
# Sign-off puts a slice's whole current in at the middle of its pins, y = 96.39 um, so a
# gap between a VSS strap below and a VDD strap above lies on that line (offset 0.31).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 4 -offset 0.31
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 4 -offset 0.92
# pdngen spaces via cuts by the technology LEF's 34 nm, and the DRC deck wants 45 nm on V6
# and V7, so the arrays that hold those cuts get a pitch of their own.
# The rails reach M7 through one cut a layer, with the M3 to M6 pads on routing tracks. A
# full array under the 0.544 um strap put a 0.5 um M3 pad on every rail, which closed three
# or four M3 tracks over the whole strip at each strap, and the router left 149 M3 shorts
# there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.08 -max_columns 1 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over the slices, M6 straps come in pairs of the widest M6 width every 11 um, one pair
# centred on the pins' middle line (89.91 um into the slice). Sign-off puts a slice's whole
# current in on that line, and each net's strap lies 0.34 um from it, under the M8 strap
# of the same net. With one strap of each net every 5.5 um, that current first ran up to
# 3 um along the 0.12 um M5 pins (trial i0). Pairs of 0.288 um straps on each side of the
# line would get bar cuts in place of the V5 arrays of single cuts, but pdngen left out
# the second VDD strap of each group (trial i3). The M6 straps reach up to the top's M7.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -grid_over_boundary \
  -starts_with GROUND -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M6 -width 0.544 -spacing 0.128 -pitch 11 -offset 1.574
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.08
pdngen

# Stacked rail vias
# Where a rail's via stack from M2 to M7 passes M5, it leaves two overlapping M5 pads of
# different widths (46 by 54 nm over 24 by 67 nm), whose outline has a step that the DRC deck
# reads as a bend (M5.AUX.3, 300 markers in run t23). Each such pair gets a rectangle over
# both.
set m5 [[ord::get_db_tech] findLayer M5]
set patches 0
foreach name {VDD_AO VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set pads {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDX] < 200 && [$box getDY] < 200} {
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set pads [lsort -integer -index 0 $pads]
    for {set first 0} {$first < [llength $pads]} {incr first} {
      lassign [lindex $pads $first] ax1 ay1 ax2 ay2
      for {set second [expr {$first + 1}]} {$second < [llength $pads]} {incr second} {
        lassign [lindex $pads $second] bx1 by1 bx2 by2
        if {$bx1 > $ax2} {
          break
        }
        if {$by1 > $ay2 || $by2 < $ay1} {
          continue
        }
        set outline [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
        if {$outline ni [list [lindex $pads $first] [lindex $pads $second]]} {
          odb::dbSBox_create $swire $m5 {*}$outline NONE
          incr patches
        }
      }
    }
  }
}
utl::info FLW 93 "$patches M5 patches over stacked rail vias"

# Middle of the gap between two straps of a layer nearest a position, along x for a
# vertical layer and along y for a horizontal one
proc strap_gap {layer target} {
  global block
  set spans {}
  foreach name {VDD_AO VSS} {
    foreach shape [[lindex [[$block findNet $name] getSWires] 0] getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {[[$shape getTechLayer] getDirection] eq "VERTICAL"} {
        lappend spans [list [$shape xMin] [$shape xMax]]
      } else {
        lappend spans [list [$shape yMin] [$shape yMax]]
      }
    }
  }
  set best ""
  set reach 0
  foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span low high
    if {$low > $reach && $reach > 0} {
      set middle [expr {($reach + $low) / 2}]
      if {$best eq "" || abs($middle - $target) < abs($best - $target)} {
        set best $middle
      }
    }
    set reach [expr {max($reach, $high)}]
  }
  return $best
}

# Switched areas for each layer: the switched slices for M5 to M7, and for M8 and M9 the
# east half from above the south margin up to the gap between the slices and the strip
# rows. The top's cells in the east half are on VDD_AO but have no VDD_AO bump nearby, so
# M8 and M9 stay on VDD_AO in a column over each east channel and the east margin, and M8
# in the south margin. Fed from the strip alone through one M7 strap, the bus stage in the
# channel between slices 5 and 6 saw 393 mV of drop (run t18).
set east_of [expr {([[[dict get $slices 3] getBBox] xMax] + [[[dict get $slices 4] getBBox] xMin]) / 2}]
set south_of [strap_gap M8 [expr {$slice_top + $halo_y / 2}]]
set north_of [strap_gap M8 $slice_y]
set slice_boxes {}
foreach index $switched_slices {
  set box [[dict get $slices $index] getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set column_reach [expr {round($always_on_column_reach * $dbu)}]
set always_on_columns {}
foreach index [lrange $switched_slices 0 end-1] {
  lappend always_on_columns [list [expr {[[[dict get $slices $index] getBBox] xMax] - $column_reach}] \
    [expr {[[[dict get $slices [expr {$index + 1}]] getBBox] xMin] + $column_reach}]]
}
lappend always_on_columns [list [expr {[[[dict get $slices [lindex $switched_slices end]] getBBox] xMax] - $column_reach}] [$die xMax]]
set east_boxes {}
set west_edge $east_of
foreach column $always_on_columns {
  lassign $column left right
  lappend east_boxes [list $west_edge $north_of [strap_gap M9 $left] $south_of]
  set west_edge [strap_gap M9 $right]
}

# The grid analysis needs each supply in one piece, so every other supply strap on M8
# (M8_bridge) crosses the columns on VDD_SW, and the straps between them are cut into
# VDD_AO pieces over the columns.
set east_box [list $east_of $north_of [$die xMax] $south_of]
set switched_areas [dict create M5 $slice_boxes M6 $slice_boxes M7 $slice_boxes M8 $east_boxes M9 $east_boxes \
  M8_bridge [list $east_box]]
set m8_straps {}
foreach shape [[lindex [$vdd_ao getSWires] 0] getWires] {
  if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
    lappend m8_straps [list [$shape yMin] [$shape yMax]]
  }
}
set bridges {}
set index 0
foreach span [lsort -integer -index 0 -unique $m8_straps] {
  if {$index % 2 == 0} {
    lappend bridges $span
  }
  incr index
}

# Layer name under which a shape on a layer is split: M8_bridge for a bridge strap
proc area_layer {layer y1 y2} {
  global bridges
  if {$layer ne "M8"} {
    return $layer
  }
  foreach span $bridges {
    if {$y1 >= [lindex $span 0] && $y2 <= [lindex $span 1]} {
      return M8_bridge
    }
  }
  return M8
}
utl::info FLW 67 "VDD_AO columns over the east channels: [llength $always_on_columns], switched M8 and M9 from\
  [microns $north_of] to [microns $south_of] um, [llength $bridges] M8 straps across"

# A cut leaves this much between the VDD_AO and VDD_SW pieces of a strap
set cut_gap [expr {round(0.2 * $dbu)}]

# Where a shape on a layer lies: inside a switched area, clear of them all, or across an edge
proc area_side {layer x1 y1 x2 y2} {
  global switched_areas cut_gap
  if {![dict exists $switched_areas $layer]} {
    return clear
  }
  set side clear
  foreach box [dict get $switched_areas $layer] {
    lassign $box bx1 by1 bx2 by2
    if {$x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} {
      return inside
    }
    if {$x1 < $bx2 + $cut_gap && $bx1 - $cut_gap < $x2 && $y1 < $by2 + $cut_gap && $by1 - $cut_gap < $y2} {
      set side across
    }
  }
  return $side
}

# Pieces of a strap along its length, inside the switched areas and clear of them
proc strap_pieces {layer x1 y1 x2 y2} {
  global switched_areas cut_gap
  set along_x [expr {$x2 - $x1 > $y2 - $y1}]
  set low [expr {$along_x ? $x1 : $y1}]
  set high [expr {$along_x ? $x2 : $y2}]
  set inside {}
  set blocked {}
  foreach box [dict get $switched_areas $layer] {
    lassign $box bx1 by1 bx2 by2
    lassign [expr {$along_x ? [list $bx1 $bx2 $by1 $by2 $y1 $y2] : [list $by1 $by2 $bx1 $bx2 $x1 $x2]}] from to across_low across_high width_low width_high
    if {$width_high <= $across_low || $width_low >= $across_high || $from >= $high || $to <= $low} {
      continue
    }
    if {$width_low < $across_low || $width_high > $across_high} {
      utl::error FLW 60 "$layer strap at $x1 $y1 $x2 $y2 runs along the edge of a switched area"
    }
    lappend inside [list [expr {max($low, $from)}] [expr {min($high, $to)}]]
    lappend blocked [list [expr {$from - $cut_gap}] [expr {$to + $cut_gap}]]
  }
  set clear {}
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$from > $start} {
      lappend clear [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend clear [list $start $high]
  }
  set pieces {}
  foreach side {inside clear} spans [list $inside $clear] {
    foreach span $spans {
      lassign $span from to
      if {$to <= $from} {
        continue
      }
      lappend pieces $side [expr {$along_x ? [list $from $y1 $to $y2] : [list $x1 $from $x2 $to]}]
    }
  }
  return $pieces
}

set ao_wire [lindex [$vdd_ao getSWires] 0]
set sw_wire [odb::dbSWire_create $vdd_sw ROUTED]
set moved 0
set dropped 0
foreach shape [$ao_wire getWires] {
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {[$shape isVia]} {
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
    set bottom [area_side [area_layer [[$via getBottomLayer] getName] [$shape yMin] [$shape yMax]] {*}$box]
    set top [area_side [area_layer [[$via getTopLayer] getName] [$shape yMin] [$shape yMax]] {*}$box]
    if {$bottom eq "clear" && $top eq "clear"} {
      continue
    }
    if {$bottom eq "inside" && $top eq "inside"} {
      odb::dbSBox_create $sw_wire $via {*}[$shape getViaXY] [$shape getWireShapeType]
      incr moved
    } else {
      incr dropped
    }
    odb::dbSBox_destroy $shape
    continue
  }
  set layer [area_layer [[$shape getTechLayer] getName] [$shape yMin] [$shape yMax]]
  if {[area_side $layer {*}$box] eq "clear"} {
    continue
  }
  foreach {side piece} [strap_pieces $layer {*}$box] {
    set wire [expr {$side eq "inside" ? $sw_wire : $ao_wire}]
    odb::dbSBox_create $wire [$shape getTechLayer] {*}$piece [$shape getWireShapeType] [$shape getDirection]
  }
  odb::dbSBox_destroy $shape
  incr moved
}
utl::info FLW 61 "VDD_SW: $moved shapes moved from VDD_AO, $dropped vias across the cut removed"

# The columns carry the east half's always-on current from the strip's bumps down to the
# channels and the south margin, so M9 over them is VDD_AO on every strap. The VSS straps
# there are cut out, and VSS crosses the columns on M8. With VDD_AO on every other M9
# strap the bus stages between slices 5 and 6 saw 13 mV along the column (trial i0).
set column_boxes {}
foreach column $always_on_columns {
  lassign $column left right
  set east [expr {$right < [$die xMax] ? [strap_gap M9 $right] : [$die xMax]}]
  lappend column_boxes [list [strap_gap M9 $left] $north_of $east $south_of]
}
dict set switched_areas M9_column $column_boxes
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set m8_pieces {}
set template ""
foreach shape [$ao_wire getWires] {
  if {[$shape isVia]} {
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
    if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
      set template $via
    }
  } elseif {[[$shape getTechLayer] getName] eq "M8"} {
    lappend m8_pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
set converted 0
set removed 0
set joined 0
foreach shape [$vss_wire getWires] {
  if {[$shape isVia]} {
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
    if {[[$via getTopLayer] getName] eq "M9"} {
      lassign [$shape getViaXY] x y
      if {[area_side M9_column $x $y $x $y] ne "clear"} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
    continue
  }
  if {[[$shape getTechLayer] getName] ne "M9"} {
    continue
  }
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {[area_side M9_column {*}$box] eq "clear"} {
    continue
  }
  foreach {side piece} [strap_pieces M9_column {*}$box] {
    set wire [expr {$side eq "inside" ? $ao_wire : $vss_wire}]
    odb::dbSBox_create $wire [$shape getTechLayer] {*}$piece [$shape getWireShapeType] [$shape getDirection]
    if {$side ne "inside"} {
      continue
    }
    incr converted
    lassign $piece px1 py1 px2 py2
    foreach strap $m8_pieces {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sx1 <= $px1 && $sx2 >= $px2 && $sy1 >= $py1 && $sy2 <= $py2} {
        odb::dbSBox_create $ao_wire $template [expr {($px1 + $px2) / 2}] [expr {($sy1 + $sy2) / 2}] STRIPE
        incr joined
      }
    }
  }
  odb::dbSBox_destroy $shape
}
utl::info FLW 68 "VDD_AO columns: $converted M9 pieces from VSS, $removed VSS vias removed, $joined M8 joins"

foreach index $switched_slices {
  [[dict get $slices $index] findITerm VDD] connect $vdd_sw
}
global_connect

# Bumps on a 50 um grid centred on the die, with one row over the strip. Supply and ground
# alternate like a checkerboard. Supply bumps are VDD_AO over the west half and the strip
# row and VDD_SW over the rest. Each bump is a pad over the M9 straps of its net, which
# are the net's pins and its feed points for the drop analysis.
# The pad touches each strap along its whole length, so the strap is fed every 4 um under
# it. One feed point at the pad's middle sent each strap's current through one node, which
# gave 5 mV of a slice's drop within 3 um of that node (trial i1).
set pitch [expr {round($bump_pitch * $dbu)}]
set half_pad [expr {round($bump_pad * $dbu / 2)}]
set feed_step [expr {round($bump_feed_step * $dbu)}]
set columns [expr {[$die dx] / $pitch}]
set first_x [expr {([$die dx] - ($columns - 1) * $pitch) / 2}]
set strip_row [expr {($slice_top + [$die yMax]) / 2}]
set bump_rows {}
for {set y $strip_row} {$y - $half_pad >= [$die yMin]} {incr y -$pitch} {
  set bump_rows [linsert $bump_rows 0 $y]
}

set m9 [$tech findLayer M9]
set sources [dict create VDD_AO {} VDD_SW {} VSS {}]
foreach name [dict keys $sources] {
  set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  $bterm setSigType [[$block findNet $name] getSigType]
  $bterm setIoType INOUT
}
for {set row 0} {$row < [llength $bump_rows]} {incr row} {
  set y [lindex $bump_rows $row]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    if {($row + $column) % 2} {
      set name VSS
    } elseif {$x < $east_of || $y == $strip_row} {
      set name VDD_AO
    } else {
      set name VDD_SW
    }
    set bterm [$block findBTerm $name]
    set found 0
    foreach strap [[lindex [[$block findNet $name] getSWires] 0] getWires] {
      if {[$strap isVia] || [$strap getTechLayer] ne $m9} {
        continue
      }
      if {[$strap xMin] < $x - $half_pad || [$strap xMax] > $x + $half_pad || [$strap yMin] > $y || [$strap yMax] < $y} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$strap xMin] [expr {max($y - $half_pad, [$strap yMin])}] \
        [$strap xMax] [expr {min($y + $half_pad, [$strap yMax])}]
      $pin setPlacementStatus FIRM
      set middle [microns [expr {([$strap xMin] + [$strap xMax]) / 2}]]
      for {set feed [expr {$y - $half_pad}]} {$feed <= $y + $half_pad} {incr feed $feed_step} {
        if {$feed >= [$strap yMin] && $feed <= [$strap yMax]} {
          dict lappend sources $name [format {["M9", %.3f, %.3f]} $middle [microns $feed]]
        }
      }
      incr found
    }
    if {!$found} {
      utl::error FLW 62 "no $name strap under the bump at [microns $x] [microns $y]"
    }
  }
}

# Feed points for signoff's power.sources
set handle [open $build/power_sources.toml w]
puts $handle "# Generated by flow/ifd_top/power_grid.tcl: feed points along each M9 strap under a bump pad"
puts $handle "\[power.sources\]"
dict for {name points} $sources {
  puts $handle "$name = \[[join $points {, }]\]"
  utl::info FLW 63 "$name: [llength $points] feed points"
}
close $handle

# The platform gives M8 and M9 no resistance, which stops check_power_grid (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
