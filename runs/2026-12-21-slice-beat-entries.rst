Slice beat store with two fixed entries (trials b1 to b3)
=========================================================

The slice's sign-off run e2 misses setup by 43.7 ps from ``pbw_ready`` into the head
register of the beat store (215 endpoints). The head's 293 flops load when the buffer and
the window have both taken the beat, so their enable waits for ``pbw_ready`` from the north
edge and for ``take`` (from ``rx_tvalid``) from the south edge, and its buffer tree spans
the slice. The output stage of trial s14 took ``pbw_ready`` off that enable but added 580
flops and 3,393 cells, and its global route failed.

Change
------

The beat store keeps its two entries, but a beat no longer moves from the skid register to
the head. It is written into the entry at a write pointer and stays there, and the entry
at the read pointer drives ``pbw_*`` and the window's beat through a 2:1 multiplexer.
``pbw_ready`` now reaches only the read pointer and the valid flags. The read pointer is
kept in eight copies, each selecting 37 of the 293 bits. In trial b3 the entry at the write
pointer loads the port on every cycle in which it is free, so its enable comes from the
write pointer and the full flag alone, and neither ``rx_tvalid`` nor ``rst_n`` reaches the
data bits. Entry 0, the head after reset, loads while the slice is held in reset, so
``pbw_data`` is known before the first beat, as before. The ports, the cycle behaviour and
``rx_tready`` are unchanged. The multiplexer replaces the head's input multiplexer, so the
cell count stays about the same.

The change is kept as ``2026-12-21-slice-beat-entries.patch`` beside this record (made with
``git diff`` from d91b4d3, RTL, specification and the slice's clock-gate exclusion), and is
not yet in the RTL on the main line: the slice and top builds of this round (e2, t18) are
from the frozen RTL.

Three trials
------------

Each trial ran synthesis, placement, the clock tree and the global route of the slice with
the flow as committed, on three threads, in a build folder of its own.

Trial b1 loaded both entries while ``rst_n`` was low, as the head did before. That brought
the late ``rst_n`` input (420 ps) to the enables of all 586 entry flops, and it was the
worst path on the global routes::

  420.0  706.6 v input external delay
  121.9 1002.8 v place4506/Y (BUFx16f_ASAP7_75t_SL)     56 loads
   22.3 1082.0 v _40712_/Y (AO21x1_ASAP7_75t_SL)
  -26.6   slack (VIOLATED)   u_buf.entry[475]$_DFF_P_/D

Trial b2 took that load from a register of the reset and was stopped at its global route.
Its synthesis mapped 553 cells more than b1's and its placement was worse (-8.8 ps against
-2.0 ps), which shows the spread between two syntheses of nearly equal RTL. Trial b3 drops
``take`` from the enables.

.. list-table::
   :header-rows: 1

   * - Stage (flow, SS)
     - Frozen RTL (runs s15, c5, g5)
     - b1
     - b3
   * - Synthesized cells
     - 27,432
     - 28,343
     - 28,329
   * - Placed: cells, utilization, setup WNS / TNS (ps)
     - 26,207, 51.7%, -3.5 / -25
     - 27,020, 52.8%, -2.0 / -7
     - 26,749, 52.6%, +0.3 / 0
   * - After the tree: cells, utilization, setup WNS / TNS, hold (ps)
     - 28,532, 53.4%, -12.9 / -323, +7.0
     - 29,397, 54.7%, -7.7 / -17, +6.0
     - 28,935, 54.4%, -3.3 / -4, +6.3
   * - Global route: cells, utilization, setup WNS / TNS, hold (ps)
     - 28,938, 53.6%, -29.6 / -1,259, +1.6
     - 29,752, 55.0%, -26.6 / -2,887, -0.2
     - 29,320, 54.6%, -83.9 / -181, +1.9
   * - Global route stage time on three threads (baseline on eight)
     - 71 minutes
     - 28 minutes
     - 5.5 minutes

On b3's global routes the ``pbw_ready`` paths have 4.7 ps to spare, and ``rx_tvalid`` is no
longer among the worst. The repair found 95 endpoints short, took the worst from -37.9 ps to
-15.8 ps in seconds, and the second global route then left 17 endpoints short: 16 buffer-write
outputs and ``desc_ready`` into the packet counter (-9.5 ps, the path that run h3 also
showed). One output net came out of the second route with a detour, 162.7 ps from its port
buffer to the pin::

  282.0  282.0   clock network delay (propagated)
   72.1  354.2 ^ u_buf.read_pointer[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   34.5  388.7 ^ place4034/Y (BUFx10_ASAP7_75t_SL)     25 loads
   21.1  504.1 v _38829_/Y (OA21x2_ASAP7_75t_SL)
  162.7  697.3 v output4772/Y (BUFx12f_ASAP7_75t_SL)
  -83.9   slack (VIOLATED)   pbw_data[5]

The next worst output is -13.7 ps. The critical path has moved from the 440 ps input budget
of ``pbw_ready`` to the 480 ps output budget of ``pbw_data``: the read pointer's copy, one
or two buffers, the multiplexer, and the wire to the north edge.

Checks
------

The slice bench passed with each trial's RTL (14 of 14 runs, 4.0 cycles a packet, latency
16 cycles), and the four-state simulations passed with b3's. On b3's RTL, ``signoff run
signoff/ifd_slice.toml --only lock,design,bench,coverage,mutants`` passed: 100% of lines
and 99.5% of branches, 29 of 30 mutants and 18 of 20 control mutants caught. Its three
survivors lie in the receive stage's spacing counter and the configuration handler, not in
the beat store. Nothing of b3 was routed in detail, so the figures above are the flow's
estimates on global routes.

Next
----

Apply the patch on the main line, rebuild the slice to GDS and sign it off, then write its
views and build the top on them. The pbw_data[5] detour is for the repair on extracted
routes. If the outputs stay short after routing, more copies of the read pointer, or a
placement region that keeps the entries near the north edge, are the next steps.
