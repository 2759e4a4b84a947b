Top ECO t27c on run t27's routes
================================

Run t27c is a new ECO of run t27's detailed routes (the top of 327eee4 on slice run x6),
with its finish, GDS and sign-off. It replaces t27's own ECO, which had taken the routed
setup slack from -80.9 to -298.5 ps. The routes, the slice and the constraints are t27's.

Why t27's ECO failed
--------------------

Two probes on t27's databases, before and after its ECO, show the cause.

The ECO's hold repair used the flow's margin of 8 ps. On t27's extracted routes 44
endpoints missed hold and 405 had less than 8 ps, and the repair buffered them all. The
credit registers of engine link 7 had 0.9 to 1.8 ps of hold slack and +38.2 ps of setup
slack. The repair put three BUFx2 on ``eng7_credit``, at x = 517, 477 and 437 um along the
strip between the port (556 um) and the registers (397 um)::

  hold12420/Y (BUFx2_ASAP7_75t_R)   2   23.9  199.5   81.2 1407.1 ^
  hold12417/Y (BUFx2_ASAP7_75t_R)   2   20.8  175.9  119.6 1559.4 ^
  hold12421/Y (BUFx2_ASAP7_75t_R)   2   16.6  137.4  114.4 1699.5 ^
                                                        -298.5   slack (VIOLATED)

The repair had judged those buffers with no wire at all. A net whose wire is dropped, or
whose cells change, loses its extracted parasitics, and the ECO had no source of estimates,
so the tool fell back to wire-load models (``EST-0027``). A probe of t27's routes read
setup -80.9 ps with the extraction, -55.1 ps once the wires were dropped, -44.8 ps on the
global routes' estimates and -80.9 ps again with the extraction read over them.

Changes
-------

* bd08865: the ECO's rounds are started one after another by the make target, since a
  second round started from inside the first held the first's 25 GB. The top's ECO-only
  settings are in ``flow/ifd_top/eco_settings.tcl``: two rounds, the first routing every
  net again from new global routes and the second routing only the nets that it changes,
  and a hold margin of 0 ps, since sign-off's hold check carries the 8 ps uncertainty.
* 6618d6b: a round that drops every wire estimates each net from its new global route.
* f7557d3: a round that keeps the wires estimates from placement and reads the extraction
  over the nets that keep them, because the global route has no tree for a routed net.
* ffd7ee3 and 052d466: ``ECO_FIRST_ROUND=2`` starts the ECO again at its second round
  from the first round's database, and a later round numbers its clock links after the
  earlier ones.

The first start, at bd08865, was stopped after 47 minutes, once its log showed the repair
starting at -46.1 ps where the extraction read -80.9 ps.

Round 1
-------

``make top-finish THREADS=11`` at 6618d6b ran round 1 in 91 minutes. Its repair saw 22
slew misses, 153 setup endpoints and 7 hold endpoints on the global routes' estimates, and
changed 107 cells. The port registers' leaves took 13 links. Every net was routed again
(35,636 wires) and the router ended with no marker::

  [INFO FLW-0063] detailed routing left 0 violations
  tns max -491.11
  wns max -55.51
  worst slack min -19.51
  [WARNING FLW-0078] round 1: 243 pins over their slew limit at SS, worst slack -288.3 ps

Holding the south margin's M2 and M4 at a fifth of their capacity moved most of the bus's
legs back onto M6: the worst slew slack in the flow's check went from -596.1 ps after t27's
ECO to -288.3 ps.

Round 2
-------

Round 2 read round 1's extraction (setup -55.5 ps, TNS -666.8 ps, hold -23.0 ps with the
scan paths timed) and stopped twice before its route. At 6618d6b the estimate from global
routes found no tree for a routed net::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_nb_pipe.stage2\[145\]$_DFF_P_/QN'
  and net 'u_nb_pipe.nb_out\[145\]' at grid (605055, 43035): found route to 1 pins, expected 2

At f7557d3 it stopped where the port registers' first new link, ``clock_port_0``, already
existed from round 1 (``invalid command name "NULL"``). The third start ran its repair:
95 buffers on 99 slew misses, setup repair on 95 endpoints, 113 and then 72 hold buffers
(430 and 308 endpoints, most of them the bus's west inputs in the flow's own port
constraints), 11 more clock links, and 590 cells changed with 1,234 of 36,199 nets to
route. Its first routing pass took about 20 minutes and left 4,711 markers. The round was
stopped there, at the second pass, because its route would not have ended in time for a
sign-off in this session. The sign-off below is therefore of round 1's routes, finished by
the flow's finish and GDS stages.

Finish and sign-off
-------------------

``make finish-stage gds-stage`` with the top's final-view settings (14 threads) finished
round 1's database in 319 s, and its GDS in 24 s. The flow's report::

  func: placed_cells 29522 ... setup_wns_ps -55.5 setup_tns_ps -666.8 hold_wns_ps -23.0 ... slew_violators_SS 243 slew_slack_SS_ps -288.3

``make signoff-top THREADS=14 SIGNOFF_FLAGS=--record`` took 54 minutes and renewed
``runs/signoff.csv``::

  OPEN  electrical   10 of 19 items passed, 1042 s
        fail slew/func/SS: 243 pins over; worst nb_east_port_buffer_0/A 0.6083 ns (at most 0.32)
  OPEN  slack        50 of 57 items passed, 1042 s
        fail setup/func/SS: -0.06096 ns (at least 0), nb_in[397] to u_nb_pipe.stage1[397]$_DFF_P_/D; 314 of 11676 endpoints miss
        fail output_setup/func/SS: -0.009291 ns (at least 0), u_desc_xbar.eng_desc[458]$_DFF_P_/QN to eng7_desc[10]
        fail hold/func/FF: -0.00408 ns (at least 0), u_pwr_ctrl.all_drained$_DFF_P_/QN to u_desc_xbar.g_queue[0].engines[2][0]$_DFF_P_/SI; 8 of 11712 endpoints miss
  OPEN  ir           0 of 3 items passed, 2237 s
        fail drop/VDD_AO: 3.9647 % (at most 2), 27.8 mV at nb_east_buffer_19 (609.39, 11.61)
  SIGNOFF OPEN ifd_top (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - t27 (ECO at 2f37045)
     - t27c (round 1 at 6618d6b)
   * - Setup at SS, func and swoff
     - -339.7 ps, 388 endpoints
     - -61.0 ps, 314 endpoints
   * - Output setup at SS
     - -7.3 ps at ``nb_out[28]``
     - -9.3 ps at ``eng7_desc[10]``
   * - Hold at FF
     - -17.0 ps, 37 endpoints
     - -4.1 ps, 8 endpoints
   * - Pins over the slew limit at SS
     - 223, worst 916.1 ps
     - 243, worst 608.3 ps
   * - Port skew at SS
     - 34.6 ps
     - 38.5 ps (at most 42.0 ps)
   * - IR drop VDD_AO / VDD_SW / VSS
     - 3.93% / 2.49% / 2.24%
     - 3.96% / 2.49% / 2.24%
   * - Cells
     - 30,036
     - 29,522
   * - Power at TT on the workload
     - 463.4 mW
     - 463.3 mW

DRC, LVS, routing, equivalence, crossings, clocks and power pass. The worst setup paths
are the bus's west leg into stage 1, as before t27's ECO, and the slew misses are the east
leg's port buffers and the legs that still run along the margin on M2. The finished top
with only M2 shown is ``runs/top_route_t27c.png``: the margin under slices 2 to 7 still
carries M2, as in ``runs/top_route_t27.png``.

``make flat-timing THREADS=6`` on the sign-off output, with x6's slice, reads::

  FLAT TIMING OPEN: setup func SS -55.5 ps; setup swoff SS -55.5 ps; hold func FF -5.7 ps; hold swoff FF -5.4 ps; hold shift FF -3.0 ps

Its worst setup path is in the broadcast (``u_cfg_bcast.cfg_req_ready[0]`` to
``west_request[20]``), not the bus's west leg that the top's own sign-off reports. The two
use different port constraints, and the difference was not traced.

The grid is t27's, so IR drop is unchanged. The grid for the next run is in the record Top
power grid on run t27.

Not run, and limits
-------------------

* Round 2 did not finish, so its repair on the extraction (slew buffers on 99 nets, setup
  and hold) is not in the signed-off database, and a make of this commit runs both rounds.
* How many bus legs still leave M6 was not counted on t27c's routes. The picture shows M2
  along the margin, and the 243 slew pins say some do.
* The flow's own hold check, with the project's port constraints, reads -23.0 ps at the
  bus's west inputs where sign-off reads -4.1 ps elsewhere. The difference was not traced.
* The slice's ECO uses the same ``flow/eco.tcl``. Its stamp changed, so the next slice
  build runs its ECO again, and that run has not been made.
