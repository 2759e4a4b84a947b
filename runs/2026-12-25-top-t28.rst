Top run t28 on the new grid, and the register the port budgets count from
=========================================================================

Run t28 builds the top of HEAD again from synthesis on the new power grid (89d4da7), on the
slice's early views and then on the final views of slice run x7. On the way it found why the
flow and sign-off disagreed at the top's ports: the register that the port budgets count
from was picked before the wires had any parasitics.

The reference register
----------------------

Every port budget counts from the mean clock arrival at the registers. The constraints
name the register nearest that mean (``at_mean_arrival``), and the tool picks it when the
constraints are read. The global route stage, the ECO, the threshold swaps and the reports
read the constraints first and the parasitics after, so the register was picked on wires of
no length. Sign-off reads the parasitics first.

A probe read run t27c's signed-off routes in both orders, with both corners loaded as the
flow does:

.. list-table::
   :header-rows: 1

   * - Order
     - Register picked
     - Setup WNS
     - ``nb_in[397]`` setup at SS
     - Worst hold
   * - constraints, then parasitics (the flow)
     - ``slice_rst_n[0]``
     - -55.5 ps
     - -18.6 ps
     - -23.0 ps
   * - parasitics, then constraints (sign-off)
     - ``u_desc_xbar.eng_desc[323]``
     - -59.9 ps
     - -59.9 ps
     - -4.1 ps
   * - sign-off of t27c
     - one a corner
     - -61.0 ps
     - -61.0 ps
     - -4.1 ps

So the flow read the top's inputs 41 ps better in setup and 19 ps worse in hold than
sign-off. It repaired hold that wasn't missed and left setup at the inputs that was. The
fix reads the constraints once the wires have parasitics: dbb5b66 for the ECO and the
routed reports, 72fe18c for the global route stage (the router itself keeps the ideal
clock, and the constraints are read again on its estimates, as the clock tree stage already
did) and for the reports of estimated stages, and 71aba79 for the threshold swaps. On t28's
clock tree database the func report read hold -25.3 ps (TNS -2,518.3 ps) in the old order
and +5.0 ps in the new one. The slice's offset is smaller: -8.6 against -4.8 ps of setup
and +5.3 against +0.8 ps of hold after its tree.

The bus's west leg
------------------

On t27c's extraction, 35 bits of the west leg missed setup by up to 61.0 ps, each with 70
to 123 ps of hold slack at FF. Their stage 1 registers are clocked early, and the leg's
cells are a BUFx4 port buffer and a BUFx2 repeater, chosen weak for hold. A probe that
swapped the repeater of bit 397 read -59.9 ps with BUFx2, -37.7 with BUFx3, -54.4 with
BUFx4, -28.2 with BUFx4f, -18.4 with BUFx6f, -39.7 with BUFx8 and -13.8 with BUFx12f,
while hold at FF stayed above 109 ps. The top's ECO now strengthens the repeater, then the
port buffer, of each bit that misses setup, as long as its hold at FF stays above 10 ps
(dbb5b66). On t27c's extraction it changed 77 bits and took the leg's worst setup to
+10.2 ps.

The ECO from the global routes
------------------------------

The ECO's first round drops every wire and repairs on new global routes, so the top's
detailed route stage served only a report. From ad42324 the first round starts from the
global route stage and routes the whole top once, on the slice's final views.

Run t28
-------

Synthesis, floorplan and placement of HEAD (``make top-finish THREADS=11``) took 27 s,
383 s and 188 s, with 18,282 cells of the top's own at synthesis and 25,319 placed, as in
t27. The tree added 1,872 cells (27,191). The first start of the global route stage ran in
the old order and put 1,549 hold buffers on the global routes. It was stopped before it
saved its database, once the reports showed the cause above.

The second start, at 72fe18c, took 1,915 s. The global route had no overflow. On its
estimates, read in the new order, setup was -109.4 ps at ``u_nb_pipe.stage1[185]`` (the
west leg, which the stage can't touch) and hold -11.5 ps at ``u_slice0/pbw_ready``. The
repair added 126 hold buffers, and the stage ended with 28,225 cells::

  func: ... setup_wns_ps -32.2 setup_tns_ps -368.3 hold_wns_ps -12.6 hold_tns_ps -44.0 slew_violators_SS 120 slew_slack_SS_ps -535.1

A probe of the stage's guides found 410 of the bus's 2,560 leg nets leaving their own row
by more than 10 um. None of them is a west port buffer's leg, which starts in the margin
west of the slices. The others start at a cell in a channel and drop by a median of 26 um
down the channel before they take M6, or run along the south margin on M2: the middle
repeater of bit 152 runs 102 um on M2 at y = 5.1 to 6.8 um. The channels' cells, their via
stacks and the rails' stacks up to the new M7 straps crowd the channels' lower layers, and
the global router then finds M6 at another height. That was seen, not yet mended.

ECO round 1 started at 03:54 from the global routes, on x7's final views. Its own global
route held the margin's M2 and M4 at a fifth. On its estimates it read setup -374.8 ps at
``u_nb_pipe.stage1[181]``, whose BUFx2 repeater drove a long detour, and hold +0.2 ps. The
repair changed 164 cells, the port registers' leaves took 13 links, and the west leg's
step strengthened 113 bits, after which the leg's worst setup was -37.8 ps::

  [INFO FLW-0095] round 0: port registers from 698.1 to 756.4 ps at SS, mean of the registers 749.7 ps
  [INFO FLW-0095] round 2: port registers from 722.8 to 768.4 ps at SS, mean of the registers 758.9 ps
  [INFO FLW-0101] 113 bits of the bus's west leg strengthened, worst setup -37.8 ps at SS
  [INFO FLW-0074] 164 cells added, resized or moved, every signal net routed again (0 wires removed)

The whole route needed 32.7 GB, against 25 GB in t27c, and converged much more slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - t27c (old grid)
     - t28 (new grid)
   * - 0
     - 12,240
     - 27,750
   * - 1
     - 3,612
     - 9,716
   * - 4
     - 306
     - 1,480
   * - 8
     - 21
     - 694
   * - 12
     - 1
     - 234
   * - 13
     - 0
     - 197, 2.5 hours in

The new grid's M7 straps every 1.25 um and their via stacks leave the router far less room
than t27's grid did. The grid was judged at global route only (record Top power grid on run
t27), where it had no overflow, and that was not enough.

The route ended after its 20 passes with 13 markers, at 06:47. All 13 lie in one spot of
the strip, at x = 406 to 415 um and y = 197 to 201 um, over the crossbar's middle: eight
spacings on M2 and M3 between a wire and the VDD_AO or VSS stacks, a short and four
end-of-line rules between signal nets. The round's extraction read::

  [INFO FLW-0063] detailed routing left 13 violations
  tns max -8634.23
  wns max -217.07
  worst slack min -31.94
  [WARNING FLW-0078] round 1: 422 pins over their slew limit at SS, worst slack -623.4 ps

A probe of that database and its extraction, read in sign-off's order, grouped the misses:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst setup at SS
   * - ``nb_in`` to ``u_nb_pipe.stage1`` (west leg)
     - 103
     - -235.4 ps
   * - crossbar ``grant`` and ``read_select`` to ``eng_desc``
     - 34
     - -101.1 ps
   * - ``stage2`` to ``nb_out`` (east leg)
     - 2
     - -66.5 ps
   * - broadcast ``cfg_req_ready`` to ``west_request`` and ``east_request``
     - 30
     - -56.7 ps
   * - ``pbw4_ready`` to ``pbw7_ready`` into slices 4 to 7
     - 4
     - -50.5 ps
   * - ``xbar_rst_n`` into the crossbar
     - 18
     - -46.2 ps
   * - ``rx6`` and ``rx7`` into slices 6 and 7
     - 109
     - -31.3 ps

Hold missed by up to 26.3 ps, on scan inputs in the crossbar and the broadcast. The bus's
legs left M6 about as often as in t27c: 444 of the 3,072 leg nets have more than 50 um
below M6 (486 in t27c) and 83 more than 20 um of M2 (77). The layout with M6 shown is
``runs/top_route_t28.png``.

So the top routed on the new grid is worse than t27c on the old one at every group that
crosses the strip or the channels: -217.1 against -55.5 ps in the flow, 422 against 243
slew pins, and hold -31.9 against -23.0 ps (t27c's in the old order). The legs took the
same detours, so the loss is in the wires' length and layers, not in where they go. The
new grid's via stacks from the rails to M7, one at every strap, stand every 1.25 um across
the strip and the channels, where the old grid had one strap of each net every 10 um there.
They take M3 to M6 from the crossbar's and the legs' wires. That is the likely cause, from
the marker count and the groups above. It was not measured in this run.

Not done
--------

* ECO round 2 (``make eco-stage ECO_FIRST_ROUND=2`` with the top's final-view settings)
  was not started: it needs about 30 GB and an hour, and the session had neither.
* No finish, GDS or sign-off of t28. The top's latest sign-off is still t27c's.
* The grid's effect on routing was not measured apart from the other changes. Next is a
  grid whose M7 straps stay dense over the slices and in the channels, where t27's grid
  had its worst drop, and are thinned in the strip over the crossbar, judged at detailed
  route this time, and a check of how many rail stacks the channels' rows can take.
