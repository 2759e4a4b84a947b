Slice beat store built to GDS (run b4)
======================================

The beat store with two fixed entries (record Slice beat store with two fixed entries,
trial b3) is now in the RTL, with the reason given there: the slice of run e2 missed setup
by 43.7 ps from ``pbw_ready`` into the head register. Run b4 builds the slice from it to GDS
with ``make finish BLOCK=ifd_slice THREADS=8``, and is the slice of the hand-off views and of
the top from run t21 on.

A hold budget on the receive inputs, tried and withdrawn
--------------------------------------------------------

The first build of b4 also gave the slice's receive inputs a minimum input delay of -50 ps,
so that the hold delay that the top adds at the slices' receive inputs (8,330 hold buffers
in run t18) would be added inside the slice. Its tree stage read::

  [INFO RSZ-0046] Found 1357 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2841 hold buffers.

Each receive bit reaches both beat entries and the configuration handler, so the slice
needed 2,841 buffers, about 22,700 over eight slices, against the top's 8,330. The build was
stopped at its global route and the budget went back to 0 (commit dd644b1).

Run b4
------

Synthesis, placement, the tree and the global route gave the same figures as trial b3, cell
for cell. Detailed routing took 65 minutes on 8 threads (markers 13,990, 3,508, 2,753, 182,
4 and 0). The ECO stage found -61.8 ps (TNS -511 ps) on the extracted routes, resized or
added 347 cells, routed every net again in 63 minutes and read -35.3 ps (TNS -246 ps).

.. list-table::
   :header-rows: 1

   * - Flow, SS
     - Run e2 (frozen RTL)
     - Run b4
   * - Placed: cells, utilization, setup (ps)
     - 26,207, 51.7%, -3.5
     - 26,749, 52.6%, +0.3
   * - Routed after the ECO: cells, setup WNS / TNS (ps)
     - 29,053, see its record
     - 29,533, -35.3 / -246
   * - ``signoff``: setup (ps), endpoints
     - -43.7 (``pbw_ready`` to the head), 215
     - -27.8 (``u_outer.res[123]`` to ``u_inner.s1_copy_bits[119]``), 4
   * - ``signoff``: output setup (ps), endpoints
     - -7.6, 2
     - -33.2 (``read_pointer[2]`` to ``pbw_data[47]``), 16
   * - ``signoff``: slew over 320 ps
     - 11 pins at FF
     - 1 pin at SS, 335.9 ps at ``_43326_/A``

The ``pbw_ready`` paths no longer miss. The worst paths now run from a copy of the read
pointer through its buffers and the 2:1 multiplexer to the ``pbw_data`` outputs on the north
edge, and the ECO's new routes gave back part of what the repair had won, as in run e2.
More copies of the read pointer, or the entries kept near the north edge, are the next
steps for the outputs.

Sign-off
--------

``signoff run signoff/ifd_slice.toml -j 7 --record`` took 19 minutes and ended
``SIGNOFF OPEN``: 24 checks pass and slack, clocks and electrical are open::

  fail output_setup/func/SS: -0.033217 ns (at least 0), u_buf.read_pointer[2]$_DFF_P_/QN to pbw_data[47]; 16 of 425 endpoints miss
  fail setup/func/SS: -0.027787 ns (at least 0), u_outer.res[123]$_DFF_P_/QN to u_inner.s1_copy_bits[119]$_DFF_P_/D; 4 of 8515 endpoints miss
  fail slew/func/TT: 72.045 ps (at most 60), u_inner.s1_copy_bits[52]$_DFF_P_/CLK; 16 of 3955 pins over
  fail slew/func/SS: 1 pins over; worst _43326_/A 0.3359 ns (at most 0.32)

Static IR drop is 0.164% on VDD and 0.157% on VSS (54.6 mW), LVS and DRC pass, mutants
29 of 30 and 18 of 20, coverage 100% of lines and 99.5% of branches. The clock-pin slew
grew from 60.7 ps on 3 pins (e2) to 72.0 ps on 16, on leaves of the inner parser's copy
registers; the cause was not looked into. The run's figures are recorded in ``runs/signoff.csv``, and the
hand-off views (``make views``) and the top's views (``make slice-abstract``) were written
from this database. The layout picture ``runs/slice_route.png`` is of this run.

With the final netlist of b4 in each slice and the routed netlist of top run t18,
``make scan-flush`` passed (4 slice and 36 top chains, 181 s, with the stuck flop and the
crossed chains caught) and so did ``make isolation`` (3,399 of 3,405 outputs and 3,982 of
3,982 top flops known with slices 4 to 7 unknown, workload at 4.0 after the resume, open
clamps caught, 580 s).
