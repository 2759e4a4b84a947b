Top control paths and clock
===========================

With the 90 x 180 um slice the top placed at -190.0 ps (run t4). Every path under -40 ps
crossed the die in one cycle from a single register: the reset synchronizer to the
drained flags beside slices 4 to 7, ``pc_sw_drain`` to one drain register that served all
four guards, that register to ``rx7_tready``, and the broadcast's grant register to slice
0's ``cfg_req_ready``::

  u_reset_sync.rst_n_sync -> u_pwr_ctrl.slice_drained[*]   -189.97
  pc_sw_drain -> u_pwr_ctrl.drain                          -161.40
  u_pwr_ctrl.drain -> rxN_tready                            -93.16
  u_cfg_bcast.cfg_req_ready[*] -> u_sliceN/cfg_req_ready    -75.55

The RTL now samples each power-control input once and copies it beside each switched
slice (drain and ``pc_sw_rst_n`` one edge later than before, which the interface and the
bench follow), gathers the drained flags in two stages with the drain flag delayed to match,
gives the guard's receive and buffer-write sides their own reset registers, and registers
the broadcast's grant twice, beside the slices' pins and beside the holding register. The
registers that sample the inputs were first kept beside the west pins and then moved to the
channel between slices 3 and 4 with the reset synchronizer (runs t6 and t7). The first
boxes were as wide as the channel and shut out the buffers of the nets that cross it, so
detailed placement failed on 78 of them (DPL-0036); the boxes now leave a lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst path
     - WNS func (ps)
   * - t4
     - 90 x 180 um slice
     - reset synchronizer to the drained flags
     - -190.0
   * - t5
     - input samplers and copies, grant registered twice
     - drain gather to ``pc_sw_idle``, through an AND placed in the east
     - -222.2
   * - t6
     - gathered flags, guard resets split, west region
     - reset synchronizer to the west samplers
     - -144.0
   * - t7
     - samplers and synchronizer in the centre channel
     - ``nb_in`` to stage 1, ``pc_sw_iso`` to its sampler 400 um away
     - -127.4

The top's first clock tree (run t7c) treated the slices as macro sinks and clocked them
late: hold at their inputs failed by up to 174 ps, and hold repair gave up after 12,601
buffers (RSZ-0060). A slice's registers sit 292 ps behind its pin at SS, so the slices' pins
now come off the net, a buffer beside the port feeds an H-tree of seven buffers along the
strip, and the top's register tree hangs behind a chain of buffers that makes it arrive
292 ps after the slices' pins. A second call of the tree builder for the slices stopped in
its characterization (CTS-0065), so the H-tree is built by the top's clock file::

  [INFO FLW-0072] slice clock H-tree of 7 buffers at y 197.24 um
  [INFO FLW-0070] slice pins at 524 ps, top registers at 638 ps, 178 ps to add
  [INFO FLW-0071] 8 links ahead of the register tree, -4 ps left

The chain is matched at SS only. At FF the slices' pins arrive at 406 ps and the top's
registers at 469 ps, 63 ps apart against the slices' 170 ps or so, so hold at the slices'
``pbw_ready`` inputs still fails by 47.7 ps and took 4,731 hold buffers. Setup after the
tree is -190.5 ps, at the ``pbw_ready`` inputs of slices 4 to 7 through their guards. A
chain of the same buffers as the slices' own trees, matched at both corners, is the next
step. The top's own instances (33,388 after the tree) are above the limit of 27,000.

The slice's registers sit 292 ps behind its pin by the clock-tree stage's estimate, which
the chain was matched to. Once routed and extracted (run r2, ``make measure``), they sit
122 to 188 ps behind it, so the chain is about 130 ps too long for the routed slice. The
top has not been timed on the routed slice's views yet. The chain's length must come from
those views, at both corners, before the top is routed again.
