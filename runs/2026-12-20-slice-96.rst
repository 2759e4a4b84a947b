Slice with the 96-byte window
=============================

After the clock-tree work the slice with the 128-byte window placed 29,273 instances at
54.8% (run s12), 12.6% above the planned 26,000 and 1.8 points above 53%. Our rule for the
window has been the smaller sum of the two relative misses, and 96 bytes now gives the
smaller sum, so ``HEADER_BYTES`` is 96.

The first bench run with 96 bytes failed in the back-pressure run only::

  BENCH FAIL cycle 868: eng0 packet 49: seen engine 0 slice 3 reason 0 tunnel 0 bind_hit 0
                                   fragment 0 sequence 2 hash 5ed546c0
                 expected engine 3 slice 3 reason 0 tunnel 0 bind_hit 0 fragment 0
                                   sequence 2 hash 46865398

A 96-byte window has three slots, one fewer than the four cycles between packets. When the
packet buffer held a packet's later beats back, the next packet's window could be copied
three cycles after the last one, while the parsers read a window over four cycles, so the
inner parser took the next packet's bytes. The header window now holds a window of fewer
slots than the packet spacing one cycle in its hold state before it takes the next first
beat. The bench then passed at both levels, with a latency of 16 cycles (one less than
with 128 bytes, since the window is copied one cycle earlier) and 4.0 cycles a packet.

The slice then went through the flow with three changes besides the window: clock gates
drive at most 8 registers on the x5 gate (16 on the x4 gate had given 101 ps of clock slew
at TT), repair on the global routes followed by a second global route, and the routed ECO
stage with extraction that counts coupling (see the record Routed parasitics in the flow).

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 bytes (runs s12 to r2)
     - 96 bytes (runs s13 to r3)
   * - Synthesized cells
     - 29,993
     - 27,432
   * - Placed instances, utilization
     - 29,273, 54.8%
     - 26,207, 51.7%
   * - After the tree
     - 31,658, 56.3%
     - 28,559, 53.4%
   * - Setup WNS placed, after the tree, at global route (ps)
     - -11.7, -26.1, -58.3
     - -3.5, -5.3, -11.6
   * - Detailed routing
     - 24 markers after four passes
     - 0 markers after six passes, 64 minutes on eight threads

The placed utilization is now 1.3 points under 53%, outside the band of one point that
``make measure`` allows, and stands in the pending list. A core of 89 x 178 um would bring
it to about 53%, but the top's power grid and bump plan are built around the 90 x 180 um
slice, so we kept it.
