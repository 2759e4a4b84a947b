Slice clock tree
================

The first clock tree of the slice (run c1, from the placement of run s8) came out with
register latencies from 210 to 565 ps at SS and a setup skew of 433 ps. The tree builder
had put the 155 clock gates on a macro tree of their own and clocked them early, to make up
for the trees it then built behind each gate, and it balanced the rest with chains of up to
ten ``delaybuf`` cells. Two kinds of gate made this worse. The indirection table had one
gate for each of its 128 three-bit entries, and synthesis had put a second gate behind the
RTL's gate on the head register (its enable was ``rst_n``). The report of run c1::

  Clock clk_core
   539.81 source latency u_buf.beat_valid$_DFF_P_/CLK ^
  -131.74 target latency u_buf.u_head_gate.u_icg/CLK ^
   433.07 setup skew

We changed three things. The indirection entries and the buffer writer's head and skid
registers became plain enable flops, since they load on nearly every beat or hold three
bits, and the head register now loads its data bits in reset too, so that reset adds no
second enable. Before the tree is built, every gate with more than 16 registers is copied
beside each group of up to 16 of them (``clone_clock_gates`` in ``flow/lib.tcl``), so that
no gate needs a tree behind it. The tree builder still sees the gates' own delay and
balances the registers against it. The SRAM clock pins join the leaf net nearest to them
that arrives within 15 ps of the registers' median.

A trial without insertion delay (``-no_insertion_delay``) and clusters of 12 spread the
registers from 220 to 320 ps. With insertion delay and clusters of 20 they sat from 240 to
300 ps, which we kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Register latency at SS (ps)
     - Setup WNS after the tree (ps)
     - Hold buffers
   * - c1
     - 155 gates, stock tree
     - 210 to 565
     - -300 before repair
     - not reached
   * - c2
     - gates copied, no insertion delay, clusters of 12
     - 220 to 320
     - -222 before repair
     - not reached
   * - c3
     - gates copied, insertion delay, clusters of 20
     - 240 to 300
     - -38.6 after repair
     - 3,677 at a hold margin of 15 ps

The remaining setup misses of run c3 all end at the head register, through ``pbw_ready``
(440 ps into the cycle at the slice's port) and a select net of 293 loads. The hold repair
put 2,755 of its 3,677 buffers on the scan inputs, so the margin was lowered to 8 ps, which
still covers the 4 to 6 ps by which flat timing reads hold worse than a block alone.

Run c3 was taken through global and detailed routing as a trial of the new stages (run r1
in the table). At global route its worst path was the same head-register path at -118.7 ps,
so the head and skid registers were given a placement region of their own. A first region
of 46 by 50 um shut 2,000 um2 of the core to other cells, and placement slack fell from
-9.5 ps to -73.9 ps on the hash (run s10). Cut to 24 by 20 um (run s11), it placed at
-16.6 ps, but global routing then overflowed around the block and was still removing
overflow after 40 extra iterations. The region was dropped, and run s12 (no region) was
taken to the end. Its placement gave -11.7 ps and its clock tree -26.1 ps with hold met,
against -16.6 and -29.3 ps with the region, so the region gained nothing that routing could
use.
