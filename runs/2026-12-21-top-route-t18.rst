Top routed on the rebuilt slice (run t18)
=========================================

Run t18 is the top on the views of the routed slice of run e2, from its floorplan to GDS,
with the fan-out limit and the grid vias of trial t16. Its global routes read setup
-42.9 ps in func and hold -27.1 ps (see the record Top fan-out limit and grid vias). This
record covers its detailed routing, finishing and the first whole ``signoff`` run of the
top on the current slice. There is no repair after the tree's stage (``grt_repair`` and
``eco_repair`` are 0 at the top), so the routed figures show what an ECO has to take on.

Detailed routing
----------------

Detailed routing ran on 12 threads for 20 passes in 6 hours 21 minutes (peak 27.2 GB).
The first pass took 61 minutes and the second 66 (t14: 54 and 63), the next four 12 to 18
minutes each, and the later ones 9 to 16 minutes each, while the machine's load fell to
about three threads. The markers after each pass were::

  24740 9974 9800 4082 2432 1658 1268 1045 857 676 434 347 300 280 257 240 220 362 226 221

and 196 were left, against 15 in t14::

  Viol/Layer          M1     M3
  Metal Spacing       37     10
  Short                0    149

Every one of the 149 shorts is an M3 wire against VDD_AO (82) or VSS (67), and 193 of the
196 markers lie in the strip between x 300 and 500 um, over slices 3 and 4 where the
crossbar's logic gathers. The shorts stand at x positions about 1.1 um east of the M7
straps (363.6, 368.5, 373.5 and so on, on the straps' 5 um spacing), at y 190 to 202 um.
The top's grid joins the strip's M2 rails to the M7 straps through via stacks
(``add_pdn_connect -layers {M2 M7} -cut_pitch 0.08``), and those stacks take M3 to M6 at
every strap crossing, so in the crowded middle of the strip the router found no M3 track
past them. That reading has not been checked against the stacks' shapes yet. The routes
hold 1,021,241 um of wire (472,217 um on M6) and 501,439 vias.

Sign-off
--------

The ECO stage repairs nothing at the top and only extracts the routes (3 minutes). On them
the flow reads func setup -219.8 ps at SS (TNS -29,178 ps) and hold -52.3 ps, against
-42.9 ps and -27.1 ps on the global routes: like t14 (-422.8 ps), the top loses most of its
setup between global and detailed routes when nothing is repaired on the extracted routes.
The finishing stage took 9 minutes and the merged GDS 40 seconds. The layout picture is
``runs/top_route.png``, with M6 and M7 shown.

The whole ``signoff`` run did not fit in the session after the 6 hours of detailed routing,
so ``signoff`` ran every check but drc (``--only``, in a folder of its own, 13 threads).
The checks that had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, bench, coverage, gatesim, rtl, crossings,
       mutants, grid, macros, power, placement, parasitics, corners
     - pass (gatesim 22 of 22 runs, mutants 29 of 30 and 19 of 20)
   * - lvs
     - fail: one short of VDD_AO to VSS through two signal nets, where the router's M3
       shorts stand
   * - electrical
     - fail: 2,878 pins over 320 ps of slew at SS (1,021 at FF), worst 1.07 ns at
       ``place10789/A``, and one output at 29.6 fF against 23.0 fF
   * - slack
     - open: setup -219.8 ps at SS in func (529 of 11,104 endpoints, from
       ``u_cfg_bcast.granted[7]`` to ``u_cfg_bcast.held[28]``) and -216.3 ps in swoff;
       output setup -61.3 ps (``eng0_desc[49]``); hold -47.8 ps at FF on 1,125 endpoints,
       all at the slices' receive inputs such as ``u_slice2/rx_tdata[110]``

The top's repair on the global routes (``grt_repair``) and on the extracted routes
(``eco_repair``) are both off, so nothing fixed the slew of nets that the router detoured,
and the slew misses, the setup loss and the hold at the receive inputs are all for that
repair, or for an ECO on this database, to take on. The drc check, flat timing and the IR
maps of the top were not run.

Hold at the slices' receive inputs
----------------------------------

Every hold miss on t18's global routes lies at a slice's receive input, mostly
``rx_tdata``, at FF (worst -27.1 ps at ``u_slice3/rx_tdata[110]``, 57 to 133 endpoints a
slice in slices 0 to 3 and 9 to 13 in slices 4 to 7), although the tree stage had already
added 8,330 hold buffers. The same bit passes hold inside the slice alone by 10.3 ps
(sign-off of run e2, at FF, into the skid register). At the top it reads::

  413.9   input external delay (reference register's early arrival)
   12.3   hold19725/Y (BUFx2_ASAP7_75t_R)
   11.6   input13198/Y (BUFx2_ASAP7_75t_L)
  439.0   data arrival time
  357.6   u_slice3/clk_core (ifd_slice), late
    8.0   clock uncertainty
  100.5   library hold time (the slice's view)
  466.1   data required time
  -27.1   slack (VIOLATED)

The port budget counts from the mean arrival of the top's own registers, 449.5 ps at FF
(426.5 to 470.0 ps). The slices' registers, behind their clock pins and the slice's own
tree, arrive later than that, and the late side of the top's tree to the slice's clock pin
adds the derate on its 358 ps. In a session with FF alone, as sign-off runs it, the
reference register's early arrival is 405.5 ps and the same path reads -35.5 ps. The top's
hold buffers thus make up for the slices' registers being clocked after the top's own,
which the view's 100.5 ps of hold time carries. The tree stage, which balances against the
views' latency, reports the slices' registers +9 ps late at SS and +19 ps late at FF. Two ways to take those buffers out of the top's cell
count are open: align the slices' registers with the top's at FF too, or give the slice a
negative hold budget on its receive inputs derived from the top's tree, so that the delay
is added inside the slice, where 293 bits cost far fewer cells than at the top. Neither
was run.

Scan and isolation
------------------

``make scan-flush`` and ``make isolation`` ran on the slice's final netlist of run e2 and
on a netlist of the top written from t18's global-route database (``TOP_DB``), whose cells
the routed database keeps (detailed routing adds none, the ECO stage repairs nothing at the
top, and the finishing stage adds only taps and fill). Scan shift passed through the 4
chains of the slice and the 36 of the top (2,069 shift cycles, the 0011 pattern through
slices 4 to 7), and caught the planted stuck flop and the crossed chains. The isolation run
passed: 3,399 of 3,405 output bits and 3,982 of 3,982 top flops stayed known through 493
cycles with slices 4 to 7 unknown, and after the resume the workload ran at 4.0 cycles a
packet. The 6 output bits not judged are ``scan_out`` bits that are unknown before the
supply goes off, and 188 watched bits went unknown after isolation was released without
being judged, as in the earlier runs. With the clamps forced open, the run failed as it
must.

