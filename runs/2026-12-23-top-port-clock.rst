Top port registers and receive hold on routed clocks (trial t23s)
=================================================================

Run t23 failed two items that both come from the routed clock: port skew (67.6 ps at SS
against 42 ps) and hold at the slices' receive inputs (-28.3 ps at FF on 770 endpoints).
We read both on t23's routed top, with sign-off's extracted parasitics and constraints
loaded in a session of our own, before changing anything.

Estimated against extracted clock arrivals
------------------------------------------

The same three clock paths at SS, first with the placement estimate that the tree stage
balances on (clock wires on M5), then with sign-off's extraction. Times are the late
arrivals at each point (ps):

.. list-table::
   :header-rows: 1

   * - Point
     - Estimated
     - Extracted
   * - west trunk branch, ``clock_trunk_16``
     - 450.3
     - 509.1
   * - east trunk branch, ``clock_trunk_55``
     - 449.0
     - 490.3
   * - strip register ``u_desc_xbar.grant[46]``
     - 783.5
     - 854.5
   * - channel register ``u_nb_pipe.stage1[82]``
     - 795.0
     - 829.2
   * - south-margin register ``g_guard[7].u_rx_guard.rx_open``
     - 781.7
     - 780.4

The trunk's M6 branches along the strip come out 40 to 60 ps slower than estimated, while
the first wire of a leaf down a channel comes out 25 to 35 ps faster (``clock_align_14``
108.9 to 83.6 ps, ``clock_balance_79`` 112.5 to 77.2 ps). The clock wires lie where we
meant them to: summed over the routed top, the strip's clock nets run 2,312 um on M6 and
1,737 um on M7, and less than 130 um on M2 to M5. The leaves that the tree stage balanced
to 10 ps therefore spread by about 75 ps once routed, and the registers on port paths in
the south margin and the channels are the early ones.

Receive hold
------------

The input delay of a port counts from a reference register's clock arrival, and a port
path shares no clock path with the slice's clock pin, so on-chip variation applies in full
to both. At FF the reference arrives at 529.4 ps early and the slice pin at 470.2 ps late,
and the derates alone move them about 50 ps against each other. The data path is one
``BUFx2`` (11.4 ps), and the slice's view asks for 89.6 ps of hold at its pin. At SS the same
pin has only 26.2 ps of setup, because ``rx_tdata[101]`` also feeds the slice's header
decode (``u_rx.packet_buffered``, +1.0 ps in the slice alone). A delay at the top in front
of the pin would break that setup, so the top's hold repair leaves these endpoints, as it
did in trial t23e. The delay belongs inside the slice, on the branches into the beat
entries, which have setup to spare. That is trial x3 (record Slice receive hold budget).

Trial t23s: port registers aligned on the extracted routes
----------------------------------------------------------

The top's ECO stage now finds the registers on port paths by tracing the netlist from
every port (scan ports aside), finds the first trunk buffer above each, and puts delay
links (``BUFx4``, about 26 ps at SS) ahead of each trunk buffer whose port registers arrive
more than 30 ps before the mean of all registers, as far as its latest port register
allows. It measures again after each round. Repair of setup and hold then runs again. We
ran it on a copy of t23's routed database with the flow's own extraction, without routing::

  [INFO FLW-0094] 1597 port registers below 31 trunk buffers
  [INFO FLW-0095] round 0: port registers from 780.4 to 868.6 ps at SS, mean of the registers 854.1 ps
  [INFO FLW-0095] round 1: port registers from 824.0 to 868.6 ps at SS, mean of the registers 859.3 ps
  [INFO FLW-0095] round 2: port registers from 829.9 to 868.6 ps at SS, mean of the registers 862.7 ps
  [INFO FLW-0095] round 3: port registers from 835.7 to 868.6 ps at SS, mean of the registers 867.0 ps
  [INFO FLW-0096] 28 links delay the early port registers' leaves

The tracing finds 1,597 port registers, where sign-off counted 1,595.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Before
     - After 28 links and repair
   * - port registers against the mean, SS (late arrivals)
     - -73.7 to +14.5 ps
     - -31.3 to +1.6 ps
   * - the same at FF
     - not read
     - -22.3 to +7.3 ps
   * - setup, func, SS
     - -105.7 ps (links alone: -127.1 ps)
     - -39.1 ps, TNS -499.1 ps
   * - hold
     - -25.9 ps
     - -25.9 ps at ``u_slice3/rx_tdata[100]``, 1,844 hold buffers
   * - trial t23e, repair without links
     - \-
     - setup -61.5 ps, TNS -508.8 ps

The links were committed to the top's ECO and run t24 took them. Sign-off reads its
window on nominal arrivals, which spread about 5% less than these late ones. The ECO's
repair used parasitics in which the 1,024 bus legs had lost their nodes (see below), so its
setup figure on those paths is not reliable.

Found on the way
----------------

Reading the flow's extraction back printed more than 1,000 warnings of this kind::

  [WARNING STA-1652] build/ifd_top/5_3_eco.before.spef line 114657, pin u_nb_pipe.stage1\[354\]$_DFF_P__leg:40 not found.

Each bus leg's buffer and its output net were both named ``..._leg``, so a node of the net
(``NAME:40``) reads as pin 40 of the buffer and is dropped. Every session that reads the
flow's SPEF, the ECO's repair among them, saw the legs without their wires. Sign-off
extracts its own parasitics from a netlist in which the buffer is renamed, so it was not
affected. The buffers are now named ``..._leg_buffer``. That changes the top's placement
stage, so run t24, already past it, does not have the change.

Not done
--------

The links were not routed in this trial. No sign-off ran on it.
