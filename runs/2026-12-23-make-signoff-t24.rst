make signoff, run t24
=====================

Run t24 is the second ``make signoff``, started at a54ca9f with
``make signoff THREADS=11 SIGNOFF_FLAGS=--record``. The build folder held the slice of
trial x2 (copied from its trial's folder, so that every slice stage was found up to date)
and the top of run t23, which t24 rebuilt from its floorplan. Against t23 it brings:

- the slice of trial x2, which passes its own whole sign-off run;
- a rectangle over each pair of stacked rail-via pads on M5 (for the 300 M5.AUX.3 bends);
- port buffers kept on every port that a slice pin drives (the 1,174 ports of t23's
  electrical miss); only the switched slices' buffer-write outputs and ``rx_tready``,
  which a clamp drives, lose theirs (1,168 buffers);
- the top's repair on the extracted routes turned on (trial t23e);
- from its ECO stage on, the delay links for early port registers of 7c33c62 (record Top
  port registers and receive hold on routed clocks), committed while the run was routing.
  The later commits before its ECO stage changed no input of the top's stages, so t24 is
  the build of c477b6d.

The bus legs' buffer names (ec83a62) came after the top's placement and are not in t24.

Stages of the top, 11 threads
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Setup func (ps)
     - Hold (ps)
   * - floorplan
     - 183 s
     -
     -
     -
   * - place
     - 177 s
     - 25,284
     - +4.2
     -
   * - tree
     - 377 s
     - 31,647
     - -1.7
     - -23.9
   * - global route and repair
     - 78 min
     - 34,510
     - -17.3
     - -16.5
   * - detailed route
     - 131 min
     - 34,510
     - -76.2 (ECO's extraction)
     - -34.3
   * - ECO: repair and port-register links
     - stopped after 1 h 45 min
     - 2,985 added, resized or moved
     - not read
     - not read

Against t23 (24,386 placed, -22.1 ps; 31,574 routed, -103.7 ps), the top places 898 more
cells, most of them the kept port buffers, and meets timing at placement. After the tree
the slices' registers were aligned with the top's to -3 ps at SS and +11 ps at FF::

  [INFO FLW-0070] SS: slices' registers at 743 ps, top registers at 746 ps, slices -3 ps late
  [INFO FLW-0070] FF: slices' registers at 518 ps, top registers at 507 ps, slices +11 ps late
  [INFO FLW-0071] 99 links align the slices' registers with the top's

Detailed routing ended clean after 14 passes, in 2 hours 11 minutes against t23's
66 minutes. Passes 8 and later ran on one thread each (pass 8 took 47 minutes for
67 markers), so the few last markers lay in one tile::

  [INFO DRT-0199]   Number of violations = 14380.   (then ... 160, 145, 67, 28, ... 0)
  [INFO DRT-0267] cpu time = 00:48:00, elapsed time = 00:47:34, memory = 20071.64 (MB), peak = 24662.10 (MB)

The routed top before its ECO is ``runs/top_route_t24.png`` (M6 and M7 shown), which looks
like t23's: the bus on M6 over the slices' lower part, and the strip's wiring along the
north edge.

On the routed top the flow's extraction reads setup -76.2 ps and TNS -1,605.6 ps, against
-105.7 ps and -13,504.6 ps in t23. The ECO's port-register step found the same 1,597 port
registers and a lower clock than in t23 (mean 787.6 ps against 854.1 ps), and 12 links
brought them from 47.7 ps before the mean to 29.3 ps::

  [INFO FLW-0095] round 0: port registers from 739.9 to 796.1 ps at SS, mean of the registers 787.6 ps
  [INFO FLW-0095] round 2: port registers from 764.9 to 796.1 ps at SS, mean of the registers 794.2 ps
  [INFO FLW-0096] 12 links delay the early port registers' leaves
  [INFO FLW-0070] 2985 cells added, resized or moved, 5953 of 43500 nets to route

The ECO's detailed route of those nets stopped three times on a pin without an access point
(DRT-1231), and each time the flow destroyed that net's wires and started the route again
from its first pass::

  [WARNING FLW-0072] no access to u_desc_xbar.g_queue\[4\].fields\[3\]\[56\]$_DFF_P_/SE, so net18472 is routed again
  [INFO DRT-0199]   Number of violations = 16718.
  [INFO DRT-0199]   Number of violations = 8466.
  [WARNING FLW-0072] no access to u_desc_xbar.eng_desc\[345\]$_DFF_P_/D, so _08590_ is routed again
  [INFO DRT-0199]   Number of violations = 17619.
  [INFO DRT-0199]   Number of violations = 9350.
  [WARNING FLW-0072] no access to u_desc_xbar.g_queue\[7\].fields\[3\]\[18\]$_DFF_P_/D, so desc_data\[466\] is routed again

Each attempt's first pass took about 21 minutes and left about as many markers as a full
route's first pass, so the kept wires leave the new ones little room, and each stop threw
away two passes. The flow allows eight attempts, which would have taken hours, so the run
was stopped at 05:05, 1 hour 45 minutes into its ECO. A check of every changed pin's
access before the route, rather than after each stop, would save those passes; it was not
written this session. All three pins lie in the crossbar's queues in the strip.

Where the run stopped
---------------------

The run was stopped in the top's ECO stage. The slice of x2 is unchanged and still passes
its own sign-off (record Slice ECO trial x2).

ECO again with every net routed (t24e)
--------------------------------------

The stage ran again at 4ad4b87 on t24's routed database (11 threads), now with every
signal net routed again from the ECO's global routes after the repair
(``eco_route_whole``), and every pin named in a DRT-1231 stop losing its net's wires. The
repair made the same 2,985 changes in 25 minutes. The route then needed no restart and
ended clean after 71 minutes (peak 27.1 GB), against 131 minutes for the route stage::

  [INFO FLW-0074] 2985 cells added, resized or moved, every signal net routed again (37547 wires removed)
  [INFO DRT-0199]   Number of violations = 13978.   (then 3693, 3092, ... 151, 45, 28, 28, ... 0)
  [INFO FLW-0063] detailed routing left 0 violations

The routed result is far worse than its input: setup -229.6 ps and TNS -3,526.0 ps in func
(t24 before the ECO: -76.2 ps and -1,605.6 ps), hold -28.4 ps, and 37,311 cells against
34,510. Every worst path runs from ``nb_in`` into a stage-1 register of the neighbour bus,
through hold buffers that the ECO put on the bus's 306 um leg::

  u_nb_pipe.stage1[73]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1490.35 1719.93 -229.59 (VIOLATED)
       1   11.8  101.0   53.4 1363.3 ^ hold27015/Y (BUFx2_ASAP7_75t_R)
       1   22.4  151.3   89.2 1452.4 ^ wire27009/Y (BUFx2_ASAP7_75t_L)
       1   22.0  188.8  157.4 1609.8 ^ hold27016/Y (BUFx2_ASAP7_75t_R)

This is the naming fault of the bus legs (fixed in ec83a62, after t24's placement): the
extracted SPEF of t24's routes names each leg's buffer and net alike, and the ECO's session
dropped the parasitics of the legs with 1,001 STA-1652 warnings
(``pin u_nb_pipe.stage1\[33\]$_DFF_P__leg:18 not found``). The hold repair then saw the
legs without wire, found 2,231 hold misses led by ``u_nb_pipe.stage1[81]`` and put x2
buffers into them, which the routed legs cannot carry. A top placed from ec83a62 on has
distinct leg names, so its ECO reads the legs' parasitics. t24e's database is kept aside
and not used further.

The route itself shows that the whole route after the ECO converges: 71 minutes, no pin
without access, against three restarts of the partial route.

Trial t24r: t24's routes without the ECO
----------------------------------------

To read t24's routed top at sign-off (its port buffers, the M5 pad rectangles of the rails'
via stacks), the routed database before the ECO was copied by hand to the ECO's output, as
the flow does when the repair changes nothing, then finished (``finish-stage gds-stage``)
and signed off in full on 4 threads beside the other runs (85 minutes, most of it DRC).
Its slice is x2's, whose own sign-off run was not repeated in this build folder, so the
folder's slice report was still x1's. Sign-off then took the slice's GDS as unjudged
(``levels``) and gave the slices no power, so the top's power (32.1 mW) and IR drop leave
out the slices' current. The run ends ``SIGNOFF FAIL ifd_top (not signed off): 23 passed;
failed: drc, record; open: ir, slack, clocks, electrical, levels``.

.. list-table::
   :header-rows: 1

   * - Figure
     - t23
     - t24r
   * - setup at SS, func / swoff
     - -103.7 ps (177 endpoints) / -94.0 ps
     - -76.2 ps (105 of 11,104, ``u_cfg_bcast.granted[7]`` to ``held[49]``) / -67.1 ps (``nb_in[122]`` to ``u_nb_pipe.stage1[122]``)
   * - output setup at SS
     - -6.6 ps (``eng6_desc[50]``)
     - -37.9 ps (``u_nb_pipe.stage2[75]`` to ``nb_out[75]``, 7 endpoints)
   * - hold at FF
     - -28.3 ps on 770 endpoints
     - -24.6 ps on 46 endpoints (``rx4_tdata[100]`` into slice 4)
   * - port skew at SS
     - 67.6 ps, 183 of 1,595 registers over
     - 45.1 ps, 122 of 1,595 over (no ECO links in t24r); TT and FF pass
   * - DRC
     - 300 markers of M5.AUX.3 on the rails' via stacks
     - passes; the pending row is to be removed
   * - slew over 320 ps at SS
     - 361 pins (worst 699.1 ps)
     - 361 pins (worst 717.1 ps at ``output15723/A``, the port buffer of ``nb_out[75]``)
   * - ports without a buffer
     - 1,174
     - 7 (valid and last outputs of slices 4 to 7, whose clamp also feeds top logic)
   * - IR drop VDD_AO / VSS / VDD_SW
     - 5.19% / 4.26% / 3.62%
     - 5.89% / 2.23% / 0%, without the slices' power
   * - cells, cell area
     - 31,574 routed, 4,745.3 um2
     - 34,510 routed, 4,948.4 um2

A count of t24's routed top by instance name gives 15,819 logic cells (the netlist's own),
6,767 hold buffers, 4,585 port buffers (2,360 inputs, 2,225 outputs), 3,810 placement repair
buffers, 2,178 long-wire buffers and about 860 clock cells. Of the hold buffers,
6,084 stand in the south margin, where the receive inputs enter, 522 in the strip and 161 in
the channels. The slice of trials x3 takes the receive inputs' hold inside.

The worst slew pins are the port buffers of ``nb_out`` on the east edge. Stage 2 of the
bus sits in the channel between slices 5 and 6, so its last leg runs about 205 um from a
BUFx12f at x = 606 um to the port buffer at x = 810.5 um, with no repeater, and its far end
reaches 717 ps of slew and misses the output budget by 37.9 ps. The legs' single M6 wire
was chosen because repeaters in every channel overflowed M6 at global route (see the
comment on the legs in the top's placement script); a repeater in one channel per leg has
not been tried. The drop on ``VDD_AO`` lies at a trunk buffer in the same channel
(607.4, 38.1 um), which is fed only from the strip's bumps, 160 um away, through the M8
and M9 column over the channel.

The top's placement now keeps the port buffer where the clamp also feeds top logic; on
t24's placement that keeps 12 of the 1,168 buffers that t24 took out, and no output port
shares its net with another pin.
