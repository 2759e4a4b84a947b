Top run t27 on the slice of x6
==============================

Run t27 is the top of 327eee4 on the early views of slice run x6 (the abstract of x6's
clock-tree database), built by ``make top-route THREADS=11`` beside the slice's route and
ECO. The top's own RTL changed only in comments since t26, so t27 shows t26's state on
the repaired slice. The placed top is ``runs/top_place_t27.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Setup func / swoff (ps)
     - Hold (ps)
   * - floorplan
     - 207 s
     -
     -
     -
   * - place
     - 182 s
     - 25,319
     - +0.2
     -
   * - tree
     - 405 s
     - 27,191
     - -8.4
     - -25.3
   * - global route and repair
     - 54 min
     - 29,483
     - -30.0 / -30.0
     - -18.0
   * - detailed route
     - killed twice
     -
     -
     -

After the tree the slices' registers line up with the top's at SS and stay late at FF, as
in t26::

  [INFO FLW-0070] SS: slices' registers at 775 ps, top registers at 773 ps, slices +2 ps late
  [INFO FLW-0070] FF: slices' registers at 547 ps, top registers at 522 ps, slices +25 ps late

The global route ended without overflow (13.9% of the resources used, M6 at 32.6%). Its
repair added 855 buffers for slew and 890 for hold and reported ``RSZ-0064``. The worst
setup path is the bus's west leg (``nb_in[92]`` to ``u_nb_pipe.stage1[92]``, -30.0 ps), the
worst hold is at ``pbw2_ready`` into slice 2 (-18.0 ps), and 232 pins are over the slew
limit at SS, the worst about 880 ps, on the bus's legs as in t26.

The detailed route was killed by the kernel twice, both times near 22 GB at 80% of a pass,
while the slice's ECO trials and then the slice's ECO ran beside it. The machine has 47 GB,
and the top's route with one slice ECO session (about 14 GB, plus its extraction) and one
more session of either kind does not fit.

Detailed route
--------------

The third start, ``make top-route THREADS=11`` on the same global routes with nothing heavy
beside it, ended after 4,410 s (peak 23.1 GB) with one marker, an M6 spacing between
``VDD_AO`` and a clock net at the strip's north edge::

  [INFO DRT-0267] cpu time = 09:23:52, elapsed time = 01:12:26, memory = 18008.90 (MB), peak = 23130.40 (MB)
  [INFO FLW-0063] detailed routing left 1 violations

The ECO's own extraction of these routes reads setup -80.9 ps (TNS -2,051.0 ps) and hold
-16.7 ps.

Bus legs in the south margin
----------------------------

The 232 slew pins of the global routes are the bus's far repeaters and east port buffers.
The legs' global routes show the cause. A leg that should run straight along its M6 row
instead drops through M3 in the channel, runs along the 6 um margin under the slices on M2,
and climbs back in the next channel. Bit 197 of the middle leg, at y = 56.4 um, has a
route of 314.6 um for a span of 200 um, and its detailed route follows it::

  [INFO GRT-0240] Net nb_middle_buffer_197_out detailed route wire length: 308.07um
          Layer M2   : 199.24um
          Layer M3   : 108.83um

M2 has about four times M6's resistance, so the repeater's input reads 879.8 ps of slew on
the global routes, where t26's record had blamed the repeater spacing. Of the 1,536 leg
wires, 251 have less than 50 um on M6. The west leg's last hop behaves the same: bit 43's
wire from the BUFx2 repeater to stage 1 is 95 um of M2, and it is the worst setup path of
the routed top (-74.3 ps at ``u_nb_pipe.stage1[43]``). Over a slice M6 is the only
horizontal layer, and its use there is one to four wires a global-routing cell (0.57 um, 8.9
M6 tracks) along the bus. The router seems to have taken the margin on its congestion cost
rather than for want of tracks. The capacity that it counts over the slices was not read.

A global route of t27's database with M2 and M4 held at a fifth of their capacity below
the slices (``set_global_routing_region_adjustment``, trial on 3 threads, 7 minutes) left
80 legs with less than 50 um on M6 and no overflow. Holding the margin at 0.95 gave 86. The
top's ECO now routes every net again from such a global route, resistance-aware as the
global route stage is (2f37045, ``flow/ifd_top/eco_global_route.tcl``), since until then
its global route used the router's default layer assignment.

ECO
---

The ECO (``make top-finish THREADS=11``, on x6's final views) read the routes as above.
Its repair put 86 buffers on slew misses and resized 448 cells for setup, which ended at
-74.3 ps on the west leg's stage 1 input, a do-not-touch wire that only new routes can mend.
Hold repair added 357 buffers and stopped at -19.8 ps (``u_slice3/pbw_ready``, RSZ-0064).
The port registers' leaves took 18 delay links::

  [INFO FLW-0095] round 0: port registers from 788.4 to 851.8 ps at SS, mean of the registers 841.5 ps
  [INFO FLW-0095] round 2: port registers from 815.6 to 859.9 ps at SS, mean of the registers 853.1 ps
  [INFO FLW-0074] 756 cells added, resized or moved, every signal net routed again (34695 wires removed)

Its detailed route went from 12,405 markers after the first pass to none, and the routed
result is far worse than its input::

  [INFO FLW-0063] detailed routing left 0 violations
  func: placed_cells 30036 ... setup_wns_ps -298.5 setup_tns_ps -2373.2 hold_wns_ps -29.1 ... slew_violators_SS 223 slew_slack_SS_ps -596.1

.. list-table::
   :header-rows: 1

   * - Figure, func at SS (hold at FF)
     - Routes before the ECO
     - After the ECO
   * - Setup WNS / TNS
     - -80.9 ps / -2,051.0 ps
     - -298.5 ps / -2,373.2 ps
   * - Hold WNS
     - -16.7 ps
     - -29.1 ps
   * - Pins over the slew limit at SS
     - 232 (global routes)
     - 223
   * - Cells
     - 29,483
     - 30,036

Two things went wrong, and both show in the databases.

- The margin hold had no effect. Bit 197's middle leg has exactly the wires that it had
  before the ECO (308.07 um, 199.24 um of them on M2), and so has bit 43's west hop. The
  ECO's first ``global_route`` printed no line at all. On a database with detailed routes
  it appears to take those routes as its global routes and route nothing, so the region
  adjustment and the resistance-aware assignment of 2f37045 never acted, and every net was
  routed again along its old paths.
- The hold repair ruined the credit inputs. The worst path, ``eng7_credit`` to
  ``u_desc_xbar.g_link[7].credits[1]``, now runs through three new BUFx2 hold buffers
  40 um apart along the strip (x = 517, 477 and 437 um), each with 20 to 24 fF of wire and
  up to 200 ps of slew. The repair judged those new nets on its own estimates, as in run
  t24e (-229.6 ps).

The finished top is ``runs/top_route_t27.png``, with only M2 shown: the red line along the
south margin under slices 2 to 7 is the legs' detour.

So the top's ECO, as it stood, made the routed top worse. Two global routes of t27's routed
database, each with the margin held, show the first fault and its mend. With the wires
kept, the router reported no demand at all after 6 seconds and 251 legs stayed short of M6.
With every signal wire destroyed first, it routed for 10 minutes without overflow and left
77. The ECO now drops the signal wires before its global route whenever it routes every
net again (2ee1233). No ECO has run with it yet, and the hold repair's chains of weak
buffers along the strip are not mended.

Finish and sign-off
-------------------

The finish took 329 s and the GDS 25 s. ``make signoff-top THREADS=14`` then ran in 54
minutes and ended::

  SIGNOFF FAIL ifd_top (not signed off): 24 passed; failed: clocks, levels, record; open: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -339.7 ps at SS in func and swoff (``eng7_credit`` to ``credits[1]``, 388
       endpoints), output setup -7.3 ps at ``nb_out[28]``, hold -17.0 ps at FF (the
       broadcast's scan path, 37 endpoints); shift setup passes
   * - electrical
     - 223 pins over the slew limit at SS, worst 916.1 ps at ``nb_middle_repeater_159/A``;
       capacitance passes, every port has its buffer
   * - ir
     - VDD_AO 3.93% (27.5 mV at ``nb_east_buffer_19``, in the channel between slices 5 and
       6 at y = 11.6 um), VDD_SW 2.49% (slice 5), VSS 2.24% (slice 7), against 2.0%
   * - clocks
     - port skew 34.6 ps at SS against 42.0 ps, clock-pin slew 35.5 ps; failed only on its
       pending row, which had nothing left to hold
   * - levels
     - the slice's run passes; failed only on its pending row
   * - record
     - compared with trial t24r's figures in ``runs/signoff.csv``
   * - drc, lvs, routing, equiv, crossings, power, grid, placement, macros
     - pass; power 463.4 mW at TT on the workload

This is the first sign-off of the rebuilt grid with the slices' power. Against run t23 on the
old grid, VDD_AO went from 5.19% to 3.93%, VSS from 4.26% to 2.24% and VDD_SW from 3.62%
to 2.49%. The worst VDD_AO point lies on the bus's east buffers at the foot of the channel
between slices 5 and 6, far from the strip's bumps. Port skew passes for the first time,
with the ECO's 18 delay links. The rows of ``clocks`` and ``levels`` were taken out of
``signoff/pending``. A second whole run, ``make signoff-top THREADS=14
SIGNOFF_FLAGS=--record`` (55 minutes, beside CI and flat timing), then ended::

  SIGNOFF OPEN ifd_top (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

and renewed the top's figures in ``runs/signoff.csv``.
