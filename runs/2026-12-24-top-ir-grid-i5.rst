Top power grid on run t27 (trials i5 to i11)
============================================

Run t27's sign-off read 3.93% on ``VDD_AO``, 2.49% on ``VDD_SW`` and 2.24% on ``VSS``,
against the top's share of 2.0% (14 mV at 0.7 V)::

  drop/VDD_SW  fail  2.487 % (at most 2), 17.4 mV at u_slice5 (556.452, 96.39)
  drop/VSS     fail  2.2366 % (at most 2), 15.7 mV at u_slice7 (757.716, 96.393)
  drop/VDD_AO  fail  3.9347 % (at most 2), 27.5 mV at nb_east_buffer_19 (609.39, 11.61)

The slices on ``VDD_AO`` read 16.0 mV at their pins, and the worst ``VDD_AO`` cells sit at
the south end of the column between slices 5 and 6, where the bus's second stage and its
east repeaters draw 4.4 mW through 190 um of M9 from the strip's bumps.

How the trials were made
------------------------

Each trial is run t27's finished database with its grid removed and built again by
``flow/ifd_top/power_grid.tcl`` with one change, in a script kept outside the repository.
The drop is OpenROAD's ``analyze_power_grid`` with the instance powers, feed points and
layer resistances of t27's sign-off run, so the figures are those of the same analysis on
a changed grid, not sign-off results. The unchanged grid read 3.93%, 2.49% and 2.24%, as
sign-off did.

Trial i5 set the resistance of some layers near zero, one group at a time, to find where
a slice's 16.0 mV and the channel's 27.5 mV are lost:

.. list-table::
   :header-rows: 1

   * - Layers near zero
     - ``VDD_AO`` at the slices' pins (mV)
     - Worst ``VDD_AO`` cell (mV)
   * - none
     - 16.0
     - 27.5
   * - V5
     - 10.8
     - 26.7
   * - V6 and V7
     - 13.3
     - 26.7
   * - M6
     - 10.7
     - 27.5
   * - M7
     - 10.1
     - 17.5
   * - M6, M7, V6 and V7
     - 3.9
     - 16.6
   * - M8, M9 and V8
     - 10.1
     - 12.7

M7 holds the most of both drops. With one M7 strap of each net every 5 um, a slice's
current runs along the M6 straps on its injection line to the next M7 strap, and a
channel's current climbs from the rails through one stack every 10 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - ``VDD_AO``
     - ``VDD_SW``
     - ``VSS``
     - Slices' pins on ``VDD_AO``
     - Worst ``VDD_AO`` cell
   * - t27
     - one M7 strap of each net every 5 um, columns reach 11 um
     - 3.93%
     - 2.49%
     - 2.24%
     - 16.0 mV
     - 27.5 mV
   * - i6
     - two more pairs of the slices' own M7 straps, grouped by net
     - 3.93%
     - 1.48%
     - 1.92%
     - 9.5 mV
     - 27.5 mV
   * - i7
     - the top's M7 every 5 um, with i6's pairs over the slices
     - 2.60%
     - 1.78%
     - 1.73%
     - 11.3 mV
     - 18.2 mV
   * - i8
     - i7, columns reach 16 um
     - 2.25%
     - 2.04%
     - 1.92%
     - 11.3 mV
     - 15.7 mV
   * - i9
     - the top's M7 every 2.5 um, nets alternating every 1.25 um, no M7 of the slices' own
     - 2.27%
     - 1.31%
     - 1.25%
     - 8.3 mV
     - 15.9 mV
   * - i10
     - i9, columns reach 16 um
     - 1.94%
     - 1.48%
     - 1.39%
     - 8.3 mV
     - 13.6 mV
   * - i11
     - i9, columns reach 21 um
     - 1.64%
     - 1.70%
     - 1.63%
     - 8.3 mV
     - 11.4 mV

Straps that alternate between the nets (i9) do better than the same number grouped by
net (i6, i7), because the current along M6 then never runs more than 1.25 um to an M7 strap
of its net. Wider ``VDD_AO`` columns move drop from ``VDD_AO`` to ``VDD_SW`` and ``VSS``,
whose pads beside a column lose the straps under it (195 of 240 ``VDD_SW`` feed points left
at 16 um, 140 at 21 um). i11 gives the lowest worst drop of the three nets, 1.70%, and was
taken into the flow: M7 is one grid of 0.544 um straps every 1.25 um, and
``always_on_column_reach`` is 21 um.

Routing resources
-----------------

The top of this commit was built on the new grid through placement and its tree (the same
25,319 and 27,191 cells and the same timing as t27), and the global route stage was stopped
after its first global route, before the repair. That route ended without overflow after
13 extra iterations, where t27's took 12::

  Layer   Resource   Demand   Usage (%)   (t27: Resource, Usage)
  M3       1567352   147897     9.44%      1608140,  9.43%
  M4       1173550   239669    20.42%      1218045, 20.51%
  M5       1162015   129604    11.15%      1204599, 10.94%
  M6       2514548   857214    34.09%      2569593, 33.06%
  M7       2468966    15238     0.62%      4183715,  0.78%

M7 loses 41% of its resources and the rows' stacks take 2.5 to 3.7% of M3 to M5, with no
overflow. Detailed routing was not run.

Not run, and limits
-------------------

* The figures use t27's placement and power, so they stand only until the next run places
  the top on the new grid. Sign-off of that run judges the grid.
* M7 power now covers 43.5% of M7 everywhere, against 10.9% over the rows and 21.8% over
  the slices before. The rails' stacks to M7 come four times as often in the rows. Their
  cost was judged at one global route only, not at detailed routing.
* The DRC deck has not seen the new straps and stacks.
