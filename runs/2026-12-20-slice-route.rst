Slice routing
=============

The first global route of the slice (run r1, on the tree of run c3) had no overflow and
read -118.7 ps at SS, all on the head register behind ``pbw_ready``. Its detailed routing
was a trial of the new stage. The first pass left 18,173 markers, mostly end-of-line
keep-outs on M2, and the second pass was still at 7,565 when it was stopped, after 35
minutes on six threads::

  [INFO DRT-0199]   Number of violations = 18173.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  eolKeepOut           0   7257      0    945      0    321      0     21

Three faults of the new stages showed on the way and were fixed: the router no longer takes
its layers as arguments (DRT-0509), the filler step needs fill cells of every Vt (DPL-0050),
and the kit's single RC set gives one SPEF, not one a corner. The finishing stage and the
GDS merge were then run once on the trial's unrouted database to prove them.

The placement region for the head and skid registers (run s11) made the global router
overflow around it, and the clock tree's nets limited to M4 and M5 did too; both were
dropped. On run s12, without the region, global routing removed its overflow in four extra
passes and read -58.3 ps. Repair on the global routes then stopped the incremental router
with an edge usage of 65535 (GRT-0228), so the flow now repairs and routes again in full at
the top, and the slice goes to detailed routing without a repair.

The detailed routing of run s12 (run r2) fell from 16,406 markers to 4,032 in two passes
and only to 3,823 in the third, 12 minutes later, on eight threads. Taking that for a stall,
we restarted it on twelve threads with a limit of four passes, to reach a routed database,
a GDS and a whole sign-off run the same day. The fourth pass, which rips up wider regions,
then took the markers from 3,823 to 24 in six minutes, so the stall was only the third
pass's. The limit is now twelve passes; the 24 markers of run r2 stand in its database and
are the first work of the routing ECO::

  [INFO DRT-0199]   Number of violations = 24.
  route: done in 2868 s

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS (ps)
     - Overflow
     - Markers after each pass
   * - r1
     - trial from run c3
     - -118.7 at global route
     - 0
     - 18,173, 7,565 (stopped)
   * - s11
     - with the register region
     - -29.3 after the tree
     - still removing overflow after 40 extra passes (stopped)
     - \-
   * - r2
     - run s12
     - -58.3 at global route
     - 0
     - 16,406, 4,032, 3,823 (stopped); from the start again 16,406, 4,032, 3,823, 24
