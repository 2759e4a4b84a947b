Top run t25 on the slice of x3, to the clock tree
=================================================

Run t25 is the top of 5bd92bc built on the views of run x3f, the slice with the receive
hold budget, from synthesis through the clock tree stage on 11 threads (``make top-cts``).
It stopped there by plan, since global routing alone takes about 80 minutes and would not
have ended in the session. Its stages are in the build folder with their stamps, so the
next ``make signoff`` goes on from the tree.

The top's placement now keeps the port buffers where a clamp also feeds top logic::

  [INFO FLW-0066] 1156 port buffers taken out of pbw*, rx*_tready
  [INFO FLW-0058] 1536 legs of the neighbour bus on a strong buffer each

After the tree the slices' registers were aligned with the top's by 128 links::

  [INFO FLW-0070] SS: slices' registers at 765 ps, top registers at 772 ps, slices -7 ps late
  [INFO FLW-0070] FF: slices' registers at 536 ps, top registers at 524 ps, slices +12 ps late

.. list-table::
   :header-rows: 1

   * - Figure (flow's report)
     - t24 (slice x2)
     - t25 (slice x3f)
   * - cells placed / after the tree
     - 25,284 / 31,647
     - 25,195 / 26,992
   * - setup after placement / after the tree, func
     - +4.2 / -1.7 ps
     - +4.1 / -1.8 ps
   * - hold after the tree
     - -23.9 ps
     - -9.3 ps (func and swoff), -2.2 ps (shift)

The tree stage added 1,797 cells, against 6,363 in t24. Most of the tree stage's additions
are its hold repair, so this fits the slice's view asking about 30 ps less hold at the
receive inputs (record Slice
receive hold budget). The count after the tree is under the limit of 27,000 for the first
time, before the repair on the global routes and the ECO add theirs. The placed top is
``runs/top_place_t25.png``.

Not done: global and detailed routing, the ECO, the GDS and sign-off of t25. The cells that the
tree stage added were not counted by name.
