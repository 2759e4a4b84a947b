Routed parasitics in the flow
=============================

The flow's own report of the routed slice (run r2) read +38.3 ps of setup at SS, while
``signoff`` read -82.5 ps on the same database. We timed the worst sign-off path,
``pbw_ready`` to ``u_buf.head[291]``, three ways in one OpenROAD session on that database:
with OpenROAD's extraction as the flow ran it, with the via resistances that ``signoff``
sets, and with the SPEF that ``signoff`` wrote.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Load of ``place2694`` (fF)
     - Delay into ``_49963_`` (ps)
     - Clock latency of the capture register (ps)
     - Slack (ps)
   * - OpenROAD extraction, as the flow read it
     - 23.5
     - 37.9
     - 142.5
     - +118.8
   * - the same with sign-off's via resistances
     - 23.5
     - 37.9
     - 142.5
     - +118.8
   * - sign-off's SPEF, read back
     - 45.6
     - 144.5
     - 230.3
     - -75.9

The via resistances were already the same (17.2 ohm on V1 to V3 from the platform's RC
file). The difference is the coupling capacitance: the extraction keeps it apart from the
ground capacitance (556,035 coupling capacitors on this slice), and the timer in the same
session used only the ground part, so every routed net read about half its load or less.
The SPEF that the same extraction writes carries both, and read back it gives sign-off's
slack within 7 ps. The clock port's own delay differed between the two sessions (46 ps in
sign-off's report, 5 ps in ours), which we did not pursue.

The flow now writes the SPEF of each extraction and reads it back for every corner
(``extract_routed`` in the flow library), in the reports, the abstract views, the
measurements and the new routed ECO stage. Two figures taken from the old extraction were
therefore wrong, and are superseded:

- the slice's clock latency from ``make measure`` on run r2 (122 to 188 ps), which is 230
  to 266 ps with coupling; the abstract now writes the median register latency of each
  corner beside its view (237.1 ps at SS, 183.4 ps at TT and 152.1 ps at FF for run r2);
- the routed setup slack in the run table for run r2 (+38.3 ps).

The clock-tree and global-route stages estimate wires from the platform's per-layer
values and are not affected in this way, but they also read better than the routed slice:
-58.3 ps at global route against -82.5 ps routed for run r2.
