# ifd_slice edits on the routed database, after the flow's own repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# insert_buffer numbers the names that it is given, so a new buffer is found from its load
proc place_driver {load_pin x y} {
  set output [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $output]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Setup into u_inner.s1_copy_bits[119]
# place3841 drove 42 loads on 18 fF of wire from a BUFx3 (159 ps of slew at SS) and place2700
# drove 22 loads on 25 fF from a BUFx5, both on the path from u_outer.res[123] that missed by
# 27.8 ps at sign-off (run b4). The repair sized neither.
replace_cell place3841 BUFx12f_ASAP7_75t_L
replace_cell place2700 BUFx12f_ASAP7_75t_L

# Read pointer on SLVT
# Every pbw_data miss starts at a copy of the read pointer, which took 60 to 75 ps from clock
# to output. The copies hold 27 ps of hold slack or more at their outputs.
foreach bit {0 1 2 3 4 5 6} {
  replace_cell [get_cells "u_buf.read_pointer\[$bit\]\$_DFF_P_"] SDFHx1_ASAP7_75t_SL
}

# Clock leaves of the SRAMs
# An SRAM's clock pin joins the nearest leaf when the SRAMs are hung on the register tree,
# and such a leaf can reach registers 60 um apart (72.0 ps of slew at TT on leaf 8 of run b4,
# 92.7 ps on leaf 9 of trial x3c, against 60). Registers more than sram_leaf_reach um from
# the leaf's buffer get a buffer of their own on each side, on the leaf's input, and the
# leaf takes a BUFx12 for the SRAM and the rest.
set sram_leaf_reach 20
set split_leaves 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ni $macro_masters} {
    continue
  }
  set leaf_net [[$sram findITerm clk] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  lassign [[$leaf findITerm Y] getAvgXY] -> leaf_x leaf_y
  set far [dict create]
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $sram} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $sram_leaf_reach * $dbu} {
      dict lappend far [expr {$y > $leaf_y ? "north" : "south"}] $iterm
    }
  }
  dict for {side iterms} $far {
    set name [$leaf getName]_$side
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] -> x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 97 "[llength $iterms] registers of [$leaf getName] on $name"
  }
  if {[dict size $far]} {
    replace_cell [$leaf getName] BUFx12_ASAP7_75t_L
    incr split_leaves
  }
}
utl::info FLW 98 "$split_leaves SRAM clock leaves split"

# Slew at _43326_/A
# u_outer.res[143] drives five loads on 21 fF of wire, the farthest 32 um north of it, where
# sign-off read 335.9 ps at SS against 320 (run b4). A buffer beside the flop takes the two
# far XOR inputs.
set flop_pin [get_pins {u_outer.res[143]$_DFF_P_/QN}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects $flop_pin] \
  -load_pins [get_pins {_43326_/A _43228_/A}] -buffer_name slew_buffer -net_name slew_net
lassign [[sta::sta_to_db_pin $flop_pin] getAvgXY] -> x y
place_driver [get_pins _43326_/A] $x $y

# Long wires on near-critical paths
# The beat store sits at the south edge and pbw_data leaves from the north edge, so an output
# path crosses about 150 um, and its last wire took 69 ps of the 33.2 ps miss at pbw_data[47]
# (run b4). On each path with less than long_wire_slack ps, the longest wire of at least
# long_wire_length um is halved. Where it ends at a buffer, as at the outputs, that buffer
# moves to the middle of the wire and costs nothing. Elsewhere a repeater goes in the middle,
# which pays only from 120 um on, since a buffer costs about 20 ps and half the wire saves
# three quarters of its delay.
set long_wire_slack 15
set long_wire_length 80
set repeater_length 120
set halved [dict create]
set moved 0
set repeaters 0
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $long_wire_slack] {
  set longest 0
  set driver_pin ""
  set load_pin ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      lassign [[sta::sta_to_db_pin $previous] getAvgXY] -> x0 y0
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length > $longest} {
        set longest $length
        set driver_pin $previous
        set load_pin $pin
      }
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set previous $pin
    }
  }
  if {$longest < $long_wire_length * $dbu} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $load_pin]]
  if {[dict exists $halved [$net getName]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  dict set halved [$net getName] $longest
  lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] -> x0 y0
  set load [sta::sta_to_db_pin $load_pin]
  lassign [$load getAvgXY] -> x1 y1
  set middle_x [expr {($x0 + $x1) / 2}]
  set middle_y [expr {($y0 + $y1) / 2}]
  set load_inst [$load getInst]
  set load_output [get_pins -of_objects [get_cells -of_objects $load_pin] -filter "direction == output"]
  set fanout [llength [get_pins -of_objects [get_nets -of_objects $load_output] -filter "direction == input"]]
  if {[string match BUF* [[$load_inst getMaster] getName]] && $fanout <= 1} {
    $load_inst setLocation $middle_x $middle_y
    incr moved
  } elseif {$longest >= $repeater_length * $dbu} {
    # The repeater takes every load near the far end
    set far_pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
      if {abs($x - $x1) + abs($y - $y1) < 20 * $dbu} {
        lappend far_pins $pin
      }
    }
    incr repeaters
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects $load_pin] -load_pins $far_pins \
      -buffer_name long_wire_repeater -net_name long_wire_net
    place_driver $load_pin $middle_x $middle_y
  }
}
utl::info FLW 90 "long wires on paths under $long_wire_slack ps: $moved buffers moved, $repeaters repeaters added"

# Output buffer of pbw_data[187]
# The buffer sat at the port, 107 um from the BUFx24 that drives it, and that wire took
# 55.3 ps with 168 ps of slew at its end, in the one output miss of trial x1 (18.0 ps). The
# buffer moves to the middle of the way from its driver to the port.
foreach iterm [[[$block findBTerm {pbw_data[187]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set output_buffer [$iterm getInst]
  }
}
foreach iterm [[[$output_buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] -> x0 y0
  }
}
set port_box [[$block findBTerm {pbw_data[187]}] getBBox]
$output_buffer setLocation [expr {($x0 + [$port_box xMin]) / 2}] [expr {($y0 + [$port_box yMin]) / 2}]

# Setup into u_desc.g_queue[0].entry[42]
# _48321_ took 86.4 ps on RVT from an input slew of 83 ps, on the one inner miss of trial x1
# (0.7 ps). Its paths run through ten more gates to the descriptor queue.
replace_cell _48321_ OA211x2_ASAP7_75t_SL
