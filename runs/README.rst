Dipper-IFD runs
===============

Every run of the flow that decided something, with its figures. Timing is setup at SS
(0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 25 ps of uncertainty, as reported by the
flow: with ideal clocks after placement, with the built tree and estimated wires after the
clock tree stage, and on the global routes after global routing. Hold is the worst at SS
and FF. The top's utilization counts the slices as macros. Runs s1 to s6 and t1 to t3 had
the 88 x 176 um slice, the later ones the 90 x 180 um slice. A record of each decision is
linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 9 9 9 9 9 9 14

   * - Run
     - RTL
     - Stage
     - WNS func (ps)
     - TNS func (ps)
     - WNS shift (ps)
     - Hold, overflow, DRC
     - Cells
     - Utilization
     - Record
   * - s1
     - before 734972c
     - slice placed
     - -126.5
     - -2,115
     - unconstrained
     - \-
     - 32,555 (33,673 synthesized)
     - 62.2%
     - `Slice size and timing <2026-12-20-slice-size.rst>`_
   * - s2
     - before 734972c
     - slice placed
     - -101.6
     - -412
     - +2,479
     - \-
     - 31,355 synthesized
     - 62.1%
     - same
   * - s3
     - 734972c
     - slice placed
     - -0.3
     - -0.3
     - +2,524
     - \-
     - 31,781
     - 62.3%
     - same
   * - s4
     - between 734972c and e0b013b
     - slice placed
     - +6.1
     - 0
     - +2,532
     - \-
     - 26,388 (27,081 synthesized)
     - 55.4%
     - same
   * - s5
     - e0b013b, 128-byte window
     - slice placed
     - +9.4
     - 0
     - +2,537
     - \-
     - 26,669 (27,081 synthesized)
     - 55.6%
     - same
   * - s6
     - e0b013b, 96-byte window
     - slice placed
     - -1.1
     - -5.5
     - +2,501
     - \-
     - 23,324 (24,879 synthesized)
     - 52.2%
     - same
   * - t1
     - e0b013b
     - top placed
     - -276.8
     - -143,601
     - +2,238
     - \-
     - 26,946 (17,820 synthesized)
     - 78.9%
     - `Top placement <2026-12-20-top-place.rst>`_
   * - t2
     - clamp enable copies, registered broadcast
     - top placed
     - -212.5
     - -33,794
     - +1,646
     - \-
     - 26,956
     - 78.9%
     - same
   * - t3
     - reset and drain copies in the strip
     - top placed
     - -188.1
     - -37,793
     - +1,646
     - \-
     - 27,356 (17,774 synthesized)
     - 78.9%
     - same
   * - s7
     - 8e1f69d
     - slice placed
     - +4.4
     - 0
     - +2,578
     - \-
     - 26,968 (27,081 synthesized)
     - 53.4%
     - `Slice clock tree <2026-12-20-slice-clock-tree.rst>`_
   * - c1
     - 8e1f69d
     - slice clock tree, stock
     - -300 before repair
     - \-
     - \-
     - stopped: 8,933 hold endpoints at -407 ps
     - \-
     - \-
     - same
   * - s8
     - indirection entries as enable flops
     - slice placed
     - +1.1
     - 0
     - +2,523
     - \-
     - 27,571 (28,188 synthesized)
     - 53.5%
     - same
   * - s9
     - head and skid ungated
     - slice placed
     - -9.5
     - -95
     - +2,530
     - \-
     - 29,112 (29,446 synthesized)
     - 54.7%
     - same
   * - c3
     - as s9
     - slice clock tree, gates copied
     - -45.4
     - -4,272
     - +2,400
     - hold +2.6 ps after 3,677 buffers
     - 33,284
     - 57.1%
     - same
   * - r1
     - as s9
     - slice global route (trial)
     - -118.7
     - -25,024
     - \-
     - hold +3.1, overflow 0; detailed routing stopped in its second pass at 7,565 markers
     - 33,364
     - 57.2%
     - same
   * - s10
     - head in reset, region 46 x 50 um
     - slice placed
     - -73.9
     - -22,845
     - \-
     - \-
     - 29,868 (29,993 synthesized)
     - 55.1%
     - same
   * - s11
     - region 24 x 20 um
     - slice clock tree
     - -29.3
     - -1,118
     - \-
     - global route overflowed, stopped
     - 31,556
     - 56.3%
     - same
   * - s12
     - ccaa1ad, no region
     - slice clock tree
     - -26.1 (placed -11.7)
     - -2,263
     - +2,329
     - hold +5.2 ps after 1,375 buffers; global route -58.3 ps, overflow 0
     - 31,658 (29,273 placed)
     - 56.3% (54.8% placed)
     - same
   * - t4
     - 90 x 180 um slice
     - top placed
     - -190.0
     - -1,102
     - +1,663
     - \-
     - 27,693
     - 80.4%
     - `Top control paths and clock <2026-12-20-top-clock.rst>`_
   * - t5
     - power-control copies, grant registered twice
     - top placed
     - -222.2
     - -1,324
     - +1,617
     - \-
     - 27,914 (17,831 synthesized)
     - 80.5%
     - same
   * - t6
     - guard resets split, west region
     - top placed
     - -144.0
     - -914
     - \-
     - \-
     - 27,738
     - 80.4%
     - same
   * - t7
     - ccaa1ad, centre region
     - top placed
     - -127.4
     - -1,743
     - +1,624
     - \-
     - 28,196 (17,812 synthesized)
     - 80.5%
     - same
   * - t7c
     - as t7
     - top clock tree, slice H-tree and delay chain
     - -190.5
     - -9,443
     - +1,442
     - hold -47.7 ps after 4,731 buffers
     - 33,388
     - 80.8%
     - same
   * - r2
     - as s12
     - slice routed and finished, extracted
     - +38.3 without coupling capacitance, -75.9 with it (`Routed parasitics in the flow <2026-12-20-routed-parasitics.rst>`_)
     - 0
     - +2,605
     - hold -39.0 ps (TNS -5,037) at the SRAM inputs; overflow 0; 24 router markers
     - 31,658
     - 56.3%
     - `Slice routing <2026-12-20-slice-route.rst>`_
   * - s13
     - d91b4d3, 96-byte window
     - slice placed
     - -3.5
     - -25
     - +2,532.8
     - \-
     - 26,207 (27,432 synthesized)
     - 51.7%
     - `Slice with the 96-byte window <2026-12-20-slice-96.rst>`_
   * - c4
     - as s13
     - slice clock tree, gates of 8 registers on ICGx5
     - -5.3
     - -45
     - +2,382.5
     - hold +6.3 ps after 1,802 buffers
     - 28,559
     - 53.4%
     - same
   * - g4
     - as s13
     - slice global route, repaired and routed again
     - -11.6
     - -375
     - +2,320.2
     - hold +1.2 ps; overflow 0
     - 29,231
     - 53.7%
     - same
   * - r3
     - as s13
     - slice detailed route, six passes in 64 minutes
     - \-
     - \-
     - \-
     - markers 13,685, 3,157, 2,614, 149, 4, 0
     - 29,231
     - 53.7%
     - same
   * - t8
     - d91b4d3, top wires estimated on M6
     - top placed on the views of run r2 written with coupling
     - -6.7
     - -12
     - +2,132.4
     - swoff +11.9
     - 27,053
     - 80.3%
     - `Top clock trunk and routing layers <2026-12-20-top-trunk.rst>`_
   * - t9
     - as t8, placer's buffers dropped, wire length 400 um
     - top placed
     - -80.4
     - -7,150
     - \-
     - swoff +5.2
     - 29,473
     - 80.6%
     - same
   * - t8c
     - as t8
     - top clock tree from the port, as before
     - -119.1
     - -4,923
     - +2,089.0
     - hold -124.9 ps after 13,598 buffers; register latency 379 to 947 ps
     - 41,308
     - 81.0%
     - same
   * - t9c
     - as t8
     - top clock trunk, channel leaves below the strip leaves
     - \-
     - \-
     - \-
     - register latency 370 to 816 ps; 7,709 hold buffers
     - 35,459
     - 80.8%
     - `Top clock trunk and routing layers <2026-12-20-top-trunk.rst>`_
   * - t10
     - as t8
     - top placed on the views of run r3 (routed slice before its ECO)
     - -18.1
     - -33
     - +2,181.0
     - swoff +12.5
     - 27,152
     - 80.3%
     - same
   * - t10c
     - as t8
     - top clock trunk, every leaf on its own branch, leaves balanced
     - -52.9
     - -2,301
     - +2,145.0
     - hold -39.3 ps after 8,457 buffers; leaves 722 to 748 ps
     - 36,600
     - 80.8%
     - same
   * - e1
     - as s13
     - slice routed ECO on run r3: repair on extracted routes, detailed route again
     - -37.5
     - -2,756
     - +2,315.2
     - hold +5.4 ps; markers 0 after six passes
     - 29,353
     - 53.8%
     - `Slice routed ECO <2026-12-20-slice-eco.rst>`_
   * - t11
     - as t8
     - top placed on the final slice's views (run e1); neighbour bus legs on one strong buffer each, engine pins over the middle 400 um
     - +2.3
     - 0
     - +2,123.4
     - swoff +4.2
     - 26,457
     - 80.4%
     - `Top clock on a shared trunk <2026-12-21-top-congestion.rst>`_
   * - t11c
     - as t8
     - top clock tree, each slice's pin on a leaf of the register trunk
     - -44.6
     - -4,493
     - +2,064.5
     - hold -28.8 ps after 6,872 buffers; slices' registers +13 ps late at SS, +18 ps at FF
     - 34,263
     - 80.9%
     - same
   * - t11g
     - as t8
     - top global route of t11c, M6 and M7 adjustment 0; stopped after 34 of 50 extra passes
     - \-
     - \-
     - \-
     - two-pass diagnostic: overflow 420 / 343 / 1,997 on M2 / M4 / M6
     - \-
     - \-
     - same
   * - t12
     - as t8
     - as t11, each engine link's output registers in a band under its pins; tree stage stopped (DPL-0036)
     - -177.6
     - -5,224
     - \-
     - two-pass diagnostic: overflow 49,206 / 54,054 / 96,299
     - 25,847
     - 80.3%
     - same
   * - t13
     - as t8
     - as t11 on a die 214 um high (strip rows 26.7 um)
     - -21.1
     - -22
     - +2,125.3
     - swoff -1.3; two-pass diagnostic: overflow 9 / 4 / 656
     - 25,979
     - 78.1%
     - same
   * - t13c
     - as t8
     - top clock tree of t13
     - -55.5
     - -401
     - +2,086.7
     - hold -14.0 ps after 6,462 buffers; slices' registers +14 ps late at SS, +19 ps at FF
     - 33,422
     - 78.5%
     - same
   * - t13n
     - as t8
     - top global route of t13c with no repair, then detailed routing, stopped in its second pass
     - -381.8
     - -103,465
     - +1,525.2
     - hold -79.2 ps func, -66.1 ps shift; overflow 0 after 15 extra passes; 19,362 markers after the first routing pass
     - 33,422
     - 78.5%
     - same
   * - t14
     - as t8
     - top global route of t13c with resistance-aware layer assignment, no repair; detailed routing, fill, GDS
     - -104.7 global routes, -422.8 routed
     - -11,590 global routes, -73,041 routed
     - +1,357.8 global routes
     - hold -19.2 ps func and -18.3 ps shift on the global routes, -41.8 ps routed; overflow 0; 15 router markers after 20 passes
     - 33,422
     - 78.5%
     - `Top layer assignment on the global routes <2026-12-21-top-layer-assignment.rst>`_, `Top detailed routing and first sign-off run <2026-12-21-top-signoff.rst>`_
   * - g1
     - as e1
     - slice global route and repair of e1's tree with resistance-aware layer assignment (trial)
     - -15.5
     - -145
     - +2,344.5
     - hold +6.5 ps; not adopted
     - 28,723
     - 53.5%
     - same
   * - t15
     - as t8
     - top global route of t13c, resistance-aware, with repair and a second global route (trial)
     - -78.7
     - -2,267
     - +1,138.8
     - hold -13.8 ps func, -13.3 ps shift; overflow 0 after 27 extra passes
     - 35,345
     - 78.7%
     - `Top layer assignment on the global routes <2026-12-21-top-layer-assignment.rst>`_
   * - s14
     - d91b4d3 with a two-entry output stage before the packet buffer port (trial)
     - slice placed, tree, global route; the second global route after repair stopped (GRT-0232)
     - +1.4 placed, +11.1 tree, -228.7 global routes
     - 0 placed, 0 tree, -6,772 global routes
     - +2,543.6 placed
     - hold -90.4 ps on the global routes, after 79 extra passes; not adopted
     - 29,687 placed, 32,082 tree (30,825 synthesized)
     - 54.8% placed, 56.6% tree
     - `Slice output stage for the packet buffer port (trial s14, not adopted) <2026-12-21-slice-output-stage.rst>`_
   * - s15
     - d91b4d3
     - slice placed again on a new machine
     - -3.5
     - -25
     - +2,532.8
     - \-
     - 26,207 (27,432 synthesized)
     - 51.7%
     - `Slice rebuilt from RTL (runs s15 to e2) <2026-12-21-slice-rebuild.rst>`_
   * - c5
     - as s15
     - slice clock tree, leaf clusters of 16 within 30 um
     - -12.9
     - -323
     - +2,375.4
     - hold +7.0 ps
     - 28,532
     - 53.4%
     - same
   * - g5
     - as s15
     - slice global route, repair with a slew margin of 20%, routed again
     - -29.6
     - -1,259
     - +2,320.8
     - hold +1.6 ps; overflow 0
     - 28,938
     - 53.6%
     - same
   * - r4
     - as s15
     - slice detailed route, six passes in 62 minutes
     - -35.3 extracted
     - -2,989 extracted
     - \-
     - hold -4.2 ps; markers 13,537, 3,335, 2,777, 187, 10, 0
     - 28,938
     - 53.6%
     - same
   * - e2
     - as s15
     - slice routed ECO on run r4, GDS and a whole ``signoff`` run (SIGNOFF OPEN, 24 checks pass)
     - -42.3 flow, -43.7 signoff
     - -3,541 flow
     - +2,312.3 flow
     - hold +5.6 ps; markers 0 after six passes
     - 29,053
     - 53.7%
     - same
   * - t16
     - as t8, fan-out limit of 24 in the top's repair, V6 and V7 grid cuts on an 80 nm pitch
     - top placed, tree and global route on the tree-stage views of run c5 (trial)
     - +1.3 placed, -27.6 tree, -38.7 global routes
     - -10,945 tree, -12,020 global routes
     - +1,032.8 global routes
     - hold -56.8 ps func, -49.6 ps shift on the global routes; overflow 0 (35 minutes)
     - 26,356 placed, 37,659 tree
     - 78.7%
     - `Top fan-out limit and grid vias (trial t16) <2026-12-21-top-fanout.rst>`_
   * - t17
     - as t16
     - repair on t16's global routes (trial), stopped before its second global route ended
     - -24.9 after the setup repair, before routing again
     - -96
     - \-
     - 580 buffers removed, 2,914 cells resized
     - \-
     - \-
     - same
   * - t18
     - as t16
     - top placed, tree and global route on the views of the routed slice of run e2
     - -11.9 placed, -36.6 tree, -42.9 global routes
     - -12 placed, -5,114 tree, -2,140 global routes
     - +2,107.3 tree, +684.0 global routes
     - hold -26.3 ps func, -12.9 ps shift after the tree (8,330 hold buffers); -27.1 ps func, -29.2 ps shift on the global routes; overflow 0 after 16 extra passes
     - 26,356 placed, 35,754 tree
     - 78.6%
     - `Top fan-out limit and grid vias (trial t16) <2026-12-21-top-fanout.rst>`_
   * - b1
     - d91b4d3 with the beat entries, both loaded in reset
     - slice placed, tree and global route (trial)
     - -2.0 placed, -7.7 tree, -26.6 global routes
     - -7 placed, -17 tree, -2,887 global routes
     - \-
     - hold -0.2 ps on the global routes; worst path ``rst_n`` into the entries' enables
     - 27,020 placed, 29,752 global routes
     - 52.8% placed, 55.0% global routes
     - `Slice beat store with two fixed entries (trials b1 to b3) <2026-12-21-slice-beat-entries.rst>`_
   * - b3
     - d91b4d3 with the beat entries, enables from registers
     - slice placed, tree and global route (trial)
     - +0.3 placed, -3.3 tree, -83.9 global routes (one output net; next -13.7)
     - 0 placed, -4 tree, -181 global routes
     - +2,350.1 global routes
     - hold +1.9 ps; 17 endpoints short on the global routes, 16 of them ``pbw_data``
     - 26,749 placed, 29,320 global routes
     - 52.6% placed, 54.6% global routes
     - same
   * - t18
     - as t16
     - top detailed route on t18's global routes, 20 passes on 12 threads
     - \-
     - \-
     - \-
     - 196 markers after 20 passes in 6 h 21 min (149 M3 shorts against a supply, 47 spacing), 193 of them in the strip between x 300 and 500 um
     - 35,754
     - 78.6%
     - `Top routed on the rebuilt slice (run t18) <2026-12-21-top-route-t18.rst>`_
   * - t18
     - as t16
     - whole ``signoff`` run of the routed top (2 h 11 min on 7 threads)
     - -219.8 func, -216.3 swoff (sign-off, SS)
     - \-
     - \-
     - SIGNOFF FAIL: routing (196 markers, 144 shorts), IR drop (VDD_AO 56.2%, VSS 17.7%, VDD_SW 3.5%), port skew 94.6 ps, record; lvs, slack, electrical and levels open; drc passes. Flat timing fails (-366.1 ps setup, -46.4 ps hold)
     - 35,754
     - 78.6%
     - `Top sign-off of run t18, and the grid and floorplan trials after it <2026-12-22-top-signoff-t18.rst>`_
   * - b4a
     - c9c1314, receive inputs with a hold budget of -50 ps
     - slice placed and tree, stopped at its global route
     - -3.3 placed, -21.8 tree
     - -11 placed, -205 tree
     - \-
     - 2,841 hold buffers for 1,357 endpoints at the tree; the budget was withdrawn
     - 26,879 placed, 30,296 tree
     - 52.7% placed, 55.1% tree
     - `Slice beat store built to GDS (run b4) <2026-12-22-slice-beat-entries-built.rst>`_
   * - b4
     - dd644b1 (beat store with fixed entries)
     - slice to GDS and whole ``signoff`` run
     - +0.3 placed, -83.9 global routes, -61.8 routed, -35.3 after the ECO; sign-off -27.8 and output -33.2
     - -246 after the ECO
     - +2,350.9 after the ECO
     - SIGNOFF OPEN: slack, clock-pin slew 72.0 ps on 16 pins, slew 335.9 ps on 1 pin; 0 markers, DRC, LVS and IR drop (0.164%) pass
     - 26,749 placed, 29,533 routed
     - 52.6% placed, 54.8% routed
     - same
   * - t19
     - as t16
     - top placed, tree and global route with repair (trial, views of e2)
     - +2.0 placed, -48.5 tree, -47.3 global routes
     - 0 placed, -385 tree, -992 global routes
     - +2,032.4 tree
     - hold -25.2 ps after the tree (6,319 hold buffers), -18.5 ps on the global routes (1,609 more); overflow 0
     - 24,127 placed, 31,437 tree, 34,285 global routes
     - 78.0% placed, 78.7% global routes
     - `Top sign-off of run t18, and the grid and floorplan trials after it <2026-12-22-top-signoff-t18.rst>`_
   * - t20, t21a
     - as t16
     - top floorplan and placement with the always-on columns (trials)
     - \-
     - \-
     - \-
     - probe of the placed top's own cells at activity 0.25: VDD_AO 4.7% (columns reaching 4 um) and 3.8% (8 um) against 69.0% in t19; VSS 1.7% (t20)
     - \-
     - \-
     - same
   * - t21
     - as t16
     - top placed, tree and global route with repair on the views of slice run b4, all the grid and floorplan changes of t19 to t21a; its detailed route was lost with its machine
     - +1.4 placed, -25.0 tree, -27.3 global routes
     - -373.3 global routes
     - \-
     - hold -29.3 ps after the tree (1,334 hold buffers), -14.3 ps func and -15.2 ps shift on the global routes (1,295 more); overflow 0
     - 24,103 placed, 30,454 tree, 33,171 global routes
     - 78.7% global routes
     - same
   * - x1
     - dd644b1
     - slice ECO on b4's routed database: only changed nets routed again, edits for each miss of b4's sign-off; whole ``signoff`` run
     - -20.2 ECO's extraction, -38.0 flow report; sign-off -0.7 and output -18.0
     - -20.9 ECO's extraction, -390.9 flow report
     - +2,351.2
     - hold +6.8 ps; markers 0 after six passes (949 of 30,275 nets); clock-pin slew and slew pass; SIGNOFF FAIL only on the two emptied pending rows, slack open
     - 29,538
     - 54.8%
     - `Slice of run b4 and top of run t21 rebuilt on a new machine <2026-12-22-slice-rebuilt-new-machine.rst>`_
   * - x2
     - dd644b1
     - slice ECO as x1, with the output buffer of ``pbw_data[187]`` moved to the middle of its wire and one gate on SLVT; whole ``signoff`` run
     - sign-off +1.0
     - sign-off 0
     - +2,351.1
     - hold +6.8 ps; markers 0 after six passes (954 of 30,275 nets); SIGNOFF PASS, 27 checks
     - 29,538
     - 54.8%
     - `Slice ECO trial x2 <2026-12-22-slice-eco-x2.rst>`_
   * - t23
     - as t16
     - ``make signoff`` at 8fe4e51: slice x1 again, top from RTL to GDS on its views, whole ``signoff`` at both levels with ``--record`` and the own scripts
     - -22.1 placed, -6.7 tree, -35.7 global routes, -103.7 routed; sign-off -103.7 (swoff -94.0)
     - -1,225.1 global routes, -4,172.3 routed
     - +1,943.9 routed
     - hold -28.3 ps at FF at sign-off (770 endpoints); 0 markers after 9 passes (66 min on 12 threads); DRC 300 M5.AUX.3; IR drop 5.19% VDD_AO, 4.26% VSS, 3.62% VDD_SW; port skew 67.6 ps; SIGNOFF FAIL (slice SIGNOFF OPEN)
     - 24,386 placed, 29,691 tree, 31,574 routed
     - 78.6%
     - `make signoff and top run t23 <2026-12-22-make-signoff-t23.rst>`_
   * - t23e
     - as t16
     - top ECO with repair on a copy of t23's routed database; detailed route stopped in its first pass
     - -61.5 ECO's extraction before routing
     - -508.8 ECO's extraction
     - \-
     - hold -25.9 ps after 1,560 hold buffers; 4,112 of 39,428 nets to route
     - 31,574 and 1,670 buffers added (110 for slew, 1,560 for hold)
     - \-
     - `make signoff and top run t23 <2026-12-22-make-signoff-t23.rst>`_
   * - t23s
     - as t16
     - top ECO's port-register links on a copy of t23's routed database, then repair; not routed
     - -127.1 with the links, -39.1 after repair (ECO's extraction)
     - -499.1 ECO's extraction
     - \-
     - hold -25.9 ps (receive inputs) after 1,844 hold buffers; port registers -31.3 to +1.6 ps of the mean at SS, from -73.7 to +14.5
     - 28 links added
     - \-
     - `Top port registers and receive hold on routed clocks <2026-12-23-top-port-clock.rst>`_
   * - x3a
     - as x2
     - slice from the floorplan with a receive hold budget of -50 ps, 4 threads, ECO edits of x2; whole ``signoff``
     - placed -3.3, tree -21.8, global routes -45.0; sign-off -10.5 (output -21.9)
     - \-
     - +2,314.7 global routes
     - hold -3.2 ps at FF; clock-pin slew 94.8 ps at TT; SIGNOFF FAIL (slack, clocks)
     - 26,879 placed, 30,296 tree, 31,141 routed
     - 55.6%
     - `Slice receive hold budget <2026-12-23-slice-receive-hold.rst>`_
   * - x3b
     - as x2
     - as x3a on 8 threads (same placement, another tree and routes)
     - sign-off -38.0 (output -22.7)
     - \-
     - \-
     - hold -4.4 ps at FF; clock-pin slew 104.4 ps at TT; 14 slew pins at FF
     - 31,186 routed
     - 55.6%
     - `Slice receive hold budget <2026-12-23-slice-receive-hold.rst>`_
   * - x3c
     - as x2
     - x3b's ECO again without the edit of clock leaf 8
     - sign-off -38.7 (output -22.7)
     - \-
     - \-
     - hold -0.6 ps at FF; clock-pin slew 92.7 ps at TT (leaf 9 with the binding SRAM); 15 slew pins at FF; SIGNOFF FAIL (slack, clocks, electrical)
     - 31,185 routed
     - 55.6%
     - `Slice receive hold budget <2026-12-23-slice-receive-hold.rst>`_
   * - t24
     - as t16
     - ``make signoff`` at c477b6d on 11 threads: slice x2, top from its floorplan with port buffers on slice-driven ports, the M5 pad rectangles, repair on the extracted routes and the port-register links; stopped in its ECO's detailed route after three restarts on pins without access
     - +4.2 placed, -1.7 tree, -17.3 global routes, -76.2 routed (flow's extraction)
     - -80.6 global routes, -1,605.6 routed
     - +1,054.3 global routes
     - hold -34.3 ps routed; 0 markers after 14 passes (131 min); ECO: 12 links, 5,953 of 43,500 nets to route, three DRT-1231 restarts (16,718, 8,466, 17,619, 9,350 markers)
     - 25,284 placed, 31,647 tree, 34,510 global routes
     - 78.7%
     - `make signoff, run t24 <2026-12-23-make-signoff-t24.rst>`_
   * - x3d
     - as x2
     - x3c with each SRAM's leaf split by query (4 leaves)
     - sign-off -39.8 (output -32.6)
     - \-
     - \-
     - hold -6.7 ps at FF; clock-pin slew 60.2 ps on 1 pin; port skew 42.0 ps on 1 register; 11 slew pins at FF; SIGNOFF FAIL (slack, clocks, electrical, record)
     - 31,190 routed
     - 55.6%
     - `Slice receive hold budget <2026-12-23-slice-receive-hold.rst>`_
   * - t24e
     - as t16
     - t24's ECO again at 4ad4b87 on 11 threads, every signal net routed again after the repair; the repair read the bus legs without parasitics (naming fault)
     - -229.6 routed (flow's extraction; nb_in to u_nb_pipe.stage1 through hold buffers on a leg)
     - -3,526.0 routed
     - +1,523.5 routed
     - hold -28.4 ps; 0 markers after the ECO's whole route (71 min, no DRT-1231 stop)
     - 37,311 routed
     - 78.9%
     - `make signoff, run t24 <2026-12-23-make-signoff-t24.rst>`_
   * - x3e
     - as x2
     - x3's routes, ECO with each SRAM on its own clock buffer, twins for buffers of over 48 loads, buffer moves from 50 um; one round
     - -33.6 routed (flow's extraction, equal to sign-off's on this layout); output -0.3
     - -115.8
     - \-
     - hold -0.8 ps at FF; stage stopped at its end on a script edited during the run
     - 383 cells changed
     - \-
     - `Slice receive hold budget <2026-12-23-slice-receive-hold.rst>`_
   * - x3e2
     - as x2
     - x3e with two ECO rounds
     - stopped in round 2 (RSZ-0074 in setup repair)
     - \-
     - \-
     - \-
     - \-
     - \-
     - same
   * - x3e3
     - as x2
     - x3e2 with a stopped setup repair reported (FLW-0066); whole ``signoff``
     - sign-off -9.6 (output -1.1)
     - -10.7 with the output
     - \-
     - hold +8.1 ps at FF; clocks pass; 12 slew pins at SS (325.6 ps); SIGNOFF FAIL (slack, electrical, record)
     - 31,218 routed
     - 55.7%
     - same
   * - t24r
     - as t16
     - t24's routes without the ECO, finished and signed off in full on 4 threads; slice x2 with no run of its own in that folder, so no slice power
     - sign-off -76.2 (output -37.9 at nb_out[75]); swoff -67.1
     - -1,541 sign-off
     - passes
     - hold -24.6 ps at FF (46 endpoints); DRC passes; port skew 45.1 ps at SS; 361 slew pins; 7 ports without a buffer; IR VDD_AO 5.89% without slice power; SIGNOFF FAIL
     - 34,510 routed
     - 78.7%
     - `make signoff, run t24 <2026-12-23-make-signoff-t24.rst>`_
   * - x3e4
     - as x2
     - x3e3 with a third ECO round (setup repair stopped on RSZ-0074 again; 7 buffer moves, 2 repeaters)
     - -13.3 routed (flow's extraction; pbw_data[217]); sign-off -6.8 (output -8.6)
     - -15.9 sign-off with the outputs
     - \-
     - hold +8.0 ps; slew over the limit at FF only (7 pins, 322.2 ps); SIGNOFF FAIL (slack, electrical)
     - 11 cells changed in round 3
     - \-
     - `Slice receive hold budget <2026-12-23-slice-receive-hold.rst>`_
   * - x3f
     - as x2
     - x3e3 again in the main build folder at 5903855 (two ECO rounds), 4 threads; whole ``signoff``
     - sign-off -9.6 (output -1.1)
     - -10.7 with the output
     - \-
     - hold +8.1 ps at FF; clocks, DRC, LVS, IR pass; 12 slew pins at SS; SIGNOFF FAIL (slack, electrical, record)
     - 31,218 routed
     - 55.7%
     - `Slice receive hold budget <2026-12-23-slice-receive-hold.rst>`_
   * - t25
     - as t16
     - top of 5bd92bc on run x3f's views, 11 threads, through the clock tree (stopped there by plan)
     - +4.1 placed, -1.8 tree
     - -7.2 tree
     - +2,123.3 tree
     - hold -9.3 ps after the tree (t24: -23.9)
     - 25,195 placed, 26,992 tree
     - 78.2%
     - `Top run t25 on the slice of x3 <2026-12-23-top-t25-on-x3.rst>`_
   * - t25g
     - as t16
     - t25 on to the global route at 1abfab9, 11 threads, stopped as detailed routing began
     - -40.6 grt (bus legs)
     - -637.0 grt
     - +1,165.2 grt
     - hold -2.4 ps; no overflow (14 extra iterations, twice)
     - 28,538 grt
     - 78.5%
     - `Top run t25 on the slice of x3 <2026-12-23-top-t25-on-x3.rst>`_
   * - x5
     - 86a8c46
     - slice from an empty build folder, 4 threads, to GDS with the ECO's two rounds; whole ``signoff``
     - +7.4 sign-off (+11.3 placed, -27.8 grt, -98.6 after ECO round 1)
     - 0
     - \-
     - hold +6.9 ps at sign-off; 0 router markers; slack, electrical, DRC, LVS, IR pass; 54.1 mW
     - 25,649 placed, 29,976 routed
     - 51.2% placed, 54.0% routed
     - `Slice run x5 <2026-12-23-slice-x5.rst>`_
   * - i0 to i4
     - 86a8c46
     - top placed on x5's early views, 4 threads, grid trials with OpenROAD's grid analysis at 54.6 mW a slice (estimates)
     - as placed (25,600 cells)
     - \-
     - \-
     - worst static drop VDD_AO 24.8 to 16.1 mV, VDD_SW 25.8 to 16.8 mV, VSS 29.7 to 15.6 mV (i0 to i4); global route of i0 and i3 without overflow
     - 25,600 placed
     - 78.2%
     - `Top grid and static IR <2026-12-23-top-ir-grid.rst>`_
   * - tb1, tb2
     - 86a8c46 and the bus's six cells a bit
     - top on x5's early views, 4 threads, through the tree; tb2's global route stopped after its first route
     - west leg +61.2 tree, -36.2 first global route (tb2)
     - \-
     - \-
     - west leg hold +5.6 ps at FF after the tree (tb1: -17.3 ps); bus slew at most 168 ps on estimates
     - 25,391 placed, 28,001 tree (tb2)
     - 78.4%
     - `Neighbour bus on its own repeaters <2026-12-23-bus-repeaters.rst>`_
   * - t26
     - 17345ca
     - top on x5's early views with the group stage, the bus's six cells a bit and the new grid, 11 threads, through the global route
     - -17.8 placed, -17.2 tree, -32.2 grt
     - -350.6 grt
     - +1,432.1 grt
     - hold -24.1 ps grt; no overflow; slices' registers +27 ps late at FF; 823 slew and 1,681 hold buffers on the global routes; 205 slew pins, up to 792 ps on the bus's middle leg
     - 25,391 placed, 28,001 tree, 30,544 grt
     - 78.4%
     - `Top run t26 on the slice's early views <2026-12-23-top-t26.rst>`_
   * - x6
     - 24cc749 to bdf4af5
     - slice from an empty build folder, 4 threads, to GDS; ECO again with threshold swaps; whole ``signoff``
     - +12.0 sign-off (-2.4 placed, -35.6 grt, -32.5 after the first ECO)
     - 0
     - \-
     - hold +3.1 ps at sign-off; 0 router markers; every sign-off check passes; 54.2 mW, IR 0.20%
     - 25,583 placed, 30,060 routed
     - 51.3% placed, 54.2% routed
     - `Slice run x6 <2026-12-24-slice-x6.rst>`_
   * - t27
     - 327eee4
     - top on x6's early views, 11 threads, to GDS (detailed route killed twice for memory, then run alone); ECO on x6's final views
     - +0.2 placed, -8.4 tree, -30.0 grt, -80.9 routed, -298.5 after the ECO
     - -230.6 grt, -2,051.0 routed, -2,373.2 after the ECO
     - +1,483.8 grt, +1,502.5 after the ECO
     - hold -18.0 ps grt, -16.7 ps routed, -29.1 ps after the ECO; no overflow; 232 slew pins on the global routes, 223 after the ECO (up to 596 ps over, on the bus); 1 router marker, none after the ECO
     - 25,319 placed, 27,191 tree, 29,483 grt, 30,036 after the ECO
     - 78.5%
     - `Top run t27 on the slice of x6 <2026-12-24-top-t27.rst>`_
   * - t27c
     - 327eee4, ECO at 6618d6b
     - new ECO of t27's routes, 11 threads: round 1 routes every net again; round 2 (ffd7ee3 to 052d466) stopped in its route for time; finish and GDS of round 1 on 14 threads
     - -55.5 after the ECO
     - -666.8 after the ECO
     - +1,847.9 after the ECO
     - hold -23.0 ps (flow's constraints, scan paths timed); 243 slew pins at SS (up to 288.3 ps over); no router marker
     - 29,522 after the ECO
     - 78.5%
     - `Top ECO t27c on run t27's routes <2026-12-24-top-t27c.rst>`_
   * - i5 to i11
     - 327eee4, grid at 89d4da7
     - t27's finished database with its grid built again, OpenROAD's grid analysis at t27's sign-off power (estimates); the top of 89d4da7 placed, given its tree and globally routed once on 4 threads
     - as t27 (+0.2 placed, -8.4 tree)
     - \-
     - \-
     - worst drop VDD_AO / VDD_SW / VSS 3.93 / 2.49 / 2.24% (t27's grid) to 1.64 / 1.70 / 1.63% (i11); no overflow on the new grid
     - 25,319 placed, 27,191 tree
     - 78.1%
     - `Top power grid on run t27 <2026-12-24-top-ir-grid-i5.rst>`_
   * - x7
     - bdf4af5, ECO at dbb5b66
     - ECO of x6's routes again, 4 threads, constraints read after the extraction; whole ``signoff``
     - +9.4 sign-off (-32.8 at the ECO's start, 0.0 after its swaps)
     - 0
     - \-
     - hold -6.2 ps at FF at sign-off (2 endpoints, after 109 SLVT swaps); every other check passes
     - 30,185 routed
     - 54.2% routed
     - `Slice runs x7 and x8 <2026-12-25-slice-x7.rst>`_
   * - x8
     - bdf4af5, flow at 72fe18c to cd4b5b5
     - slice from x6's tree, 4 threads: global route, route, ECO (its threshold swaps by hand after cd4b5b5), finish; whole ``signoff``
     - -12.0 grt, -58.0 routed, +5.6 sign-off
     - -65.2 grt, -439.8 routed
     - \-
     - hold +3.9 ps grt, -0.6 ps routed, +0.4 ps at sign-off; 391 hold buffers on the global routes; 3 router markers after the ECO; sign-off fails on one disconnected hold buffer
     - 30,085 grt, 30,208 routed
     - 54.3% routed
     - `Slice runs x7 and x8 <2026-12-25-slice-x7.rst>`_
   * - t28
     - HEAD (ad42324 to 959d0ba)
     - top from synthesis on the new grid, 11 threads; global route stage started again at 72fe18c; ECO round 1 from the global routes on x7's final views
     - +0.2 placed, -7.5 tree, -32.2 grt, -374.8 on the ECO's global routes
     - -22.6 tree, -368.3 grt
     - +1,641.4 grt
     - hold +5.0 ps tree, -12.6 ps grt; no overflow; 120 slew pins on the global routes; 126 hold buffers (1,549 in the old order); the ECO's whole route at 197 markers after 14 passes
     - 25,319 placed, 27,191 tree, 28,225 grt
     - 78.4%
     - `Top run t28 on the new grid <2026-12-25-top-t28.rst>`_

Stage wall times
----------------

Wall time of each stage as the flow's stage script printed it. The slice and the top ran
side by side in x5 and t26 (4 and 11 threads), and t26's placement and tree also shared the
machine with two four-thread top trials, so those stages are slower than t25's.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 9 9 9 9 11 11 10 8

   * - Run
     - Level
     - Threads
     - Synthesis
     - Floorplan
     - Place
     - Tree
     - Global route
     - Detailed route
     - ECO
     - Finish
   * - x5
     - slice
     - 4
     - 110 s
     - 56 s
     - 360 s
     - 217 s
     - 492 s
     - 107 min
     - 93 min
     - 132 s
   * - t23
     - top
     - 12
     - \-
     - 185 s
     - 188 s
     - 349 s
     - 56 min
     - 66 min
     - 112 s (no repair)
     - 342 s
   * - t24
     - top
     - 11
     - \-
     - 183 s
     - 177 s
     - 377 s
     - 78 min
     - 131 min
     - stopped after 105 min
     - \-
   * - t25
     - top
     - 11
     - \-
     - 181 s
     - 171 s
     - 326 s
     - 45 min
     - \-
     - \-
     - \-
   * - t26
     - top
     - 11
     - 49 s
     - 282 s
     - 345 s
     - 786 s
     - 95 min
     - \-
     - \-
     - \-
   * - x6
     - slice
     - 4
     - 55 s
     - 34 s
     - 239 s
     - 151 s
     - 220 s
     - 48 min
     - 47 min, then 54 min with the swaps
     - 88 s
   * - t27
     - top
     - 11
     - 22 s
     - 207 s
     - 182 s
     - 405 s
     - 54 min
     - 74 min (killed twice beside slice runs)
     - 82 min
     - 329 s
   * - t27c
     - top
     - 11
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - round 1 91 min; round 2's route stopped after 20 min
     - 319 s on 14
   * - x7
     - slice
     - 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 55 min with the swaps
     - 69 s
   * - x8
     - slice
     - 4
     - \-
     - \-
     - \-
     - \-
     - 207 s
     - 51 min
     - see the record
     - \-
   * - t28
     - top
     - 11
     - 27 s
     - 383 s
     - 188 s
     - about 500 s
     - 32 min
     - none (the ECO routes)
     - round 1 over 2.5 hours, see the record
     - \-

Runs x6 and t27 ran on a machine about three times faster than x5's, so their times are
not comparable with the rows above them. x6 took 114 minutes from synthesis to GDS, and its
whole ``signoff`` run 19 minutes. On the same machine the top's whole ``signoff`` run took 54 minutes on 14 threads (t27). The slice's whole ``signoff`` run takes about 30 minutes on 4 threads (x5) and the top's
took 38 minutes on 12 (t23). The longest stages are the detailed routes and the ECO's
routes. In x5 the first three passes of the slice's route took 24 to 30 minutes each on 4
threads, and each ECO round's route of a few hundred nets took 17 minutes for its first
pass. With the top placed and routed on the slice's early views beside the slice, one
``make signoff`` takes about the slice's 3.7 hours to its GDS, then the top's ECO (71 to
105 minutes in t24), its finish, the top's sign-off and the project's own scripts, about
6.5 to 7 hours in all, against the aim of six. That is an estimate from these stages, since
no such run has been made yet, and the slice's route and ECO are where it must be cut.
