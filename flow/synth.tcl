# Synthesis of one block
yosys -import
source flow/platform.tcl
file mkdir $build/reports

# A hardened block without its abstract yet is a black box with the ports of its RTL
set blackboxes {}
foreach macro $macro_masters {
  if {![file exists [macro_view $macro lib SS]]} {
    lappend blackboxes --blackboxed-module $macro
  }
}

# Slow-corner Liberty, unpacked because ABC reads no gzip
file mkdir $build/lib
set libs {}
foreach lib [liberty_files SS] {
  if {![file exists $lib]} {
    continue
  }
  if {[file extension $lib] eq ".gz"} {
    set copy $build/lib/[file rootname [file tail $lib]]
    exec zcat $lib > $copy
    set lib $copy
  }
  lappend libs $lib
  read_liberty -lib $lib
}
set cell_libs [lsearch -all -inline [lsearch -all -inline -not $libs *SEQ*] */asap7sc7p5t_*]
set flop_lib [lsearch -inline $libs *SEQ_[lindex $vt_list 0]_*]

# Elaboration, with the SRAMs and the RTL's own clock gates as black boxes
read_slang {*}$::env(RTL_FILES) --top $design --ignore-assertions {*}$blackboxes
hierarchy -check -top $design
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Clock gates on the shared enables; their SE pins are moved to scan_en in the scan step.
# A reset that overrides the enable is first folded into the enable, or dfflegalize
# would turn the enable into a feedback mux and leave nothing to gate.
opt_clean
dfflegalize -cell {$_SDFFCE_PP0P_} x -cell {$_SDFFCE_PP1P_} x -cell {$_SDFF_PP0_} x -cell {$_SDFF_PP1_} x \
  -cell {$_DFFE_PP_} x -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x
dfflegalize -cell {$_DFFE_PP_} x -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x
opt -fast
set ungated {}
foreach wire $clock_gate_exclude {
  lappend ungated w:$wire %ci1:+\[Q\] %d
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops * {*}$ungated
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x

# Registers keep the names of the RTL signals
splitnets
yosys rename -wire {t:$_DFF_*}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapped for delay against the clock, LVT first
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraints "set_load 5.0"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D [expr {round($clock_period)}] -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

# Ties, port buffers and the netlist
splitnets
opt_clean -purge
hilomap -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf {*}$buffer_cell
check -assert -mapped
tee -o $build/reports/1_synth.stat.rpt stat {*}$liberty_args -liberty $flop_lib
tee -q -o $build/reports/1_synth.stat.json stat -json
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Cell count by kind
set handle [open $build/reports/1_synth.stat.json]
set stat [read $handle]
close $handle
set cells 0
set counts [dict create flops 0 clock_gates 0 macros 0 slvt 0]
foreach {match cell count} [regexp -all -inline {"([A-Za-z0-9_]+)": (\d+)} [lindex [split $stat "\{"] end]] {
  incr cells $count
  switch -glob $cell {
    SDF* - DFF* - ASYNC* {dict incr counts flops $count}
    ICG* {dict incr counts clock_gates $count}
    fakeram* {dict incr counts macros $count}
  }
  if {[string match *_SL $cell]} {
    dict incr counts slvt $count
  }
}
set handle [open $build/reports/1_synth.rpt w]
puts $handle "synth_cells $cells"
dict for {kind count} $counts {
  puts $handle "$kind $count"
}
puts $handle "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}]]"
close $handle
puts "synthesis: $cells cells, $counts"
