Slice sign-off, first whole run
===============================

The routed slice of run r2 went through ``signoff run signoff/ifd_slice.toml`` in full.
Function, logic, layout and project checks pass: bench, gate-level simulation, coverage,
mutants, equivalence, crossings, placement, grid, macros, DRC, power and IR drop. The
failures are those of a first routed pass without an ECO::

  FAIL  slack        setup/func/SS: -0.082493 ns, pbw_ready to u_buf.head[291]$_DFF_P_/D;
                     409 of 9440 endpoints miss
                     hold/func/FF: -0.00918 ns, u_cfg.held_data[3]$_DFF_P_/QN to
                     u_bind.g_way[3].u_sram.u_ram/wd_in[3]; 47 of 9440 endpoints miss
  FAIL  routing      24 markers, 3 shorts
  FAIL  lvs          3 shorts: net4050 to net4376, _08233_ to u_cfg.win_data[849],
                     _16212_ to net3835
  FAIL  clocks       slew/func/TT: 101.14 ps (at most 60), 20 of 4458 pins over
  FAIL  electrical   slew/func/SS: 165 pins over; worst place4158/A 0.5052 ns
  FAIL  structure    3 constant outputs: desc_data[58], desc_data[59], desc_data[60]
  PASS  ir           ir_drop_pct 0.175

The flow's own report of the same database read +38.3 ps of setup, with OpenROAD's
extraction and without sign-off's slew checks; sign-off's -82.5 ps stands. The setup miss
is the known head-register path behind ``pbw_ready``. The hold misses sit at the SRAMs'
write-data pins, whose clock joins the leaf nets after the tree and arrives later once
routed. The slews come from placement buffers on long nets that no repair revisited after
routing, and the clock slews from copied gates that drive 16 registers each over long
leaves. The shorts lie at three of the 24 router markers.

The constant outputs are the descriptor's slice field, which the slice drives as 0 because
it is placed eight times from one netlist; the crossbar fills it in. They are now listed
under ``[[allow]]`` with that reason. Every other failure stands in the pending list. The
next routed pass needs a hold and slew ECO on the routed database, more detailed-routing
passes, and clock gates that drive fewer registers or a larger leaf buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r2
   * - Setup slack at SS
     - -82.5 ps
   * - Hold slack at FF
     - -9.2 ps
   * - Power (typical corner, workload)
     - 54.0 mW, 44.0 mW of it in the six SRAMs
   * - Static IR drop, VDD / VSS
     - 0.175% / 0.155% against the slice's 0.4%
   * - Wire length
     - 320,880 um
