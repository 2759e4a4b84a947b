# Threshold swaps on the routed timing, after the ECO's last round, in a session of its own
source flow/lib.tcl

read_platform_corners {SS FF}
read_db $build/5_3_eco.odb
set_layers
set_dont_use $dont_use

# The last round's extraction, taken as it is, since extracting here would drop the
# router's patches before the database is written. The constraints come after it, so that
# the port budgets count from the register nearest the extracted mean clock arrival.
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/5_3_eco.spef
}
set ::clock_tree_built 1
set mode [lindex $modes 0]
read_mode_sdc $mode
free_scan_en
set_propagated_clock [all_clocks]
report_wns
report_worst_slack -min

# Every logic cell on a path under the margin (ps) takes its SLVT flavour. The flavours share
# one layout, so no wire changes. Registers keep theirs, so that no launch gets earlier.
# A swap that takes hold at FF below zero through the cell is undone. In run x7 the worst
# hold went from +8.0 ps before 109 swaps to -1.1 ps after them, and sign-off read -6.2 ps
# from rx_tdata[222] through five hold buffers.
proc hold_through {pin_name} {
  set path [lindex [find_timing_paths -path_delay min -corner FF -through [get_pins $pin_name]] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

set margin $::env(ECO_THRESHOLD_MARGIN)
set swapped 0
set undone 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  set before $swapped

  # The cells are listed first, since the hold check times the design again and the paths
  # found before it are then no longer valid (run x8 stopped there with SIGABRT)
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] [get_full_name $pin]
      }
    }
  }
  set block [ord::get_db_block]
  dict for {name pin_name} $cells {
    set original [[[$block findInst $name] getMaster] getName]
    regsub {_ASAP7_75t_(L|R)$} $original {_ASAP7_75t_SL} faster
    replace_cell [get_cells $name] $faster
    set hold [hold_through $pin_name]
    if {$hold ne "" && $hold < 0} {
      replace_cell [get_cells $name] $original
      incr undone
      continue
    }
    incr swapped
  }
  if {$swapped == $before} {
    break
  }
}
utl::info FLW 79 "$swapped cells on paths under $margin ps swapped to SLVT, $undone swaps undone for hold"
report_tns
report_wns
report_worst_slack -min
save_stage 5_3_eco
