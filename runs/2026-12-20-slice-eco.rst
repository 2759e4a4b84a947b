Slice routed ECO
================

The routed slice gets one ECO stage (``flow/eco.tcl``, ``make eco``) between detailed
routing and finishing. It extracts the routes with coupling, repairs slew, setup and hold
on those parasitics, and routes again. Four versions were tried on the routed database of
run r2 before the one that stands.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Version
     - What the router did
   * - incremental global route started in a session with no global routes, wires of
       untouched nets kept
     - stopped on 93 nets whose guides missed their pins, then crashed::

         Error: net4596 39 pin not visited #guides = 280
         Error: checkConnectivity break, net rx_tdata[140]
   * - full global route after the repair, wires kept
     - ``[ERROR GRT-0116] Global routing finished with congestion``
   * - global route first, incremental around the repair, wires of untouched nets kept
     - the first pass routed every net again over the kept wires and was stopped at
       ``Completing 30% with 551511 violations``
   * - global route first, incremental around the repair, every signal wire removed
     - routed clean (below)

So the ECO costs a whole detailed route, 67 minutes on eight threads for the slice. On the
routed slice of run r3 it changed 184 cells (112 resized, 6 slew buffers, 116 hold
buffers) and routed again in six passes (13,835, 3,321, 2,898, 210, 10 and 0 markers).

.. list-table::
   :header-rows: 1

   * - Point (flow, SS setup and worst hold)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - run r3 routed, extracted with coupling
     - -34.8
     - -2,950
     - -3.7
   * - after the repair, on the old routes
     - +7.4
     - 0
     - +8.0
   * - after routing again (run e1)
     - -37.5
     - -2,756
     - +5.4

The repair's gain on setup was lost in the new routes: the worst path is still
``pbw_ready`` into 290 head registers spread over the slice, whose wires changed. Its two
longest wires now take 85 and 75 ps::

  440.0  690.1 v input external delay
   19.2  714.7 v input4247/Y (BUFx12f_ASAP7_75t_SL)
   84.8  799.5 v _38034_/Y (OA211x2_ASAP7_75t_SL)
   ...
   77.0  958.8 v place2048/Y (BUFx16f_ASAP7_75t_SL)
   74.9 1033.7 v _38194_/Y (OA211x2_ASAP7_75t_SL)
  -37.5   slack (VIOLATED)

Closing this needs either a second ECO round with a larger setup margin, or a change that
takes ``pbw_ready`` off so wide a fan-out in one cycle. The hold misses at the SRAM inputs
of run r2 are gone.
