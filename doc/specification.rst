Dipper-IFD specification
========================

Dipper-IFD is the inner-flow dispatcher of a 1.6 Tb/s mobile-core inspection processor.
Eight identical slices each take one 200GbE receive stream, write every packet to the
shared packet buffer and build a 64-bit descriptor that names the engine cluster for the
packet. The top switches the descriptors to eight engine clusters over credit links,
broadcasts configuration writes to the powered slices, carries a neighbour's 512-bit bus
across the die in exactly two cycles, and holds the isolation clamps of slices 4 to 7,
which sit on a supply that the board switches off when their ports are down.

The design targets ASAP7 at 1.19 GHz. Its ports, registers and formats are given in the
interface document (Dipper-IFD interface); this document explains how the block works and
why its sizes are what they are.

Rates and the clock
-------------------

A minimum-size 200GbE frame is 64 bytes plus 20 bytes of preamble and inter-frame gap,
which take 84 x 8 / 200 Gb/s = 3,360 ps on the wire. A sender that runs 100 ppm fast sends
one every 3,359.66 ps, and each slice must finish a packet every four cycles, so the
period must be at most 839.92 ps. We use 839.8 ps, which is 1.19 GHz to three figures and
leaves 138 ppm. A period of 840.3 ps would lose one frame in every 2,800 at line rate.

A beat carries 32 bytes, so at 839.8 ps a slice takes 305 Gb/s and a packet never has more
beats than the cycles it occupies on the wire. Packets offered closer than four cycles
apart are held off with ``rx_tready``.

Every packet makes one fragment-table read and one write, and one binding-table read.
With one packet every four cycles, each single-port SRAM has at least two free cycles
between packets for configuration writes and the write-back.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 26 20 20

   * - Level
     - Module
     - Instances
     - Own size (plan)
     - Memories
   * - slice
     - ``ifd_slice``
     - ``u_slice0`` to ``u_slice7``
     - 26,000 placed
     - six ``fakeram_256x64``
   * - top
     - ``ifd_top``
     - one
     - 13,500 placed, 1,024 of them bus flops
     - none

The slice is hardened once and placed eight times with no parameter override. The whole
block is then about 8 x 26,000 + 13,500 = 221,500 instances with 48 SRAMs. The slice's size
is set by ``HEADER_BYTES`` in ``ifd_pkg``: 96 to 160 is accepted, and the value is chosen
once the first synthesis has been placed (see `Sizes and margins`_).

Clocks, resets and modes
------------------------

Both levels have one clock port, ``clk_core``. In function it carries the 839.8 ps core
clock. In scan shift the chip's clock controller drives the same port from the 250 MHz
test clock, which the shift constraints name ``test_clk`` (4.0 ns).

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Mode
     - Levels
     - Case analysis
     - Clock
   * - ``func``
     - slice, top
     - ``scan_en`` = 0
     - ``clk_core``
   * - ``swoff``
     - top
     - ``scan_en`` = 0, clamp enable register's output = 1
     - ``clk_core``
   * - ``shift``
     - slice, top
     - ``scan_en`` = 1, and at the top the clamp enable register's output = 0
     - ``test_clk``

The clamp enable is a register fed by ``pc_sw_iso`` in ``ifd_pwr_ctrl``, in one copy for each
of slices 4 to 7 behind one sampling register (see Floorplan for where each sits). One register could not reach
the 1,700 clamps across the east half in a cycle (the first placement of the top missed
setup on over 1,200 buffer-write paths of slices 4 to 7 through them), so each copy is
placed by its slice's clamps. The copies and the
sampling register stay out of the scan chains, like the reset synchronizer, so shift
never toggles the clamps. A constant on
the ``pc_sw_iso`` port does not pass through a flop, so the case analysis of ``swoff`` and
``shift`` is set on the register's output pin. In ``func`` the register is left free, so
the paths from it through the clamps to the always-on flops are timed at ``clk_core``. This
matters on resume, when isolation is released while slices 0 to 3 are running.

``rst_n`` is the chip reset and is asynchronous. A two-flop synchronizer in the top, behind
its wrapper and outside the scan chains, asserts the internal reset at once and releases it
on a clock edge. Every other flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous one. The top registers the reset again for each slice and for each unit of the strip
(the crossbar, the broadcast and each receive guard), beside it, so that no reset net
crosses the die within a cycle. Slices 4 to 7 are also held in reset while the registered
``pc_sw_rst_n`` is low. The power-control
inputs are synchronous to ``clk_core``.

The clamp enable register resets to 1. A chip reset while slices 4 to 7 are off therefore
keeps their clamps closed, and the register follows ``pc_sw_iso`` from the first edge after
reset.

Slice
-----

A slice is a pipeline that never stalls once a packet's header window has been handed
over. Back-pressure acts only at the receive port: a packet is not started unless the
descriptor queue has room for it and for every packet still in the pipeline.

.. list-table:: Units of the slice
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Work
   * - ``ifd_rx_stage``
     - Drives ``rx_tready``, spaces packet starts at least four cycles apart, reserves a
       descriptor queue entry for every packet, classifies configuration packets from
       beat 0 and drops other packets while the slice is not enabled.
   * - ``ifd_hdr_window``
     - Collects the first ``HEADER_BYTES`` bytes into the window and hands it over, held
       stable for four cycles.
   * - ``ifd_buf_writer``
     - The two-entry beat store. Its head register drives the packet buffer port and
       feeds the window, and a beat that arrives while the head waits is held in the
       second entry until the head leaves.
   * - ``ifd_outer_parser``
     - Ethernet with up to two VLAN tags, outer IPv4 or IPv6, then GTP-U, VXLAN or GRE.
       Gives the tunnel key, the inner offset, the fragment fields and any exception.
   * - ``ifd_inner_parser``
     - Extracts the inner addresses, protocol and ports.
   * - ``ifd_sym_hash``
     - Orders the two address and port pairs, then takes the CRC-32 over two stages.
   * - ``ifd_bind_table``
     - Four SRAMs, one a way. Reads all four, then compares the 32-bit key and its type and
       selects the way in one cycle.
   * - ``ifd_frag_tracker``
     - Two SRAMs holding 256 contexts of 128 bits, with aging.
   * - ``ifd_desc_builder``
     - Chooses the engine, numbers the packet and queues the descriptor.
   * - ``ifd_cfg_handler``
     - Reads a configuration packet's records from the held window, sends them to the
       broadcast and applies the writes that come back.

Cycle table
~~~~~~~~~~~

Cycle 0 is the cycle in which a packet's first beat is taken at the slice's port. Each
beat enters a two-entry store whose head drives the packet buffer port in the cycle after
the beat is taken, and the window collects one beat a cycle from it. A packet
shorter than the window has its remaining window slots written with zeros, one a cycle, so
every window is handed to the parsers in cycle 4 when nothing holds the stream back, which
we call W. The 96-byte window has three slots, one fewer than the four cycles between
packets, so it holds the window register one cycle longer before the next packet's first
beat is taken. Windows are therefore at least four cycles apart, as the parsers need.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - 2-beat packet (64 bytes)
     - 3-beat packet (96 bytes)
   * - 0 to 3
     - beats 0 and 1 taken, window slot 2 written with zeros, window copied
     - beats 0 to 2 taken and collected, window copied
   * - 4 (W)
     - outer parser, stage 1: VLAN tags and the three possible IP header positions
     - the same
   * - 5 (W+1)
     - outer parser, stage 2: the 41-byte L4 region, fragment fields
     - the same
   * - 6 (W+2)
     - outer parser, stage 3: UDP, GTP-U, VXLAN, GRE and the inner Ethernet, reason, key
       and inner offset
     - the same
   * - 7 (W+3)
     - outer result; binding and fragment rows; inner parser copies 64 bytes at the inner
       offset, the last use of the window
     - the same
   * - 8 (W+4)
     - binding read of all four ways; inner IP header and ports
     - the same
   * - 9 (W+5)
     - binding compare and way select; tuple; symmetric order
     - the same
   * - 10 (W+6)
     - fragment context read; CRC-32 in two halves
     - CRC-32 in two halves
   * - 11 (W+7)
     - fragment key compare; CRC-32 combined
     - CRC-32 combined
   * - 12 (W+8)
     - offset, age and collision decision; choice of engine; descriptor loaded
     - choice of engine; descriptor loaded
   * - 13 (W+9)
     - ``desc_valid``; fragment context written back
     - ``desc_valid``

The fragment context is read in W+6 and written back in W+9. Windows are at least four
cycles apart, so the next packet's read (W+10 at the earliest) always follows the write,
and the tracker needs no bypass. The binding table reads once in W+4, so a configuration
write waits at most one cycle for a free cycle.

After reset each slice writes zero into every row of its six SRAMs, which takes 256
cycles, and fills the indirection table with its reset values. It raises ``rx_tready`` and
``cfg_wr_ready`` in the 257th cycle after its reset ends. Until configuration sets the ``CTRL`` enable bit, it
executes configuration packets and discards every other packet without a buffer write or
a descriptor. The control plane writes the enable bit last, after the binding table, the
indirection table and the registers. A slice that has just been reset can therefore always
be configured through its own receive stream, and no packet is dispatched by tables that
are still empty.

Top
---

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ``ifd_desc_xbar``
     - A four-entry queue for each slice in the strip above it, round-robin arbitration
       for each engine link, and one credit counter a link.
   * - ``ifd_cfg_bcast``
     - Round robin over the slices' write requests, with a stage of registers in the strip
       for each group of four slices. One write at most every five cycles goes to every
       slice at once, when every slice is ready.
   * - ``ifd_nb_pipe``
     - Two stages of 512 flops without reset. Stage 1 sits in the channel between slices 2
       and 3, stage 2 in the channel between slices 5 and 6.
   * - ``ifd_iso_clamps``
     - One clamp cell on ``VDD_AO`` for each output bit of slices 4 to 7.
   * - ``ifd_rx_guard``
     - Packet-open state of the receive and buffer ports of slices 4 to 7, drain at a packet
       boundary, and the clean-up of a packet cut by a slice reset.
   * - ``ifd_pwr_ctrl``
     - Registers the power-control inputs, holds the clamp enable register and drives
       ``pc_sw_idle``.

A slice reset alone (``pc_sw_rst_n``) does not reset the receive MAC or the packet buffer.
Without the guard, a slice reset in the middle of a packet would leave the buffer with an
open packet and the slice would parse the rest of the packet as a new one. The guard keeps
the open state on the always-on side, discards the rest of the received packet through
its last beat, and closes the buffer's open packet with an errored last beat.

Configuration broadcast
~~~~~~~~~~~~~~~~~~~~~~~

A broadcast with one holding register in the middle of the strip has to gather the granted
slice's 64-bit request from up to 400 um away and drive the write back out as far in one
cycle. In run t23 flat timing failed by 203.9 ps from the holding register into slice 7's
write register, and the top alone by 76.2 ps from slice 7's grant through the select into
the holding register (trial t24r). We therefore split the broadcast into two groups of
slices, west (0 to 3) and east (4 to 7), each with a stage of registers in the strip over
its slices, and a centre between them.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Register
     - Bits
     - Content
   * - ``west_seen``, ``east_seen``
     - 4 each
     - ``cfg_req_valid`` of the group's slices, one cycle old
   * - ``cfg_req_ready``
     - 1 a slice
     - The pulse to the slice, placed between the slice and its group
   * - ``west_request``, ``east_request``
     - 64 each
     - The granted request, or zero in the group without the granted slice
   * - ``west_ready``, ``east_ready``
     - 1 each
     - AND of the group's ``cfg_wr_ready``
   * - ``west_write_valid``, ``west_write``, ``east_write_valid``, ``east_write``
     - 65 each group
     - The write that drives the group's ``cfg_wr_valid``, ``cfg_wr_addr`` and ``cfg_wr_data``
   * - ``granted``, ``gather``, ``held``, ``held_valid``, ``offered``, ``ready_all``
     - 8, 1, 64, 1, 1, 1
     - In the centre, the grant, the gather flag, the holding register and its valid, the
       copy of the write valid, and the AND of the two group ready bits
   * - ``reset_history``
     - 3
     - In the centre, the last three samples of ``pc_sw_rst_n``

The round robin chooses in cycle t among the group valids, which are a cycle old. The
chosen slice gets its ``cfg_req_ready`` pulse in t+1, and at the end of that cycle both
group request registers load the AND-OR of their four slices' requests with their
``cfg_req_ready`` bits. In t+2 (``gather``) the holding register takes the OR of the two,
and it is valid from t+3. No new choice is made from t+1 until the write leaves the holding
register. The block in t+2 matters, because the group valid of t+2 still shows the slice's
request of the pulse cycle, and a choice then would take the slice's next record while the
first one is still on its way.

The centre offers the held write in cycle o when no write was offered in o-1 and both
group ready bits were set in o-1, which means that every slice showed ``cfg_wr_ready`` in
o-2. The offer is registered straight into both groups' write registers and into the
centre's ``offered``, so every slice sees the write in o+1. The holding register empties at
the end of o+1, the next choice comes in o+2 at the earliest, and the next offer in o+5, so
under load a write takes five cycles. The slices need writes at least four cycles apart,
which this gives without a spacing counter.

Both group request registers load on every grant, through clock gates that the centre's
registered grant enables. The group without the granted slice therefore takes zeros, and
the OR in the centre never merges an older request or passes the unknown contents of a
register that was never loaded. The write registers load through gates of their own on
every offer. All four gates are ``ifd_clock_gate`` instances.

Requests of slices 4 to 7 are masked in the centre with ``sw_rst_sample``, the power
controller's register of ``pc_sw_rst_n``, which falls two edges before those slices'
reset. A choice needs the sample high in its own cycle and in the three before it. The
sample alone would not do for a reset of three cycles or less. Its mask would end before
the group valid stops showing the request that the reset has dropped, and the slice would
be pulsed in its reset, or just after it, for a record that it no longer offers.

The stage adds 270 flops and four clock gates to the top. The top's synthesis has 4,252
flops and 18,282 cells of its own, against 3,982 and 17,812 with the single holding
register.

Power-down and resume
---------------------

#. The power controller raises ``pc_sw_drain``. Slices 4 to 7 stop taking packets at their
   next packet boundary.
#. ``pc_sw_idle`` rises once slices 4 to 7 hold no packet and no configuration write that
   the broadcast has not taken. The broadcast takes a write with its ``cfg_req_ready`` pulse
   and its group register samples the write at the end of that cycle, so a taken write is
   held in the always-on strip and is made in every powered slice.
#. The power controller raises ``pc_sw_iso``, then lowers ``pc_sw_rst_n``, and the regulator
   switches ``VDD_SW`` off.
#. On resume the supply returns with ``pc_sw_rst_n`` low and ``pc_sw_iso`` high. Isolation is
   released first and reset last. The slices sweep their SRAMs and wait for their enable
   bit, and the control plane writes all their configuration again, enable last.

While isolation is on, the clamps hold valid, ready and data at 0 and ``idle`` and the
broadcast ready at 1, so the broadcast skips the off slices and ``pc_sw_idle`` stays
correct. The broadcast reads the ready bits two cycles late, so the writes that it offers
in the first two cycles after the clamps open still count the resuming slices as ready.
Those writes arrive while the slices are held in reset, and are not taken. Every later
write waits for the resuming slices.

Power intent
~~~~~~~~~~~~

The power intent is ``upf/ifd_top.upf``. It has the supply ports and nets ``VDD_AO``,
``VDD_SW`` and ``VSS``, puts the top and slices 0 to 3 in ``PD_AO`` on ``VDD_AO`` and slices
4 to 7 in ``PD_SW`` on ``VDD_SW``, and has a power state table in which ``VDD_AO`` is
always on and ``VDD_SW`` is on or off. Both supplies run at the same voltage, so there are
no level shifters.

The isolation cells are the RTL's own clamps, so the file describes them and asks for no
new cells. Each switched slice has two strategies: its outputs clamped to 0 by AND cells,
and its ``cfg_wr_ready`` and ``idle`` clamped to 1 by OR cells. The isolation signal of
both is the slice's clamp enable register (``u_pwr_ctrl/iso_enable[n]``), which follows
``pc_sw_iso`` two edges later. A power-aware simulation that took the port instead would
isolate two cycles early.

OpenROAD's UPF reader takes neither supply commands nor isolation elements, so ``make
check-upf`` reads the full file itself and holds it to the synthesized top. Every output
bit of slices 4 to 7 must reach exactly one clamp whose cell, enable register and sense
are those of its strategy. The three bits of each descriptor's slice field are read by
nothing in the top (the crossbar fills the field in), so synthesis removes their clamps
and the check lists them. A copy with the domains alone, written from the full file, is
then read into OpenROAD. The check must fail on two damaged copies that it writes, one
with a strategy naming another slice's enable and one with an output left out.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Plan
   * - Die
     - 812 x 214 um, 3.8:1
   * - Slices
     - 90 x 180 um (1:2), slice n at x = 12 + 100 n um and y = 6 um, so the channels
       between slices are 10 um wide (see Slice size below)
   * - South margin
     - 6 um, for the receive port buffers and the ``rx_tready`` clamps; the buffer-write
       outputs and ``rx_tready`` have no port buffer, since a slice's own output buffer or
       a clamp drives each of them over a few um
   * - Strip
     - the top 28 um (26.7 um of rows), always on, holding the crossbar, the broadcast and
       the buffer-write clamps
   * - Pins
     - receive streams under their slice, buffer writes over their slice, engine links
       over the middle half of the north edge (x = 206 to 606 um), the neighbour bus in on
       the west and out on the east along the lower 130 um of the slices' height, power
       control, clock, reset and scan on the west

Inside a slice, the six SRAMs stand in two columns along the west and east edges with their
pins facing the logic between them. The west column is mirrored. The fragment SRAMs are
lowest and the binding SRAMs above them, following the data from the receive pins on the
south edge to the buffer-write, descriptor and configuration pins on the north edge.

Slices route signals on M1 to M5, with M1 and M2 rails under M5 straps and their supply
pins on M5. The top routes signals up to M7 and crosses the slices on M6 and M7, with
repeaters in the channels. Its M6 and M7 straps join the slices' M5 pins, and an M8 and M9
mesh runs under the bumps. The bumps sit on a 50 um grid, alternating between supply and
ground. ``VDD_AO`` and ``VSS`` bumps cover the west half and the strip row, and ``VDD_SW`` and
``VSS`` bumps the rest of the east half. Every top cell, including those in the east half,
is on ``VDD_AO``. The grid's V6 and V7 cuts stand on an 80 nm pitch, because the grid
generator spaces cuts by the technology LEF's 34 nm, while the kit's DRC deck asks for 45 nm
between V6 or V7 cuts. The rails of the strip and the channels reach the M7 straps through
stacks of one cut a layer, whose M3 to M6 pads sit on routing tracks. Stacks as wide as the
strap put a 0.5 um M3 pad on every rail under every strap, which closed three or four M3
tracks over the strip's whole height at each strap, and the router left 149 M3 shorts
against them in the middle of the strip (run t18).

The top's cells in the east half are on ``VDD_AO``, but the bumps there are ``VDD_SW`` and
``VSS``. The bus stage between slices 5 and 6 and its leg drivers draw about 4 mW, and in run
t18 they were fed from the strip through the channel's single M7 strap, which left 393 mV of
drop. M8 and M9 therefore stay on ``VDD_AO`` in a column over each east channel and the east
margin, reaching 8 um over the slices on either side, and M8 stays on ``VDD_AO`` in the south
margin, which joins the columns to the west half. The grid analysis needs each supply in
one piece, so every other supply strap on M8 crosses the columns on ``VDD_SW`` and the straps
between them become ``VDD_AO`` pieces over the columns. A probe with a uniform activity of
0.25 on the placed top read 69% of drop on ``VDD_AO`` without the columns, 4.7% with columns
reaching 4 um and 3.8% with 8 um (trials t19, t20 and t21a), so the columns alone do not
bring the east half within the top's 2.0%.

The slices' halo is 1.2 um high, so the south margin's last row ends 0.15 um below it. With
1.08 um the top rail of that row lay on the halo's edge and had no via stack, and its cells
saw 124 mV of drop on ``VSS`` (run t18).

The neighbour bus stages sit in the channels between slices 2 and 3 and between slices 5
and 6, where the top owns every layer, so the bus drops from M6 to its flops without taking
M7 over a slice. The legs are about 306, 300 and 206 um. Each leg is one M6 wire driven by
a BUFx12f beside its source. A straight leg of 306 um has about 200 ps of wire RC at SS,
well inside its cycle or port budget. Left to repair, the legs took about 1,350 repeaters
(run t10), and M6 overflowed where their wires came down to those in the channels between
slices 3 and 5.

The bus keeps to the lower 130 um of the slices' height, its pins on the west and east
edges and its stages in their channels alike. The upper 50 um of M6 over the slices also
carries wires that leave the crowded strip. In run t18 the bus was spread over the whole
height, and the router sent 101 of the 512 middle legs, nearly all of those above 140 um,
up a channel and through the strip on M2 to M5. Those legs were about 380 um long and
reached 1.07 ns of slew at their ends.

Each engine link's 66 pins are grouped, engine 0 westmost, over the middle half of the north
edge.

The strip is 6 um taller than the plan's 21 um. At the middle of the strip the crossbar's
head buses from all eight slices, the broadcast's requests and writes, the scan and clock
nets and the local wiring of the crossbar's 3,300 gates need more horizontal tracks than
M2, M4 and M6 offer in 21 um, and the rest turned down onto M6 over slice 3. With rows of
20.7 um, global routing still overflowed after 34 extra passes (run t11). With 26.7 um it
routed without overflow (run t13).

A few of the top's registers have a placement region of their own. The reset synchronizer
and the registers that sample ``pc_sw_drain``, ``pc_sw_iso`` and ``pc_sw_rst_n`` sit in the
channel between slices 3 and 4, half-way between the power-control pins and the farthest
switched slice. The registers that drive ``pc_sw_idle`` sit beside the pins on the west
edge.

The whole broadcast has the strip as its region. Within it the placer is left to put each
group's registers near the middle of its four slices (about x = 207 and 607 um), each
``cfg_req_ready`` between its slice and its group, and the centre near x = 406 um, next to
the sample of ``pc_sw_rst_n``. No region holds them there yet. A placement script finds
the groups as ``u_cfg_bcast.west_*`` and ``u_cfg_bcast.east_*``.

Clock trees
-----------

Each level has one tree from its ``clk_core`` port. Before routing it is estimated with
M5's resistance, because its trunks take the upper layers. The RTL gates the clock of registers that hold for many cycles (the
window slots, the descriptor queue, the fragment tracker's packet state, the
configuration handler and the broadcast's group registers), and synthesis adds a gate
for any other enable of eight or more registers on the port's clock. Registers that load on
nearly every beat stay ungated: the indirection entries and the beat store's second entry,
which loads on every cycle in which the store is not full. The beat store's head loads as
often, but it has a gate in the RTL, because its enable depends on ``pbw_ready`` and that
late input must not reach the 293 data selects.

Before the tree is built, every gate with more than eight registers is copied, so that each
copy (an x5 gate) drives up to eight nearby registers directly and no gate has a tree of its
own behind it. The tree builder then balances the ungated registers against the gates' own
delay. The SRAM clock pins are taken off the net before the tree is built, and each is then
joined to the nearest leaf net that arrives within 15 ps of the registers' median, so the
SRAMs are clocked with the registers around them. An SRAM's clock pin loads a leaf with
25 fF, as much as forty registers, so the slice's ECO later gives each SRAM a buffer of its
own beside the pin, on the input of the leaf that it joined. The leaf's registers then
arrive with those of other leaves, and the SRAM about 10 ps earlier than before.

The top's registers lie along a die 812 um wide, and the tree builder's own tree over that
shape clocked them from 379 to 947 ps. They hang instead on a trunk of our own, an H-tree
along the strip with a node over each half slice. Below each node one leaf takes the
strip's registers and one each 45 um of the channel's height, since the bus stages fill
two channels from top to bottom. The tree builder grows a local tree below each leaf, and
leaves whose registers arrive early get buffers ahead of them until every leaf is within
about 10 ps of the latest.

A slice's registers sit behind its clock pin by its own tree's median latency, which the
slice's abstract writes beside each timing view (231.0 ps at SS and 148.5 ps at FF for the
final slice of run e1). Each slice's pin therefore has a leaf of its own on the node nearest
it, and buffers ahead of every register leaf delay the top's registers until the slices'
registers line up with them. Below the node both paths are mostly cells, so the match holds
at both corners: in run t11 the slices' registers arrive 13 ps after the top's at SS and
18 ps after at FF. An earlier top gave the slices a separate H-tree of long wires from the
port, matched at SS. At FF its wires, whose delay does not change with the corner, left the
slices' registers 100 ps behind the top's, and hold at the slices' receive inputs took
8,457 buffers (run t10c).

The insertion delay has two parts. The clock port is on the west edge, and the slices'
pins are balanced to the farthest of them, slice 7's, about 790 um along the strip, which
the trunk reaches at about 490 ps at SS (run t10). The slice's own tree then adds its median
register latency (231 ps at SS in run e1, 256 ps on the clock-tree database of run x5), and the top's
registers are delayed to meet the slices' registers, at about 745 ps in run t24. Every path
between the levels has most of that delay outside its common clock path, so each 100 ps of
insertion costs about 5 ps of on-chip variation on each of them. The trunk's part is set by
the die's width and the trunk's buffering. A spine of strong repeaters on M7 along the strip,
with a drop to each slice's pin, could shorten it, but we have not built or measured one.

The top's insertion delay is thus about 710 to 750 ps at SS, and the port budgets count from the
mean arrival, so a path from a top port into a slice loses about 60 ps to on-chip variation
at SS and 45 ps at FF. That leaves the receive inputs with 26 ps of setup at SS and -29 ps of
hold at FF after the tree (run t11), too little for delay cells, which take twice as long at
SS as at FF. With the router's default layer assignment the tree read about 190 ps slower
on the global routes than estimated (run t13n), because most of it lay on M2 and M3. The
top's global route therefore assigns layers by each net's resistance, and the same tree
then reads 585 to 748 ps at SS, with 86 ps of skew (run t14).

Leaves balanced on estimates drift apart once they are routed. Extracted, the trunk's M6
branches along the strip are 40 to 60 ps slower than their estimate, and the legs down the
channels 25 to 35 ps faster. In run t23 the registers on port paths therefore spread from
67.6 ps before the mean to 41.1 ps after it at SS, where 42 ps is allowed each way. The
top's ECO stage finds the first trunk buffer above each port register, and puts delay
links ahead of every trunk buffer whose port registers are early, as far as its latest
port register allows. It then repairs setup and hold again. Its first round starts from
the global route stage, times new global routes and routes every signal net of the top.
Its second round times the extraction of those routes and routes again only the nets
that it changed. In run t24 the repair
changed 2,985 cells, most of them in the strip, and a route of only the changed nets
stopped three times on a pin that the kept wires had left without access. The whole route
ended clean in 71 minutes. On a copy
of run t23's routes, 28 links brought the port registers to between 31.3 ps before and
1.6 ps after the mean at SS, and between 22.3 ps before and 7.3 ps after it at FF, in the
late arrivals that the flow reads.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. The constraints name the
register nearest that mean, and the tool picks it when they are read, so every stage after
the tree reads them once its wires have parasitics. Picked on wires of no length, it was a
reset register of the top, and the flow read the top's inputs 41 ps better in setup and
19 ps worse in hold than sign-off (run t27c). The top's budgets are the specification's. A slice port is reached through the top's wiring and at most one clamp or
guard gate, which we allow 80 ps on the receive side and 100 ps on the way out. Ports
between a slice and the strip registers get half the period each way.

The receive inputs also arrive up to 50 ps early. A top port path shares no clock path with
the slice's clock pin, so 5% on-chip variation on the top's insertion delay moves it early
at FF (529.4 ps to the reference register against 470.2 ps to the slice pin in run t23).
The same pins feed the slice's header decode, whose setup leaves the top no room for delay
cells, so the slice takes the hold on its own branches into the beat entries.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Slice port
     - Budget (ps)
     - Derivation
   * - ``rx_*`` inputs
     - 420, and -50 early
     - top's 340 plus 80 of top wiring and guard; 50 of on-chip variation early
   * - ``rx_tready``
     - 440
     - top's 340 plus 100 of clamp, guard and wiring
   * - ``pbw_*`` outputs
     - 480
     - top's 380 plus 100
   * - ``pbw_ready``
     - 440
     - top's 380 plus 60 of wiring
   * - ``desc_*``, ``cfg_*``, ``idle``
     - 420
     - half the period, against the strip's registers
   * - every port in shift
     - 1,000
     - as at the top

Broadcast legs
~~~~~~~~~~~~~~

Slice n's north edge runs from x = 12 + 100 n to 102 + 100 n um. The group registers sit
near the middle of their four slices, at 207 um (west) and 607 um (east), and the centre
near 406 um, so a group reaches its farthest slice pin over 195 um and the centre over
199 um (west) or 201 um (east). Every leg that ends or starts at a slice pin has the slice's
``cfg_*`` budget of 420 ps. The others run between the strip's registers and have a whole
period.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Leg
     - Distance (um)
     - Budget
   * - Slice pins to the group registers (``cfg_req_valid``, ``cfg_req_addr``,
       ``cfg_req_data`` through the AND-OR, ``cfg_wr_ready``)
     - up to 195
     - 420 ps
   * - Group registers to the slice pins (``cfg_req_ready``, ``cfg_wr_valid``,
       ``cfg_wr_addr``, ``cfg_wr_data``)
     - up to 195
     - 420 ps
   * - Group valids through the round robin to ``cfg_req_ready``
     - 402 to 597
     - one period, with the round robin's logic
   * - Group request registers to the holding register
     - 199 or 201
     - one period
   * - Centre to the group write registers and to the enables of the group clock gates
     - 199 or 201
     - one period, less the gate's setup
   * - Group ready bits to ``ready_all``
     - 199 or 201
     - one period

The round-robin loop is the longest. Its far end depends on where the placer puts each
``cfg_req_ready`` between 607 um and slice 7's pins, and it is shorter than the loop of
the single-stage broadcast, 612 to 792 um from slice 7's pins to the centre and back,
which did not fail.

Slice size
~~~~~~~~~~

The plan sized the slice at 88 x 176 um for 26,000 placed instances at 53% utilization.
The first placements with the 128-byte window gave 26,669 instances at 55.6% of that core,
because the cells came out larger on average than planned, so the slice was widened to
90 x 180 um, still 1:2, with 10 um channels. On that core the same netlist placed at 53.4%.
The clock-tree work then turned 140 small clock gates into enable flops and left the head
and skid registers ungated, which added about 2,900 cells: the slice now synthesizes to
29,993 cells and places 29,273 at 54.8% (run s12), 12.6% above 26,000 and 1.8 points above
53%. With the 96-byte window the two misses sum to less than with 128 bytes, so
``HEADER_BYTES`` is now 96 (see the run record Slice size and placement).

Latency
~~~~~~~

The specification allows 24 cycles from the first beat at the top's receive port to the
descriptor at the engine port, without contention. The plan gives the slice 16 and the top
4, with 4 in hand. The receive stream reaches the slice without a register, the cycle
table gives 13 cycles to the slice's descriptor port, and the crossbar takes 3, so the
latency is 16 cycles (the ``latency`` bench run measures 16). Each further 32 bytes of
window adds one cycle.

IR drop
~~~~~~~

The limit is 3% of the supply at 1.25 times peak power. Static drop is linear in current,
so that is 2.4% at peak. The slice is given 0.4% and the top 2.0%, because their drops add.
The SRAMs count 4 mW each.
