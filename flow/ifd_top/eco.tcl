# ifd_top edits on the routed database, after the flow's own repair

# Port registers' clock
# The trunk is balanced on wires estimated on M5. Extracted, its M6 branches along the strip
# come out 40 to 60 ps slower than estimated and its legs down the channels 25 to 35 ps
# faster, so in run t23 the port registers spread from 736.5 to 845.2 ps at SS around a
# mean of 804.1 ps, against a window of 42 ps each way. On the extracted routes, a leaf
# whose port registers are early gets links ahead of its trunk buffer, as far as its latest
# port register allows, and the repair then runs again on the new clock.
source $::env(BLOCK_DIR)/clock.tcl
set port_window_ps [expr {0.05 * $clock_period}]
set port_margin_ps 12
set skew_link_ps 26

# Top registers on a path from or to a port, scan ports aside, found through the gates
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set clock_pins [dict create]
  foreach pin [register_clock_pins] {
    dict set clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[string match scan_* [$bterm getName]] || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $clock_pins [$inst getName]]} {
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $clock_pins [$inst getName]]} {
      dict set found [$inst getName] 1
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] in {SIGNAL RESET}} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [lmap name [dict keys $found] {dict get $clock_pins $name}]
}

# The first trunk buffer above a clock pin, through the local tree's buffers and gates
proc trunk_buffer_above {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [lindex [split [sta::get_full_name $pin] /] end]]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_trunk_* [$inst getName]]} {
      return $inst
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc align_port_registers {rounds} {
  global port_window_ps port_margin_ps skew_link_ps
  set ports [port_register_clock_pins]
  set leaves [dict create]
  foreach pin $ports {
    set trunk [trunk_buffer_above $pin]
    if {$trunk ne ""} {
      dict lappend leaves [$trunk getName] [sta::get_full_name $pin]
    }
  }
  utl::info FLW 94 "[llength $ports] port registers below [dict size $leaves] trunk buffers"
  set block [ord::get_db_block]
  set limit [expr {$port_window_ps - $port_margin_ps}]

  # A later round numbers its links after the earlier rounds' ones
  set number 0
  while {[$block findInst clock_port_$number] ne "NULL"} {
    incr number
  }
  set first $number
  for {set round 0} {$round <= $rounds} {incr round} {
    worst_slack -max
    set all [clock_arrivals [register_clock_pins] SS]
    set sum 0.0
    foreach arrival [dict values $all] {
      set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $all]}]
    set port_arrivals [lmap pin $ports {dict get $all [sta::get_full_name $pin]}]
    set earliest [tcl::mathfunc::min {*}$port_arrivals]
    set latest [tcl::mathfunc::max {*}$port_arrivals]
    utl::info FLW 95 [format "round %d: port registers from %.1f to %.1f ps at SS, mean of the registers %.1f ps" \
      $round $earliest $latest $mean]
    if {$round == $rounds || ($mean - $earliest <= $limit && $latest - $mean <= $limit)} {
      break
    }
    set added 0
    dict for {trunk names} $leaves {
      set arrivals [lmap name $names {dict get $all $name}]
      set early [expr {$mean - $limit - [tcl::mathfunc::min {*}$arrivals]}]
      set room [expr {$mean + $limit - [tcl::mathfunc::max {*}$arrivals]}]
      set links [expr {min(int(ceil($early / $skew_link_ps)), int(floor($room / $skew_link_ps)))}]
      if {$early <= 0 || $links < 1} {
        continue
      }
      set inst [$block findInst $trunk]
      lassign [$inst getLocation] x y
      for {set link 0} {$link < $links} {incr link} {
        delay_pin [$inst findITerm A] clock_port_$number $x $y
        incr number
        incr added
      }
    }
    if {!$added} {
      break
    }
  }
  set linked [expr {$number - $first}]
  utl::info FLW 96 "$linked links delay the early port registers' leaves"
  return $linked
}

if {[align_port_registers 3]} {
  repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap -setup_margin $setup_margin
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    utl::warn FLW 65 "hold repair stopped: $message"
  }
}

# Neighbour bus west leg
# The leg's port buffer and repeater are weak cells for the stage 1 registers' hold at FF.
# On run t27c's extraction 35 bits missed setup at SS by up to 61.0 ps, each with 70 to
# 123 ps of hold slack at FF. A bit that misses setup takes the first stronger repeater,
# then port buffer, that meets the setup margin while its hold at FF stays above the floor.
# BUFx4 and BUFx8 are left out, since on this leg they were slower than BUFx3.
set west_leg_repeaters {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set west_leg_port_buffers {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set west_leg_hold_floor 10

proc west_leg_slacks {bit} {
  set port [get_ports nb_in\[$bit\]]
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -from $port] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner FF -from $port] 0] slack]
  return [list $setup $hold]
}

# The cell keeps the master with the best setup whose hold stays above the floor. It is left
# PLACED, so that legalization can make room for a wider master.
proc strengthen_west_leg {bit inst masters} {
  global setup_margin west_leg_hold_floor
  set name [$inst getName]
  set kept [[$inst getMaster] getName]
  lassign [west_leg_slacks $bit] best
  $inst setDoNotTouch 0
  foreach master [lrange $masters [expr {[lsearch $masters $kept] + 1}] end] {
    replace_cell [get_cells $name] $master
    lassign [west_leg_slacks $bit] setup hold
    if {$hold >= $west_leg_hold_floor && $setup > $best} {
      set best $setup
      set kept $master
      if {$setup >= $setup_margin} {
        break
      }
    }
  }
  replace_cell [get_cells $name] $kept
  $inst setDoNotTouch 1
  $inst setPlacementStatus PLACED
  return $best
}

set block [ord::get_db_block]
set strengthened 0
set west_leg_worst ""
foreach bterm [$block getBTerms] {
  if {![regexp {^nb_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  lassign [west_leg_slacks $bit] setup
  if {$setup < $setup_margin} {
    incr strengthened
    set setup [strengthen_west_leg $bit [$block findInst nb_west_repeater_$bit] $west_leg_repeaters]
  }
  if {$setup < $setup_margin} {
    set setup [strengthen_west_leg $bit [$block findInst nb_west_port_buffer_$bit] $west_leg_port_buffers]
  }
  if {$west_leg_worst eq "" || $setup < $west_leg_worst} {
    set west_leg_worst $setup
  }
}
utl::info FLW 101 [format "%d bits of the bus's west leg strengthened, worst setup %.1f ps at SS" \
  $strengthened $west_leg_worst]
