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

Second whole run, after the routed ECO
--------------------------------------

The slice of run e1 (96-byte window, routed ECO) went through ``signoff run
signoff/ifd_slice.toml`` in full four times. The first pass of that run read its database
before the ECO stage saved it ahead of extraction, and failed routing and DRC on 14,464
minimum-area markers; the figures below are from the run on the database with the
router's patches. Routing, DRC and LVS now pass, and so does hold at every corner::

  OPEN  slack        34 of 36 items passed
        fail setup/func/SS: -0.045336 ns (at least 0), pbw_ready to u_buf.head[249]$_DFF_P_/D;
             216 of 8497 endpoints miss
        fail output_setup/func/SS: -0.000734 ns, u_buf.head[154]$_DFF_P_/QN to pbw_data[117]
  OPEN  clocks       slew/func/TT: 64.861 ps (at most 60), u_buf.skid[70]$_DFF_P_/CLK;
             11 of 3946 pins over
  OPEN  electrical   slew/func/SS: 16 pins over; worst _29036_/B2 0.3432 ns (at most 0.32)
  PASS  drc          3 of 3 items passed
  PASS  ir           drop/VDD 0.17086 %, drop/VSS 0.15543 % (at most 0.4)

The record check compared the new figures with those of run r2 in ``runs/signoff.csv`` and
failed on every figure that the 96-byte window moved (cell area, synthesized cells, wire
length, latency, slack). Those rows describe a netlist that no longer exists, so they were
removed. The next run stopped the record check for want of a row, and the last run, with
``--record``, wrote the new rows and ended ``SIGNOFF OPEN``: 24 checks pass, and setup slack,
clock-pin slew and signal slew stand in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r2
     - Run e1
   * - Setup slack at SS
     - -82.5 ps, 409 endpoints
     - -45.3 ps, 216 endpoints
   * - Hold slack, worst corner
     - -9.2 ps at FF
     - +7.2 ps at FF
   * - Router markers, shorts
     - 24, 3
     - 0, 0
   * - Clock-pin slew at TT
     - 101 ps on 20 pins
     - 64.9 ps on 11 pins
   * - Signal slew over 320 ps at SS
     - 165 pins, worst 505 ps
     - 16 pins, worst 343 ps
   * - Power (typical corner, workload)
     - 54.0 mW
     - 54.1 mW
   * - Static IR drop, VDD / VSS
     - 0.175% / 0.155%
     - 0.171% / 0.155%
   * - Wire length
     - 320,880 um
     - 296,977 um
