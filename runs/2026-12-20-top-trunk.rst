Top clock trunk and routing layers
==================================

The top was placed again on the slice's views written with coupling capacitance (see the
record Routed parasitics in the flow), with two changes from the congestion and the cell
count of run t7c.

Global routing of run t7c was stopped in its extra passes. A short run of two passes on its
database put 16,168 of the 20,214 overflowing edges on M6 over slice 3 and the channel
east of it, where every slice's descriptor and configuration bits turn towards the engine
pins, and most of the rest in the strip above it::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1127105        319562           28.35%             6 /  1 / 2489
  M4             1087904        318734           29.30%             8 /  0 / 4172
  M6             1645490        752301           45.72%            16 /  0 / 17646
  M7             2738170         22760            0.83%             1 /  2 / 16

Over the slices the top has only M6 and M7, whose long straight wires need less room than
the crowded lower layers, so they now take an adjustment of 0.10 against 0.25 below. The
top's long nets run on M6, so placement estimates its signal wires with M6's resistance
instead of the platform's average, which is almost three times higher. Placement then gave
27,053 instances at -6.7 ps (run t8) against 28,196 at -127.4 ps (run t7). A run that
dropped the placer's own buffers and let the later repair buffer with a length limit of
400 um (run t9) gave 29,473 instances at -80.4 ps, so we kept the placer's buffers.

Clock tree
----------

The tree builder's own tree from the clock port, over a die 812 um wide and a strip 21 um
high, clocked the top's registers from 379 to 947 ps at SS (run t8c). Hold repair then
added 13,598 buffers and still left -124.9 ps::

   379.47         network latency u_desc_xbar.g_queue[5].fields[0][43]$_DFF_P_/CLK
           947.12 network latency slice_rst_n[2]$_DFF_P_/CLK
  [INFO RSZ-0032] Inserted 13598 hold buffers.

The registers now hang on a trunk of our own (``clock_trunk`` in the top's clock file): an
H-tree along the strip with a node over each half slice, and below each node one leaf for
its strip registers and one for each 45 um of the channel's height, since the bus stages
fill two channels from top to bottom. The tree builder grows a local tree below each leaf,
and leaves whose registers arrive early get links of the delay chain ahead of their buffer.
The first trunk, whose channel leaves hung below the strip leaf, spread from 370 to 816 ps;
its balancing moved every leaf together and diverged (568 to 882, then 827 to 1,012 and 962
to 1,141 ps). With every leaf on its own branch it converged in three rounds::

  [INFO FLW-0073] register trunk of 63 buffers and 32 leaves from y 195.08 um
  [INFO FLW-0074] trunk leaves from 577 to 752 ps
  [INFO FLW-0074] trunk leaves from 710 to 748 ps
  [INFO FLW-0074] trunk leaves from 722 to 748 ps
  [INFO FLW-0070] slice pins at 489 ps, top registers at 748 ps, -28 ps to add

The medians of the leaves now lie within 26 ps, but registers behind clock gates still
spread from 423 to 775 ps, and the insertion delay of about 750 ps at SS costs setup on
every port path through OCV.

Hold at FF
----------

Hold repair still added 8,457 buffers (run t10c), nearly all at the slices' receive inputs,
which the top passes from its ports through one buffer. The top's registers are lined up
with the slices' registers at SS, where the slice's median register latency is 231.6 ps.
At FF the two trees scale differently: the slices' H-tree is mostly long wires, whose delay
does not change with the corner, and the slice's own tree is mostly cells. So at FF the
slices' pins arrive at 394 ps, their registers about 149 ps later, and the top's registers
(the reference of every port budget) about 100 ps earlier than the slice's registers. A
receive bit launched at that reference then reaches the slice before its hold window ends::

  439.2 v input external delay              (reference register at FF)
  452.3 v u_slice2/rx_tdata[110] (ifd_slice)
  394.1 ^ u_slice2/clk_core (ifd_slice)
   89.5   library hold time                 (the slice's fast view)
  -39.3   slack (VIOLATED)

The chain must be matched at both corners, or the top's registers placed half-way between
the two, before the top's instance count can approach its limit of 27,000.

Global routing
--------------

The global routing of run t10c was stopped after 21 of its 50 extra passes and 71 minutes,
still removing overflow. The same short run of two passes as on run t7c shows the overflow
a third of what it was, and still mostly on M6 over slice 3 (3,316 of 8,769 between x = 350
and 400 um)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1126900        322746           28.64%             3 /  0 / 823
  M4             1087904        312179           28.70%             4 /  0 / 393
  M6             1863943        699607           37.53%             4 /  0 / 7525
  M7             3557063         23284            0.65%             1 /  0 /  4

Every descriptor and configuration bit of eight slices still turns towards the engine pins
at the middle of the north edge. The top has no routed database yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Register latency at SS (ps)
     - Hold buffers
     - Instances after the tree
   * - t8c
     - tree builder from the port
     - 379 to 947
     - 13,598
     - 41,308
   * - t9c
     - trunk, channel leaves below the strip leaves
     - 370 to 816
     - 7,709
     - 35,459
   * - t10c
     - trunk, every leaf on its own branch, balanced
     - 423 to 775 (leaves 722 to 748)
     - 8,457
     - 36,600
