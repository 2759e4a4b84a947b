Slice receive hold budget (trials x3a to x3d)
=============================================

The top cannot repair hold at the slices' receive inputs, since each input pin also feeds
the slice's header decode, whose setup leaves no room for a delay in front of the pin
(record Top port registers and receive hold on routed clocks). The slice therefore takes
the hold on its own branches into the beat entries. In these trials every receive input
(``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tuser``, ``rx_tvalid``) has a hold budget
of -50 ps in function and shift, in the slice's SDC and in its sign-off configuration
(``input_ns = [-0.050, 0.420]``). The 50 ps are what 5% on-chip variation takes from a
port path at FF on the top's routed clock (529.4 ps to the reference register against
470.2 ps to the slice pin in run t23). They ran in their own worktree, beside run t24, on
branch ``trial-slice3``; nothing of them is on main yet.

Runs
----

The budget reaches every stage from the floorplan on, so the slice was rebuilt. x3a ran
on 4 threads and x3b on 8, to see whether the slice ECO's edits, which name cells, still
meet the cells of runs b4 to x2. Both placed exactly the same database (26,879 cells,
-3.3 ps), which differs from x2's (26,749, +0.3 ps), so the new budget, not the thread count,
changed the placement. From the tree on the two runs differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - x2
     - x3b (8 threads)
     - x3c (x3b without the leaf-8 edit)
   * - cells placed, tree, global routes, routed
     - 26,749 / 28,935 / 29,320 / 29,538
     - 26,879 / 30,296 / 31,022 / 31,186
     - 31,185 routed
   * - flow's own setup / hold after the ECO
     - -38.4 / +6.8 ps
     - -41.3 / -4.4 ps
     - -38.7 / -0.6 ps
   * - sign-off setup, internal / output
     - +1.0 / +2.5 ps
     - -38.0 / -22.7 ps
     - -38.7 / -22.7 ps
   * - sign-off hold at FF
     - +6.8 ps
     - -4.4 ps (``s1_copy_bits[52]/SI``)
     - -0.6 ps (``u_desc.g_entry[52].entry[2]/SI``)
   * - clock-pin slew at TT (limit 60 ps)
     - passes
     - 104.4 ps, 16 pins
     - 92.7 ps, 17 pins
   * - slew at FF (limit 320 ps)
     - passes
     - 14 pins, worst 325.5 ps
     - 15 pins, worst 327.4 ps

x3b's sign-off folder was moved away while its last checks (mutants, gate simulation and
DRC) were still running, so those three failed for want of their files. Its other figures
stand. The receive inputs themselves meet the new budget: no hold miss of x3b or x3c starts at a
receive port. The tree, hold and routing buffers add about 1,650 cells to each slice.

What failed
-----------

The ECO's edits were written for the layout of runs b4 to x2, and two of them name cells
of the tree. In x3b the leaf-8 edit moved five registers spread over 25 um onto one new
buffer, and the hold miss at ``s1_copy_bits[52]/SI`` is one of them. x3c drops that edit.
Its clock-slew miss is then the same fault as the edit was written for, on another leaf::

  clknet_leaf_9_clk_core_regs driver clkbuf_leaf_9_clk_core_regs BUFx8_ASAP7_75t_L at 33.912 76.14
    u_bind.g_way\[0\].u_sram.u_ram fakeram_256x64 17.788 87.036
    u_inner.s1_copy_bits\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L 33.307 114.879
    ...
    u_outer.res\[143\]$_DFF_P_ SDFHx1_ASAP7_75t_L 32.281 56.559

The binding SRAM's clock pin joined a leaf whose registers reach from y = 56.6 to 114.9 um.
The edit should find that leaf by the SRAM pin, not by its name. The setup misses
(``u_hash.state[0]`` into ``u_desc.g_queue[2].entry[42]``, and ``u_buf.read_pointer[1]`` to
``pbw_data[4]``, 11 outputs) and the slew at FF are new paths of this layout and have not
been read yet.

Trial x3d: the SRAMs' leaves split by query
-------------------------------------------

x3d replaces the leaf-8 edit with a rule that finds each SRAM's leaf from the SRAM's clock
pin and gives the registers more than 20 um from the leaf's buffer a buffer of their own on
each side. It split four leaves::

  [INFO FLW-0097] 2 registers of clkbuf_leaf_9_clk_core_regs on clkbuf_leaf_9_clk_core_regs_north
  [INFO FLW-0097] 1 registers of clkbuf_leaf_9_clk_core_regs on clkbuf_leaf_9_clk_core_regs_south
  [INFO FLW-0098] 4 SRAM clock leaves split

Its whole sign-off run ends ``SIGNOFF FAIL ifd_slice (not signed off): 24 passed; failed:
slack, clocks, electrical, record``. The clock-pin slew fell from 92.7 ps to 60.2 ps on one
pin (``u_desc.g_entry[85].entry[2]``), but the moved ``u_cfg.next_record[1]`` now misses port
skew by 0.005 ps (42.0 ps, 1 of 869), setup is -39.8 ps inside and -32.6 ps at the outputs
(13 endpoints, ``u_buf.read_pointer[1]`` to ``pbw_data[32]``), hold -6.7 ps at a scan input,
and 11 pins exceed the slew limit at FF by up to 3.7 ps. On the output paths the read
pointer's clock arrives about 30 ps after the slice's mean, and the pointer fans out through
two buffers of 29 and 26 loads to the read multiplexers.

Trials x3e to x3e3: the SRAMs on their own buffers, and ECO rounds
------------------------------------------------------------------

The ECO's named edits for x1's layout were dropped (``place3841``, ``place2700``, the slew
buffer at ``u_outer.res[143]`` and the move of ``pbw_data[187]``'s output buffer), and three
rules took the place of x3d's leaf split:

* each SRAM's clock pin gets a BUFx8 of its own beside it, on the input of the leaf that it
  had joined, since its 25 fF made up two thirds of that leaf's load (leaf 2 of x3d: 36 fF,
  60 ps from its input against 39 ps for a leaf of registers, with ``u_buf.read_pointer[1]``
  on it clocked at 311 ps against a mean of 274 ps). Setup and hold are repaired again after;
* a buffer of more than 48 loads on a failing path gets a twin that takes half its loads;
* a buffer at the end of a long wire on a near-critical path moves to the wire's middle
  from 50 um on, not 80 (the last wire of x3d's output miss was 78 um).

x3e ran them on x3's routes (4 threads). Its flow's extraction of the routed ECO, which
gives the same slack as sign-off's on this layout (a probe on x3d's final database read
-39.8 ps with either), showed the output paths mended and the inner path not::

  WNS -33.6 TNS -115.8 HOLD -0.8 (FF)
  PATH -33.6 u_hash.state[0]$_DFF_P_/QN -> u_desc.g_queue[2].entry[42]$_DFF_P_/D
  PATH -0.3 u_buf.read_pointer[1]$_DFF_P_/QN -> pbw_data[34]

The repair's own session had seen only -18.6 ps on 25 endpoints after its first pass, and
no failing path through the 101 loads of ``place4115``, so the twin rule did nothing. The
session times every net that it changes without its routes, and the clock edits change the
leaf nets above the SRAMs, so its slack is optimistic. The ECO stage therefore now runs in
rounds: each further round starts from the previous round's routed database and its own
extraction. (x3e's stage stopped at its very end on a line of the script that was being
edited for the rounds while it ran; its routed database was complete.)

x3e2, the first run with two rounds, stopped in the second round's setup repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43191_/Y' and net '_17913_' at grid (15105, 175275): found route to 1 pins, expected 2

In x3e3 a setup repair that stops so is reported (FLW-0066) and the block's edits go on.
Its first round repeated x3e's exactly (383 cells changed, 1,069 nets routed); the second
changed 46 cells and routed 312 nets, and the flow's extraction read -6.3 ps and +8.1 ps of
hold. The whole sign-off run ends ``SIGNOFF FAIL ifd_slice (not signed off): 25 passed;
failed: slack, electrical, record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - x3d
     - x3e3
   * - setup, internal / output (SS)
     - -39.8 ps (9 endpoints) / -32.6 ps (13)
     - -9.6 ps (``desc_ready`` to ``u_desc.packet_number[17]``, 1) / -1.1 ps (``pbw_data[3]``, 1)
   * - hold (FF)
     - -6.7 ps
     - +8.1 ps
   * - clock-pin slew at TT, port skew
     - 60.2 ps on 1 pin; 42.0 ps on 1 register
     - both pass
   * - slew over 320 ps
     - 11 pins at FF
     - 12 at SS (worst 325.6 ps at ``_30784_/B2``), 17 at FF (334.8 ps)
   * - routed cells, cell area
     - 31,190
     - 31,218, 4,304.7 um2 (recorded 4,166.2, so ``record`` fails)

The slew pins lie on nets that the second round changed, such as ``net8017`` (``wire8025``,
a BUFx16f with 45 loads), which that round's session timed without their routes. The
``desc_ready`` path runs through an incrementer's chain of eight OR3 gates and a hold buffer
(``hold8289``, 19.8 ps).

x3e4 ran a third round. Its setup repair stopped on the same RSZ-0074 at ``_43191_/Y``, a
gate of that incrementer's chain, as the second round's had, so in both rounds the only
setup work was the later repair by sizing, swaps and threshold voltage. The third round
then moved seven buffers and added two repeaters on near-critical output paths, changed 11
cells and routed 226 nets, and the flow's extraction of its routes read -13.3 ps at
``pbw_data[217]`` against -6.3 ps after the second round::

  [INFO FLW-0090] long wires on paths under 15 ps: 7 buffers moved, 2 repeaters added
  pbw_data[217] (output)                603.06  616.38  -13.32 (VIOLATED)

Its whole sign-off run, which ended after that choice was made, reads less than the flow:
``SIGNOFF FAIL ifd_slice (not signed off): 25 passed; failed: slack, electrical``, with
setup -6.8 ps at ``u_desc.packet_number[17]``, output setup -8.6 ps at ``pbw_data[217]``
(3 endpoints), and slew over the limit only at FF (7 pins, worst 322.2 ps). Against x3e3 it
gains inside and on slew and loses at the outputs, and neither passes. The slice keeps two
rounds, which the main build folder and run t25 rest on. With rounds, each round's buffer
moves rest on the same optimistic session as the first's, and a round can lose what the one
before gained.

Run x3f: the slice of main
--------------------------

With two rounds committed (5903855), x3's routed database was copied into the main build
folder and its ECO stage, finish and a whole sign-off run were made again there on 4
threads. Both rounds repeated x3e3's exactly (383 and 46 cells changed, -33.65 and -6.31 ps
in the flow), and sign-off gave x3e3's figures to the last digit: ``SIGNOFF FAIL ifd_slice
(not signed off): 25 passed; failed: slack, electrical, record``. This is the slice on which
the top is built next, and its three misses now stand in the pending list. The run read the
pending list before those rows were added, so it ends FAIL rather than OPEN.

Its fast view, now written with no driving cell on any port, asks 52.6 ps (rise) and
56.6 ps (fall) of hold at ``rx_tdata[100]``, against 81.8 ps and 92.4 ps in x2's view
written the same way. t24r missed hold at that pin by 24.6 ps at the top, so the budget
should cover it, but no top has been timed on this view yet.

Not done
--------

The slice of x3 is not signed off. The ``desc_ready`` path needs its hold buffer out or the
incrementer's chain shortened, and the 12 slew pins lie on nets that the second round
changed, whose slew the flow's own session does not report as sign-off does; the cause of
that difference was not found. The top has not yet been routed on x3's views.
