make signoff and top run t23
============================

This was the first ``make signoff``. It ran at 8fe4e51 on 12 threads
(``make signoff THREADS=12 SIGNOFF_FLAGS=--record``) in a checkout whose build folder was
empty when the session began. The slice's stages had been built a few minutes earlier in
the same folder by ``make finish BLOCK=ifd_slice THREADS=8``, so ``build-all`` found them
up to date and went on with the slice's views and the top. Run t23 is the top that it built.
The whole command took 3 hours 34 minutes from the slice's views to the last IR map and
ended ``make signoff: failed: signoff-top``. Every other step passed, or ended open on an
item in the pending list.

The slice
---------

The rebuilt slice is trial x1 again. ``make finish`` on 8 threads gave x1's figures at
every stage (29,538 cells, 0 router markers after the ECO's six passes, -38.0 ps in the
flow's own report), and its whole ``signoff`` run found x1's two setup misses with the same
figures, 18.0 ps at ``pbw_data[187]`` and 0.7 ps inside. It ended
``SIGNOFF OPEN ifd_slice: 26 passed; open: slack`` in 408 s. Those two misses were then
closed by trial x2 (record Slice ECO trial x2), which the top of this run does not hold.

The top
-------

t23 takes every change that trials t19 to t21a made (record Top sign-off of run t18) on
the views of slice x1. The stages on 12 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Setup func / swoff (ps)
     - Hold (ps)
   * - floorplan
     - 185 s
     -
     -
     -
   * - place
     - 188 s
     - 24,386
     - -22.1 / -22.1
     -
   * - tree
     - 349 s
     - 29,691
     - -6.7 / -3.6
     - -15.6
   * - global route and repair
     - 56 min
     - 31,574
     - -35.7 / -35.7
     - -9.9
   * - detailed route
     - 66 min
     - 31,574
     -
     -
   * - extraction (no repair)
     - 112 s
     - 31,574
     - -103.7 / -95.0
     - -25.9 (shift -32.6)
   * - finish and GDS
     - 342 s
     - 31,574
     - -103.7 / -95.0
     - -25.9

Detailed routing ended clean after 9 of its 20 passes, against 196 markers after 20 passes
and 6 hours 21 minutes in t18 on the old machine::

  [INFO DRT-0199]   Number of violations = 13657.   (then 3635, 3298, 669, 274, 160, 60, 60, 0)
  [INFO DRT-0267] cpu time = 10:13:21, elapsed time = 01:05:26, memory = 18735.18 (MB), peak = 23459.35 (MB)

The rails' via stacks of one cut a layer (trial t19) removed the M3 shorts under the straps:
``routing`` and ``lvs`` pass at sign-off now. The layout picture is ``runs/top_route.png``,
with M6 and M7 shown.

Sign-off of t23
---------------

``signoff run signoff/ifd_top.toml -j 12 --record`` took 38 minutes::

  SIGNOFF FAIL ifd_top (not signed off): 21 passed; failed: routing, drc, lvs, record;
    open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

routing, lvs and record failed only because their pending rows had nothing left under them;
those rows are removed. What is left:

.. list-table::
   :header-rows: 1

   * - Check
     - t18
     - t23
   * - drc
     - passes
     - 300 markers of M5.AUX.3 (M5 may not bend)
   * - ir, VDD_AO / VSS / VDD_SW
     - 56.2% / 17.7% / 3.5%
     - 5.19% / 4.26% / 3.62%
   * - port skew at SS
     - 94.6 ps, 570 of 1,595 over
     - 67.6 ps, 183 of 1,595 over (47.1 ps at TT)
   * - setup at SS, func / swoff
     - -219.8 / -216.3 ps
     - -103.7 / -94.0 ps
   * - hold at FF
     - -47.8 ps, 1,125 endpoints
     - -28.3 ps, 770 endpoints
   * - slew over 320 ps at SS
     - 2,878 pins
     - 361 pins, worst 699.1 ps
   * - ports without a buffer
     - none
     - 1,174 (the pbw outputs)
   * - router markers, sign-off shorts
     - 196, 144
     - 0, 0

The DRC markers lie on the strip's rails at y = 196.02 um, in the 361 windows of 1,804
that the deck ran::

  fail rule/M5.AUX.3: 300 of 'M5 may not bend' at (338.50, 196.02) in ifd_top, (338.52, 196.02) ...

At the first of them the database holds two ``VSS`` rectangles on M5, 46 by 54 nm over 24 by
67 nm, which are the pads of the rail's via stack from M2 to M7 under V4 and V5. They join
into one shape with a step, which the deck reads as a bend. Run t18 had full via arrays
there and no such marker. The stack needs one rectangle on M5 (a patch over both pads, or
equal enclosures), which changes the top's floorplan stage and was not tried.

The IR drop is ten times lower on ``VDD_AO`` than in t18, since M8 and M9 over the east
channels and the south margin are now ``VDD_AO``. The worst ``VDD_AO`` node is a clock
trunk buffer in the south margin at x = 607 um, between slices 5 and 6, where the switched
half's bumps leave the always-on grid with M8 and M9 alone. ``VSS`` and ``VDD_SW`` are
worst at a slice's centre, the node where sign-off puts each slice's 54.6 mW
(``runs/top_ir_vdd_ao.png``, ``runs/top_ir_vss.png``).

The worst setup path is still the configuration broadcast, ``u_cfg_bcast.granted[7]`` to
``held[0]``. In the flow's report its launch clock arrives 108 ps after its capture clock (868.0 against 759.6
ps), and one wire from ``place9173`` to the last OR4 takes 220.5 ps. In swoff the worst is
the neighbour bus's input stage (``nb_in[82]``). Hold misses stay at the slices' receive
inputs, 28.3 ps at FF on 770 endpoints. The flow's ECO stage does not repair the top, so
what its global-route repair left, plus the difference between global and detailed routes
(-35.7 to -103.7 ps), stands at sign-off.

Port skew fell from 94.6 to 67.6 ps. On placement estimates after the tree, a probe of the
same port registers read a spread of 32 ps at SS, so most of the skew comes with the routed
clock wires. That probe was not kept. Sign-off's clock arrivals, grouped by unit, show where:
the neighbour bus's 1,024 registers in the channels average 771.0 ps (751.9 to 786.5), the
crossbar's 2,799 in the strip 816.5 ps (771.1 to 845.2), and the receive guards of slices 6
and 7 are the earliest (736.5 ps). The trunk balanced these leaves to 10 ps on estimated
wires, so the strip's local trees come out about 45 ps later on their routes than the
channels'.

The project's own steps
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fourstate
     - pass: 116 outputs and control nets known, 690 always-on signals free of unknowns; planted unknown caught
   * - scan-flush
     - pass: 36 top chains and 4 slice chains, 0011 through slices 4 to 7; crossed chains and a stuck flop caught
   * - isolation
     - pass: 3,399 of 3,405 output bits and 3,982 of 3,982 top flops known, workload after resume; open clamps caught
   * - check-floorplan, check-upf
     - pass; damaged floorplan rejected; UPF read with 2 domains and 2 isolation strategies
   * - measure-slice, measure-top
     - SLVT 15.7% of 29,538 and 8.8% of 31,574; slice clock 172.9 to 303.7 ps, top 692.6 to 898.2 ps
   * - flat-timing
     - open (pending): setup -203.9 ps at SS, ``u_cfg_bcast.held[32]`` into slice 7; hold -34.7 ps at FF, ``rx3_tdata[100]`` into slice 3
   * - ir-map
     - maps of both levels; damaged file rejected

Flat timing improved from -366.1 ps in t18, with the same broadcast path to slice 7 as the
worst. It reads the broadcast 100 ps worse than the top's sign-off, which sees each slice
only through its timing view.

Trial t23e: repair on the routed top
------------------------------------

The flow's ECO now routes only the nets that it changed, so the top's ECO stage was tried
with repair turned on, on a copy of t23's routed database and 3 threads. On its own
extraction it took setup from -105.7 to -61.5 ps (TNS -13,504.6 to -508.8 ps) by resizing
692 cells, and added 1,560 hold buffers without closing hold (-25.9 ps at
``u_slice3/rx_tdata[100]``)::

  [INFO RSZ-0051] Resized 692 instances: 453 up, 4 up match, 0 down, 235 VT
  [INFO RSZ-0032] Inserted 1560 hold buffers.
  [INFO FLW-0070] 2026 cells added, resized or moved, 4112 of 39428 nets to route

Its detailed route of 4,112 nets was stopped at 10% of the first pass after 6 minutes, at
21 GB, so that the top's sign-off in the same machine kept its memory. It gives no routed
figure.

Not done
--------

The top was not built on slice x2. The top's ECO was not run with repair to its end. The
M5 via pads, port skew on the routed clock and the slices' receive-input hold are the next
changes. The top's cell count (31,574) is over the limit of 27,000.
