Slice ECO trial x2: the last two setup misses, and the slice's first SIGNOFF PASS
=================================================================================

Trial x1 left two setup misses at the slice's sign-off, each on one endpoint. Both paths
were read again from sign-off's own parasitics of the rebuilt slice (``make finish
BLOCK=ifd_slice THREADS=8`` gave x1's figures to the picosecond, so x1 repeats on 8 threads
as well as on 3)::

  place3985/Y (BUFx24_ASAP7_75t_SL)   53 loads  74.4 fF   31.1   364.1
  _37683_/Y (OA21x2_ASAP7_75t_SL)                          42.4   442.7
  place552/Y (BUFx24_ASAP7_75t_SL)               28.5 fF   35.0   514.2
  output4657/A (BUFx12f_ASAP7_75t_SL)   slew 167.7         55.3   569.4
  pbw_data[187] (out)                                             610.6   slack -18.0

  place3948/Y (BUFx5_ASAP7_75t_L)     27 loads  24.0 fF   46.9   461.6
  _48321_/Y (OA211x2_ASAP7_75t_R)       input slew 82.5    86.4   569.7
  u_desc.g_queue[0].entry[42]/D                                  1008.6   slack -0.7

The output buffer of ``pbw_data[187]`` stood at the port (y = 177 um) and its driver at
y = 70 um, so the 107 um wire between them took 55.3 ps. The path's other long wire (52 um)
lies below the driver. The buffer was moved to the middle of its driver's way to the port,
which leaves three wires of 52 to 56 um. The flow's long-wire edit had not picked this path,
since the flow's own report puts it above 15 ps of slack. On the inner path, the RVT gate
that takes 86.4 ps went to SLVT.

Both edits stand in the slice's ``eco.tcl``. The stage ran on 3 threads from the same
routed database::

  [INFO FLW-0070] 372 cells added, resized or moved, 954 of 30275 nets to route
  [INFO DRT-0199]   Number of violations = 2515.   (then 143, 88, 1, 1, 0)

Whole ``signoff run signoff/ifd_slice.toml -j 3 --record``, views from ``make views``:

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - x1
     - x2
   * - Setup slack, SS
     - -18.0 ps (1 output), -0.7 ps (1 register)
     - +1.0 ps
   * - Hold slack, FF
     - +6.8 ps
     - +6.8 ps
   * - Setup slack, TT / FF
     - +39.3 / +69.0 ps
     - +61.2 / +87.7 ps
   * - Port skew
     - 22.3 ps
     - 22.2 ps
   * - Verdict
     - SIGNOFF FAIL (emptied pending rows), slack open
     - SIGNOFF PASS, 27 checks passed

The first whole run of x2 ended ``SIGNOFF FAIL`` only because the ``ifd_slice:slack``
pending row had nothing left under it. The row was removed and the whole run repeated
(21 minutes on 3 threads), which ended ``SIGNOFF PASS ifd_slice: 27 passed``, with frozen,
antenna, rebuilt, levels, goals, faults and record not applicable.
The margin is thin (+1.0 ps of setup), and flat timing in an earlier run read hold inside
a slice a few picoseconds worse than the slice alone. The top of run t23 was built on
x1's views, not on these.
