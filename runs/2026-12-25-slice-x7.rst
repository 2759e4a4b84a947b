Slice runs x7 and x8
====================

Run x7 is the slice's ECO again on run x6's routes, at dbb5b66, where the ECO reads the
constraints after the extraction (see the record of top run t28). Place, tree, global
routes and routes are x6's. Run x8 builds the slice again from its clock tree at 71aba79,
where the global route stage and the threshold swaps read them after the parasitics too.

Run x7
------

``make finish BLOCK=ifd_slice THREADS=4``: the ECO took 3,327 s in two rounds and its
threshold swaps. The first round's repair read setup -32.8 ps and hold -3.1 ps on the
extraction, and changed 264 cells. The second read -42.2 ps and +5.0 ps, and its setup
repair stopped on RSZ-0074 as it does on kept wires. The threshold swaps then took setup
from -34.8 to 0.0 ps and hold from +8.0 to -1.1 ps::

  [INFO FLW-0079] 109 cells on paths under 5 ps swapped to SLVT
  wns max 0.00
  worst slack min -1.11

``make signoff-slice THREADS=4`` (16 minutes) failed on hold alone::

  FAIL  slack        34 of 36 items passed, 270 s
        fail hold/func/FF: -0.006245 ns (at least 0), rx_tdata[222] to u_buf.entry[552]$_DFF_P_/D; 2 of 8573 endpoints miss, by 0.007712 ns in all
  SIGNOFF FAIL ifd_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The path from ``rx_tdata[222]`` carries five BUFx2 hold buffers in SLVT and the -50 ps
early budget of the receive inputs. The swaps had sped up cells on it, and nothing
checked hold after them. From 71aba79 a swap that takes hold at FF through its cell below
zero is undone. That change has not yet run.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - x6 (ECO at bdf4af5)
     - x7 (ECO at dbb5b66)
   * - Setup at SS
     - +12.0 ps
     - +9.4 ps
   * - Hold at FF
     - +3.1 ps
     - -6.2 ps, 2 endpoints
   * - Cells
     - 30,060
     - 30,185
   * - IR drop, power
     - 0.20%, 54.2 mW
     - 0.20%, 54.2 mW

Every other check passed, the bench, mutants, equivalence, DRC and LVS among them. The
slice's views for the top are x7's, made by ``make slice-abstract`` after the finish.

Run x8
------

``make finish BLOCK=ifd_slice BUILD=build/ifd_slice_x8 THREADS=4`` started from x6's clock
tree database. Its global route stage read setup -58.9 ps and hold -27.7 ps before repair
and -13.2 and +3.9 ps after it (391 hold buffers), and the routes ended with no marker
after 3,039 s. Its first ECO was stopped 18 minutes in, because beside the top's ECO
(32.7 GB) it held 13.6 GB of the machine's 47. It started again once the top's ECO had
ended. Its first round read setup -58.0 ps and hold -0.6 ps on the extraction, and
-52.3 ps and +2.9 ps after its route. The second round changed 37 cells, and its route
stopped once on DRT-1231 at ``u_inner.s1_copy_bits[349]`` (the flow then routes that net
again too) and left 3 markers, so the flow went on to route every signal net again. That
route, about 35 minutes on 4 threads, left 3 markers (an M2 spacing between two nets,
a V4 cut and an M3 spacing between ``clk_core_regs`` and VDD, at x = 46 to 58 um). It read
setup -48.9 ps and hold +3.4 ps.

The threshold swaps then stopped with SIGABRT in ``sta::Properties::getProperty``. The
hold check of 71aba79 times the design again after each swap, and the setup paths found
before it were no longer valid. cd4b5b5 lists the cells first. That step was then run by
hand on x8's saved ECO database, with the make target's settings::

  env BLOCK=ifd_slice BUILD=build/ifd_slice_x8 BLOCK_DIR=flow/ifd_slice SDC_DIR=constraints/ifd_slice \
    THREADS=4 ECO_THRESHOLD_MARGIN=5 openroad -no_init -exit -threads 4 flow/eco_threshold.tcl
  [INFO FLW-0079] 126 cells on paths under 5 ps swapped to SLVT, 0 swaps undone for hold
  wns max 0.00
  worst slack min 0.52

and ``make finish-stage gds-stage BLOCK=ifd_slice BUILD=build/ifd_slice_x8 THREADS=4``
finished it (func setup +7.1 ps, hold +0.5 ps, 30,208 cells, 54.3%). Because the ECO stage
ended in the crash, make has no stamp for it, and the next build of the slice runs its ECO
again. The folder then took the place of x7's as ``build/ifd_slice``.

``make signoff-slice THREADS=14`` on x8 (6 minutes) passed every timing check and failed
on one cell, and on the pending row that x7 had needed::

  FAIL  structure    6 of 7 items passed, 24 s
        fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": hold6373.A
  FAIL  slack        36 of 37 items passed, 71 s
        fail pending/*: nothing fails under the pending row ifd_slice:slack: remove the row
  SIGNOFF FAIL ifd_slice (not signed off): 27 passed; failed: structure, slack; not applicable: frozen, antenna, rebuilt, levels, faults

The row is replaced by one for the structure. ``hold6373`` is a BUFx2 that x8's global
route stage put between ``input4939`` and ``_32589_/A2``. It still sits there in x8's
routes, and after the ECO's second round it has no net on either pin. The ECO's setup
repair removed a buffer in that round (RSZ-0059), which may have bypassed it and left the
cell behind, but that was not confirmed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - x6
     - x7
     - x8
   * - Setup at SS
     - +12.0 ps
     - +9.4 ps
     - +5.6 ps
   * - Hold at FF
     - +3.1 ps
     - -6.2 ps
     - +0.4 ps
   * - Cells
     - 30,060
     - 30,185
     - 30,208
   * - Router markers left by the flow
     - 0
     - 0
     - 3 (DRC and routing pass at sign-off)
   * - IR drop, power
     - 0.20%, 54.2 mW
     - 0.20%, 54.2 mW
     - 0.20%, 54.2 mW
   * - Verdict
     - PASS
     - FAIL (slack)
     - FAIL (structure)

The 3 markers that the flow's router left did not show in sign-off's DRC or routing
checks. The slice's views for the top (``make slice-abstract``) were not made from x8, and
``runs/signoff.csv`` was not renewed.
