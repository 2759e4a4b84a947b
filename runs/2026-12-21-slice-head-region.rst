Slice beat store region
=======================

The buffer writer holds each beat in its head register (293 bits) and, while the head waits,
in the skid register behind it. ``head_load`` enables all 293 head registers and depends on
two late inputs from opposite edges of the slice: ``pbw_ready`` (input delay 440 ps) on the
north edge and ``rx_tvalid`` (420 ps, through ``take``) on the south edge. The head also
drives ``pbw_data`` to the north edge against an output delay of 480 ps. After the routed
ECO (run e1) the slice missed setup by 37.5 ps in the flow (45.3 ps at sign-off) on
``pbw_ready`` into the head, and by 0.7 ps at sign-off on ``pbw_data[117]``.

Cause
-----

In run e1 the placer had spread the head registers from 4 to 97 um up the channel between
the SRAM columns, with their median 26 um from the south edge, next to the receive pins.
The gates that form ``head_load`` sat at (63, 72) um, 105 um from ``pbw_ready`` at (70, 180)
um, and the enable tree below them reached registers 70 um away. Both show as wires on the
path. The input wire took 85 ps and the last level of the tree 75 ps::

   440.0  690.1 v input external delay
    84.8  799.5 v _38034_/Y (OA211x2_ASAP7_75t_SL)
    77.0  958.8 v place2048/Y (BUFx16f_ASAP7_75t_SL)    59 loads
    74.9 1033.7 v _38194_/Y (OA211x2_ASAP7_75t_SL)
   -37.5   slack (VIOLATED)

The same registers launch ``pbw_data`` 155 um from its pins, and the SDFHx1 output is slow
under its four loads (142 ps from clock to QN at 15.6 fF in run e1).

Part of the miss is in the constraints and is the same for every layout. A port budget
counts from the mean register arrival, which the report takes late with the 5% derate,
while the capturing register is taken early. At about 290 ps of insertion delay this costs
an input path about 27 ps, and an output path the same. The head registers themselves are
not early. At global route in run h3 their late arrival was 287 to 314 ps (mean 298 ps)
against a mean of 292 ps over all registers.

Region
------

We placed the head and skid registers in one placement region (``beat_store``, added to the
slice's floorplan script of these runs with the library's ``add_region``), together with
the gates that feed only their D pins (2,464 instances, 389 um2 of cells). OpenROAD keeps every other cell out of a region, so its
box must hold these cells and nothing else. The enable buffers that placement adds stay
outside it. Three boxes were placed, in runs h1 to h3 (``build/slice_h1`` to
``build/slice_h3``).

.. list-table::
   :header-rows: 1

   * - Run
     - Box (um)
     - Density in the box
     - Placed, ideal clocks: ``pbw_ready``, ``rx_tvalid``, worst ``pbw_*`` output (ps)
     - Outcome
   * - h1
     - x 26 to 64, y 92 to 110
     - 61%
     - +33.6, +39.1, +11.9
     - +3.7 on ``pbw_ready`` after the tree, global route did not converge
   * - h2
     - x 26 to 64, y 112 to 130
     - 61%
     - -3.1, -10.1, +43.4
     - dropped at placement
   * - h3
     - x 24 to 66, y 90 to 112
     - 45%
     - -8.0, -0.1, +10.0
     - routed globally without overflow

The first global route of run h1 was still removing overflow after 50 extra iterations, and
after another 21 with the clock net's rule dropped, so it was stopped. A short global route
of its tree (five iterations) left a total overflow of 361 on M3 and M5, nearly all between
y 90 and 100 um, along the south edge of the box. Run h3 took the region 4 um wider and
4 um taller and cleared its overflow in four extra iterations. A box further north (h2) made
both inputs worse at placement.

At global route, run h3 gained 10 ps on ``pbw_ready`` and 5 ps on ``pbw_data`` over run g4,
and total negative slack fell from -375 ps to -23.5 ps. It gave up 12 ps of the spare slack
on ``rx_tvalid``. The worst path is now ``desc_ready`` into the descriptor's packet counter,
which is unrelated to the region and already missed in run g4.

.. list-table::
   :header-rows: 1

   * - Path at global route, SS (ps)
     - g4 (no region)
     - h3 (region)
   * - ``pbw_ready`` to ``u_buf.head``
     - -11.6
     - -1.7
   * - ``u_buf.head`` to ``pbw_data``
     - -7.9
     - -2.9
   * - ``rx_tvalid`` to ``u_buf.head``
     - +25.7
     - +13.8
   * - ``desc_ready`` to ``u_desc.packet_number[17]``
     - -9.5
     - -12.0

Run e1 lost 26 ps on ``pbw_ready`` between global route and the routed ECO, so run h3 was
not expected to close it, and its ECO was not run. We took it through detailed routing to
see how the region routes and what extraction with coupling reads. It routed clean in six
passes (14,939, 3,326, 3,147, 167, 11 and 0 markers, 69 minutes on eight threads). Against
the routed slice of run r3, extracted the same way, the region gained 21 ps on
``pbw_ready``, more than at global route, since the input wire fell from 85 to 68 ps and the
last level of the enable tree from 75 to 39 ps::

   440.0  700.9 v input external delay
    68.1  793.7 v _38034_/Y (OA211x2_ASAP7_75t_SL)
    51.5  938.8 v place1834/Y (BUFx12f_ASAP7_75t_SL)    29 loads
    39.2 1020.1 v _38535_/Y (OA211x2_ASAP7_75t_SL)
   -13.6   slack (VIOLATED)

The cells pushed out of the box paid for it elsewhere. ``rx_tvalid`` lost its spare slack,
the inner parser's copy selects (from ``u_outer.res``) became the worst paths, and there
were more slew and clock-pin slew misses to leave to the ECO.

.. list-table::
   :header-rows: 1

   * - Routed, extracted with coupling, before the ECO
     - r3 (no region)
     - h3 (region)
   * - Setup WNS, TNS at SS (ps)
     - -34.8, -2,950
     - -25.8, -550
   * - Hold, worst of SS and FF (ps)
     - -3.7
     - -1.5
   * - ``pbw_ready`` to ``u_buf.head`` (ps)
     - -34.8
     - -13.6
   * - ``u_buf.head`` to ``pbw_data`` (ps)
     - -17.1
     - -13.3
   * - ``rx_tvalid`` to ``u_buf`` (ps)
     - +21.6
     - -0.7
   * - ``desc_ready`` to ``u_desc.packet_number[17]`` (ps)
     - +0.7
     - -9.8
   * - Worst path
     - ``u_buf.head[249]``
     - ``u_inner.s1_copy_bits[421]``
   * - Pins over 320 ps of slew at SS, worst
     - 15, 340 ps
     - 46, 368 ps
   * - Register clock pins over 60 ps at TT, worst
     - 11, 67.1 ps
     - 30 (8 of them head and skid), 67.1 ps

Tried and dropped
-----------------

Runs h4 and h5 are in ``build/slice_h4`` and ``build/slice_h5``. Run h4 delayed the clock
of head registers that arrive earlier than the mean register. At the clock tree stage none
did, since the early arrival in the reports is the derate. Run h5 added two changes to the
box of run h3. Each head register's QN drove only the inverter to
``pbw_data``, with its other loads behind a held buffer, and every leaf net of the head
registers got a BUFx4 of its own after the tree, to clock them later. After the tree it
was the best of all runs (worst setup +0.6 ps, no negative slack, ``pbw_valid`` +2.6 ps,
``pbw_data`` +6.7 ps), but its first global route was still removing overflow after 36 extra
iterations and was stopped. Both changes were taken out of the flow again.

Figures
-------

Setup is the flow's own report at SS, and hold is the worst of SS and FF. The routed figures
of run r3 are those of its ECO stage before the repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Baseline (runs s13, c4, g4, r3, e1)
     - Region (run h3, ``build/slice_h3``)
   * - Placed: cells, utilization
     - 26,207, 51.7%
     - 26,519, 51.8%
   * - Placed: setup WNS, TNS (ps)
     - -3.5, -25.3
     - -8.0, -37.0
   * - Clock tree: cells, utilization
     - 28,559, 53.4%
     - 28,220, 53.2%
   * - Clock tree: setup WNS, TNS, hold (ps)
     - -5.3, -44.8, +6.3
     - -9.7, -9.7, +3.4
   * - Global route: cells, utilization
     - 29,231, 53.7%
     - 28,577, 53.4%
   * - Global route: setup WNS, TNS, hold (ps)
     - -11.6, -374.7, +1.2
     - -12.0, -23.5, +2.0
   * - Detailed route: markers after each pass
     - 13,685, 3,157, 2,614, 149, 4, 0 (run r3)
     - 14,939, 3,326, 3,147, 167, 11, 0
   * - Detailed route: setup WNS, TNS, hold (ps)
     - -34.8, -2,950, -3.7 (run r3)
     - -25.8, -550.0, -1.5
   * - Routed ECO: setup WNS, TNS, hold (ps)
     - -37.5, -2,756, +5.4 (run e1)
     - not run

The slew items were measured only before an ECO (table above). For the ECO of run h3 the
slew margin was raised to 20% (``eco_slew_margin``). Routing again after the repair of
run e1 took ``net2826``, a BUFx24 with 50 loads spread over 60 um, from under 288 ps (the 10%
margin) to 343 ps at ``_29036_/B2``, a rise of at least 19%. The region and the margin are not in the slice's flow: the final slice is still run e1,
whose sign-off these runs have not matched yet.

Unchecked
---------

Run h3 has no routed ECO, so neither setup nor the slew items were measured after one, and
the shift mode of its routed database was not reported. Its ECO stage was started
afterwards and stopped while it routed the slice again, to give the machine to the top's
detailed routing. Its repair added 83 slew buffers and 94 hold buffers and resized 30
cells, and reported +10.2 ps from a start of -16.9 ps, while the extracted routes read
-25.9 ps just before. The repair warns that it has no estimated parasitics (EST-0027), so
the slack that it reports is not the extracted one. This also explains part of what run e1
lost between its repair and its new routes. The per-path slacks and the slew
counts come from single-corner sessions (SS, and TT for clock pins) on each stage's database
with the flow's parasitics, not from sign-off. The ``desc_ready`` path, 11 levels of OR3
from the port, needs its own fix whatever the region does.
