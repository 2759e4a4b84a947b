# Dipper-IFD

Dipper-IFD is the eight-slice inner-flow dispatcher of a 1.6 Tb/s mobile-core inspection
processor, in ASAP7 at 1.19 GHz (839.8 ps). Each slice takes one 200GbE receive stream,
writes every packet to the shared packet buffer and builds a 64-bit descriptor that names
the engine cluster for the packet, after parsing GTP-U, VXLAN and GRE tunnels, tracking
outer IPv4 fragments and looking up tunnel bindings. The top switches the descriptors to
eight engine clusters over credit links, broadcasts configuration writes, carries a
neighbour's 512-bit bus across the die in two cycles and isolates the four slices that sit
on a switched supply. The block has two levels: `ifd_slice`, hardened once and placed
eight times with six SRAMs each, and `ifd_top`.

![Routed ifd_slice](runs/slice_route.png)

The routed slice of run b4 (90 x 180 um): the fragment SRAMs at the bottom of the two
columns, the binding SRAMs above them, the logic between the columns. Below, the routed top
of run t23 (812 x 214 um), with its M6 wires in blue and M7 in pink: the neighbour bus
crosses the eight slices on M6, and the strip of top logic runs along the north edge.

![Routed ifd_top](runs/top_route.png)

## Status

The design is not signed off. The RTL was frozen at d91b4d3. One change came after it, the
beat store with two fixed entries (c9c1314), for the slice's setup miss from `pbw_ready`
in run e2; later RTL changes still need a reason from a report, a review or a failing test.

The slice was built from that RTL to GDS (run b4), and targeted ECOs on its routed
database followed. With the ECO of trial x2, its whole `signoff` run ends
`SIGNOFF PASS ifd_slice: 27 passed` (setup +1.0 ps, hold +6.8 ps). Its hand-off views are
built by `make views`.

`make signoff` has run once, at 8fe4e51 on 12 threads (run t23, record make signoff and
top run t23). It built the slice of trial x1, which ended `SIGNOFF OPEN` on two setup
misses that x2 then closed, and the top on x1's views. The top routed without a marker in
66 minutes and its whole `signoff` run ends `SIGNOFF FAIL`. 21 checks pass, and routing and
LVS fail only on their emptied pending rows, now removed. DRC fails on 300 M5 bends in the
rails' via stacks (the grid now puts a rectangle over each, not yet routed), and IR drop (`VDD_AO`
5.19%, `VSS` 4.26%, `VDD_SW` 3.62% against 2.0%), setup (-103.7 ps) and hold (-28.3 ps),
port skew, slew, port buffers and levels are open. The scan flush, four-state and
isolation simulations, floorplan, UPF and measure checks pass, and flat timing is open.
`make signoff` ran a second time at c477b6d on 11 threads (run t24, record make signoff,
run t24), on the slice of x2 with port buffers on every slice-driven port, repair on the
extracted routes and delay links for the early port registers. Its top routed clean and
read -76.2 ps before its ECO, against -105.7 ps in t23. The ECO's detailed route stopped
three times on a pin without access and started again each time, so the run was stopped
there, and it has no sign-off figure in this table. Hold at the slices'
receive inputs cannot be repaired at the top, and trials x3a to x3d give the slice a
receive hold budget of -50 ps for it. They meet that budget but miss setup, hold and clock
slew on the slice's named ECO edits, which were written for x2's layout (record Slice
receive hold budget). Every open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period | 839.8 ps | 839.8 ps in every constraint file | |
| Cycles per packet, sustained workload | at most 4.0 | 4.0 | `signoff` on the slice, run b4 |
| Latency, first beat to descriptor | at most 24 cycles | 16 | `signoff` on the slice, run b4 |
| Slice setup / hold slack, signoff at SS / FF | at least 0 | +1.0 ps / +6.8 ps; -0.7 and -18.0 ps in trial x1 and run t23 | `signoff` on the slice, trial x2 |
| Slice router markers, DRC, LVS | none; no class beyond a stock block's | 0 markers; DRC and LVS pass | `signoff` on the slice, run b4 |
| Slice clock-pin slew at TT | at most 60 ps | passes; 72.0 ps on 16 pins in run b4 | `signoff` on the slice, trial x1 |
| Slice signal slew | at most 320 ps | passes; 1 pin at 335.9 ps in run b4 | `signoff` on the slice, trial x1 |
| Slice static IR drop at 1.25 times peak | at most 0.4% (the slice's share) | 0.164% on VDD, 0.157% on VSS, 54.6 mW | `signoff` on the slice, run b4 |
| Slice placed instances | about 26,000 | 26,749 placed, 29,533 routed | run b4 |
| Slice utilization | 53% | 52.6% placed, 54.8% routed | run b4, `make check-floorplan` |
| Top setup slack at SS, func / swoff / shift | at least 0 | -103.7 / -94.0 / +1,920.0 ps, no repair after the global routes (open); -61.5 ps func on the ECO's extraction with repair, not routed (trial t23e) | `signoff` on run t23 |
| Top hold slack, worst of SS and FF | at least 0 | -28.3 ps at FF on 770 endpoints at the slices' receive inputs (open) | `signoff` on run t23 |
| Top own instances | about 13,500, at most 27,000 | 24,386 placed, 29,691 after the tree, 31,574 routed (open) | run t23 |
| SLVT share, slice / top | at most 32% | 15.7% / 8.8% | `make measure` in `make signoff`, run t23 |
| Clock latency and skew at SS, slice / top | reported | 172.9 to 303.7 ps, skew 105.1 ps / 692.6 to 898.2 ps, skew 117.8 ps | `make measure` in `make signoff`, run t23 |
| Mutants caught, default draw | 26 of 30 and 14 of 20 (control) | top 29 of 30 and 19 of 20, slice 29 of 30 and 18 of 20 (the slice with its configuration bench) | `.ci/run` at 0253c62 |
| Line and branch coverage | 90% | top 100% and 99.7%, slice 100% and 99.5% | `.ci/run` at 0253c62 |
| Scan flush, every chain | every chain shifts | 4 slice and 36 top chains pass, 0011 through slices 4 to 7 | `make scan-flush` in `make signoff`, run t23 |
| Flat timing, every mode at SS and FF | no violation | setup -203.9 ps (the configuration broadcast's u_cfg_bcast.held[32] into slice 7), hold -34.7 ps at FF (open) | `make flat-timing` in `make signoff`, run t23 |
| Isolation simulation | no unknown in always-on logic, workload after resume | pass: 3,982 of 3,982 top flops known, 3,399 of 3,405 outputs, workload at 4.0 | `make isolation` in `make signoff`, run t23 |
| Top global routing overflow | none | 0, before and after the repair on the global routes | run t23 |
| Top detailed routing | no marker | 0 after 9 passes (66 min on 12 threads); routing passes at sign-off | run t23 |
| Top IR drop, DRC, LVS, port skew | as specified; IR drop at most 2.0% (the top's share) | IR drop VDD_AO 5.19%, VSS 4.26%, VDD_SW 3.62%; DRC 300 markers of M5.AUX.3 (M5 bends in the rails' via stacks); LVS passes; port skew 67.6 ps against 42.0 ps; slew over 320 ps on 361 pins, 1,174 ports without a buffer (open) | `signoff` on run t23 |

The run table in `runs/` lists every run that decided something, each with its record.
Figures of the top rest on the slice's Liberty views and on the flow's own parasitics
where no sign-off run is named, so they are estimates. The IR maps of the rails are
`runs/slice_ir_vdd.png` and `runs/slice_ir_vss.png` (slice, run b4) and
`runs/top_ir_vdd_ao.png` and `runs/top_ir_vss.png` (top, run t23), made by `make ir-map`,
white for no drop and dark red for the worst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | The project's own model of the `fakeram_256x64` SRAM, whose write replaces the word |
| `model/` | Python reference model and the generator of the test cases |
| `tb/` | Top-level testbench and its test plan |
| `tests/cases/` | Generated test inputs and expected descriptors |
| `tests/fourstate/` | Four-state simulation of the top in Icarus |
| `tests/scan/`, `tests/isolation/` | Scan shift through every chain, and the top's netlist with slices 4 to 7 unknown under isolation |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, synthesis, scan, floorplan, placement and checks, one folder a block |
| `signoff/`, `designs/` | Sign-off configuration of each level and its locked limits |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |

## Tools

The project needs the machine's EDA tools (Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13), the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, Python 3.11, and `signoff`, the sign-off command. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

The test command is `.ci/run` (9 min 27 s on 15 cores from a clean checkout at d071d31, alone; 11 min 35 s at 78bf4e1, beside a top floorplan run; 17 min 39 s at 0253c62,
beside a global route of the top; 15 min 16 s at b9465cc beside detailed routing). It runs
`signoff` for lock, design, bench, coverage and mutants at both levels, side by side, the
four-state simulations, the slice from RTL through placement
(`make ci-flow`, which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the floorplan and scan checks of the
placed slice (`make check-floorplan`), and `signoff --early` at both levels.

```
make finish BLOCK=ifd_slice THREADS=8   # the slice from RTL to GDS, stage by stage
make views BLOCK=ifd_slice              # hand-off views: LEF, Liberty a corner, netlist, SPEF, SDC, GDS
make slice-abstract                     # the slice's LEF and Liberty for the top
make top-finish THREADS=8               # the top from RTL to GDS with eight slices
make signoff                            # every level from a clean checkout, signoff and the own scripts
make fourstate scan-flush isolation     # four-state, scan shift and isolation simulations
make measure flat-timing ir-map         # SLVT share, utilization and clock tree; flat timing; IR maps
make check-floorplan check-upf          # floorplan and scan targets of the slice; power intent
```

`build/` holds every result; each stage is redone when the content of its inputs changes.
`make signoff` takes several hours and runs outside CI. Each of the project's own checks
is seen to fail once on a bad input that its target makes for itself.
