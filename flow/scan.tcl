# Scan insertion on the database. OpenROAD's scan_replace crashes on ASAP7, so flops are
# swapped here before placement and stitched by location after global placement.

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 10 "scan: no port $name"
  }
  return [$bterm getNet]
}

# Remove a tie cell whose output net has no load left
proc drop_idle_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [$net getBTermCount] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Swap every plain flop for its scan twin of the same Vt, and put every SE pin on scan_en
proc scan_replace {flop_cell scan_cell exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^${flop_cell}_ASAP7_75t_(\\w+)\$" $master -> vt]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }
    foreach pin {D CLK QN} {
      set net($pin) [[$inst findITerm $pin] getNet]
    }
    if {$net(QN) eq "NULL"} {
      set net(QN) [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster ${scan_cell}_ASAP7_75t_$vt] $name]
    foreach pin {D CLK QN} {
      [$twin findITerm $pin] connect $net($pin)
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
  }

  # Synthesis tied the inferred clock gates' test enables low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set old [$se getNet]
    if {$old ne $scan_en} {
      $se disconnect
      $se connect $scan_en
      drop_idle_tie $old
    }
    incr gates
  }
  utl::info FLW 11 "scan: $swapped flops swapped, $kept kept out, $gates clock gates on scan_en"
}

# Chains of equal length in horizontal bands from south to north. Each chain runs east
# through the lower half of its band and back west through the upper half, so that
# both ends sit near the scan pins on the west edge. Chain k runs from scan_in[first + k]
# to scan_out[first + k].
proc scan_stitch {scan_cell chains {first 0} {column_width 5.4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {round($column_width * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match ${scan_cell}_ASAP7_75t_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 12 "scan: $count scan flops for $chains chains"
  }
  set flops [lsort -integer -index 2 [lsort -dictionary -index 3 $flops]]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $count / $chains}]
    set stop [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $start $stop]
    set half [expr {[llength $band] / 2}]

    # Snake through columns, eastward low and westward high
    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {1 -1} {
      set keyed {}
      foreach flop $part {
        lassign $flop inst x y
        set index [expr {$x / $column}]
        set along [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list [expr {$direction * $index}] $along $inst]
      }
      foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $flop 2]
      }
    }

    # scan_in -> SI ... QN -> SI ... QN -> scan_out
    set bit [expr {$first + $chain}]
    set previous [port_net scan_in\[$bit\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out [[ord::get_db_block] findBTerm scan_out\[$bit\]]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    drop_idle_tie $tied
    lappend lengths [llength $order]
  }
  utl::info FLW 13 "scan: $chains chains of $lengths flops"
}

# Two-level buffer tree for scan_en: one buffer for the SE pins of each square tile and
# one for each row of tiles. A net never takes its buffer's name, because a parasitics
# reader would take the net's nodes for the buffer's pins. Left to repair, its thousands of loads get one chain of
# buffers along their Steiner tree, 2 ns deep on the slice.
proc scan_enable_tree {leaf_cell row_cell tile} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {round($tile * $dbu)}]
  set core [$block getCoreArea]
  set scan_en [port_net scan_en]

  set tiles [dict create]
  foreach iterm [$scan_en getITerms] {
    set box [[$iterm getInst] getBBox]
    set column [expr {([$box xMin] - [$core xMin]) / $size}]
    set row [expr {([$box yMin] - [$core yMin]) / $size}]
    dict lappend tiles [list $row $column] $iterm
  }

  # Each buffer sits at the mean of its loads, and detailed placement legalizes it
  set rows [dict create]
  set leaf_master [[ord::get_db] findMaster $leaf_cell]
  dict for {key iterms} $tiles {
    lassign $key row column
    set name scan_en_tile_${row}_$column
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    dict lappend rows $row $buffer
  }

  set row_master [[ord::get_db] findMaster $row_cell]
  dict for {row leaves} $rows {
    set name scan_en_row_$row
    set buffer [odb::dbInst_create $block $row_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach leaf $leaves {
      set location [$leaf getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
      [$leaf findITerm A] connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en
    $buffer setLocation [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 14 "scan: scan_en tree of [dict size $tiles] tile and [dict size $rows] row buffers"
}
