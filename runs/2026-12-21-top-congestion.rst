Top clock on a shared trunk, and congestion at the strip's middle
==================================================================

Run t10c had matched the top's registers to the slices' registers at SS only (record Top
clock trunk and routing layers). Run t11 takes the top from synthesis to global routing
with three changes, on the final slice's views of run e1.

Slices on the register trunk
----------------------------

Each slice's clock pin now has a leaf of its own on the trunk node nearest it, beside the
register leaves, in place of a separate H-tree of long wires from the port. Below a node
both the slice's path and the top's registers' path are mostly cells, so the two scale alike
between corners. The tree stage balances the register leaves, then puts delay links ahead
of every register leaf until the slices' registers (pin plus the slice's median latency,
231.0 ps at SS and 148.5 ps at FF) line up with the top's::

  [INFO FLW-0073] register trunk of 76 buffers, 37 register leaves and
    8 slice leaves from y 195.08 um
  [INFO FLW-0070] SS: slices' registers at 744 ps, top registers at 655 ps, slices +89 ps late
  [INFO FLW-0070] FF: slices' registers at 519 ps, top registers at 459 ps, slices +60 ps late
  [INFO FLW-0070] SS: slices' registers at 744 ps, top registers at 731 ps, slices +13 ps late
  [INFO FLW-0070] FF: slices' registers at 519 ps, top registers at 502 ps, slices +18 ps late
  [INFO FLW-0071] 111 links align the slices' registers with the top's

The mismatch at FF fell from about 100 ps to 18 ps. Hold repair still added 6,872 buffers
(8,457 in run t10c), and the receive inputs still miss hold at FF::

  423.1 v input external delay              (reference register, early, at FF)
  435.9 v u_slice2/rx_tdata[109] (ifd_slice)
  369.5 ^ u_slice2/clk_core (ifd_slice)     (late)
   87.3   library hold time                 (the slice's fast view)
  -28.8   slack (VIOLATED)

With the registers lined up, what is left is on-chip variation. The port budgets count from
the mean register arrival, the reference register is taken early and the slice's pin late,
and the top's insertion delay is about 710 ps at SS and 450 ps at FF. The receive inputs
then have 26 ps of setup at SS and -29 ps of hold at FF. Delay cells take about twice as
long at SS as at FF (HB1xp67 to HB4xp67: 58 to 131 ps at SS, 28 to 56 ps at FF, against
32 and 17 ps for BUFx2), so no cell closes both. A shorter trunk is the fix that remains.

Neighbour bus legs and engine pins
----------------------------------

Repair had put about 1,350 repeaters on the neighbour bus's legs (the "wire" buffers fell
from 2,627 in run t10 to 1,273 in run t11). Each leg is now one M6 wire from a BUFx12f
beside its source, excluded from repair, and the top placed with 26,457 instances at +2.3 ps
(27,152 at -18.1 ps in run t10). The engine pins were spread from 100 um to the middle
400 um of the north edge, each link's pins together.

Congestion
----------

Neither change helped global routing by itself. Two passes of the router on each database
(the same diagnostic as in the earlier record) give:

.. list-table::
   :header-rows: 1

   * - Database
     - M6 and M7 adjustment
     - Overflow M2 / M4 / M6
   * - t10c, after the tree
     - 0.10
     - 823 / 393 / 7,525
   * - t11, after the tree
     - 0.10
     - 812 / 840 / 10,302
   * - t11, after the tree
     - 0.0
     - 420 / 343 / 1,997
   * - t11, placed
     - 0.0
     - 836 / 494 / 2,375
   * - t12, placed
     - 0.0
     - 49,206 / 54,054 / 96,299

   * - t13 (strip 6 um taller), placed
     - 0.0
     - 9 / 4 / 656

The overflow sits over slice 3 and the strip above it, x = 325 to 400 um, where the
crossbar's 3,300 gates and the broadcast gather. Most overflowing nets are local nets of
that logic and the bus legs passing through. M6 and M7 over the slices carry long straight
wires with few pins, so they now keep no reserve for the detailed router. The global
routing stage of run t11 with that setting was still in its extra passes after 31 of 50
(over an hour).

Run t12 put each engine link's output registers in a band of the strip under its own pins,
to pull the crossbar's multiplexers apart. The multiplexers followed, with wires across the
whole middle half, and the overflow rose tenfold. Placed setup fell to -177.6 ps (the
round-robin state behind the credit counters), and the tree stage stopped in legalization
(DPL-0036). The bands were removed.

A taller strip
--------------

Across the strip at x = 350 um, the crossbar's head buses of all eight slices, the
broadcast's requests and writes, the scan and clock nets and the local wiring of the
crossbar's gates compete for about 1,400 horizontal tracks on M2, M4 and M6, and what does
not fit turns down onto M6 over slice 3. Run t13 makes the die 214 um high in place of 208,
so the strip's rows are 26.7 um high in place of 20.7 um, and the bumps move with the die's
edge (the bump list of the power configuration was written again by the floorplan stage).
The aspect is 3.8:1. Placed, run t13 has 25,979 instances at -21.1 ps in func, and the same
two passes leave 669 overflowing edges in place of 3,705.

Global routing of the taller top
--------------------------------

Run t13 routed globally without overflow after 15 extra passes (18 minutes), with the M6
and M7 adjustment at 0::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1259498        330025           26.20%             0 /  0 /  0
  M4             1218380        322104           26.44%             0 /  0 /  0
  M6             2431332        737727           30.34%             0 /  0 /  0
  M7             4173547         39235            0.94%             0 /  0 /  0

Timing on the global routes is far worse than the estimate after the tree. The flow left
``scan_en`` free with one functional cycle, and its tree across the die missed by 385 ps,
which sent the repair after 3,572 scan enable pins. The flow now times the enable and the
chain hops of the top over four cycles (3.36 ns, inside the 4 ns of shift). The worst
functional paths then read::

  wns max -381.76    u_desc_xbar.g_queue[2].write_select[1]$_DFF_P_/D
  worst slack min -79.22    u_slice6/rx_tdata[96]

The required times show the capture clock at about 920 ps, against about 730 ps estimated
after the tree. The tree was estimated with M5's resistance (19 ohm/um), but the global
router put most of it on M2 and M3 (46 and 36 ohm/um). The trunk's guides in run t13n are
about 80% M2 to M4 by length and 13% M6 and M7, and the router dropped the wide-spacing
rule of several trunk nets to reduce congestion (GRT-0273). Leaves routed through the strip's
middle slow down more than others, so skew grows, and setup and hold both suffer.

A diagnostic global route of the same tree with every clock net held to M5, M6 and M7
(``set_routing_layers -clock M5-M7``, 9 minutes, no overflow) made it worse: -435.6 ps of
setup and -129.1 ps of hold. The top's registers behind the broadcast then arrive at
898 ps, while slice 5's pin arrives at 538 ps, and its registers 231 ps later::

   897.92 source latency u_cfg_bcast.held[28]$_DFF_P_/CLK ^
  -538.07 target latency u_slice5/clk_core ^
   352.02 setup skew

Whatever layers the tree takes, its leaves were balanced and lined up with the slices on
estimates that the routes do not keep. The next change to the top's tree is to balance the
leaves and line up the slices again on the global routes, before the repair there.

First routing of the top
------------------------

The repair on the global routes of run t13 was stopped, since its first step alone had run
for 30 minutes on 39,744 nets. Run t13n took the same tree through one global route with
no repair (12 minutes, no overflow) and on into detailed routing, so that the routed paths
decide the repair. Its flow reports on the global routes read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
   * - func
     - -381.8, -103,465
     - -79.2, -116,224
   * - swoff
     - -381.8, -40,661
     - -79.2, -115,985
   * - shift
     - +1,525.2, 0
     - -66.1, -82,039

``make measure`` on the same database reads 9.6% SLVT of 33,422 cells and register clock
latency from 854 to 1,081 ps at SS (skew 109 ps). ``make scan-flush`` passes through the 36
top chains and the 4 slice chains (with the 0011 pattern through slices 4 to 7), and
``make isolation`` passes (3,982 of 3,982 top flops and 3,399 of 3,405 output bits known
through 493 cycles of isolation, then the workload at 4.0 cycles a packet), each with its
damaged copy failing, on the netlist written from this database.

Its detailed routing on 14 threads took 54 minutes for the first pass, over a million um
of wire, and left 19,362 markers spread over every layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing      270    434      0    989      0    278      0    487      0   1427      0      3
  Short                0   1464     59    554     34    463     70    304     59    607      1      2
  eolKeepOut           0   2397      0    707      0   1424      0    696      0    608      0      9
  Total wire length on LAYER M6 = 419800 um.

The second pass was slower still (30% after 24 minutes), so the top's detailed routing takes
several hours on this machine, and this run was stopped before it ended. It needs a run of
that length to itself, or a placement with less wire in the strip.
