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

![Placed ifd_slice](runs/slice_place.png)

The slice of run s12 (90 x 180 um), placed: the fragment SRAMs at the bottom of the two
columns, the binding SRAMs above them, the logic between the columns. Below, the placed
top of run t7 (812 x 208 um), with the eight slices under the always-on strip.

![Placed ifd_top](runs/top_place.png)

## Status

The design is not signed off. The slice has been taken to GDS (run r2) and through a whole
`signoff` run: 22 of its checks pass and it fails on setup and hold slack, 24 router
markers with the 3 shorts that they cause, clock-pin slew and signal slew. The top has a
clock tree (run t7c); its global routing was stopped while still removing overflow, so it
has no routed database, no GDS and no whole `signoff` run yet. The RTL is not frozen,
because the top's timing still calls for changes. Every open item stands in
`signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period | 839.8 ps | 839.8 ps in every constraint file | |
| Cycles per packet, sustained workload | at most 4.0 | 4.0 | `signoff` on the slice, run r2 |
| Latency, first beat to descriptor | at most 24 cycles | 17 | `signoff` on the slice, run r2 |
| Slice setup / hold slack, signoff at SS / FF | at least 0 | -82.5 / -9.2 ps (open) | `signoff` on the slice, run r2 |
| Slice router markers, shorts | none | 24 markers, 3 shorts (open) | `signoff` on the slice, run r2 |
| Slice static IR drop at 1.25 times peak | at most 0.4% (the slice's share) | 0.175% on VDD, 0.155% on VSS, 54.0 mW | `signoff` on the slice, run r2 |
| Slice DRC, LVS | no class beyond a stock block's | DRC passes; LVS fails on the 3 shorts (open) | `signoff` on the slice, run r2 |
| Slice placed instances | about 26,000 | 29,273 placed, 31,658 routed | runs s12, r2 |
| Slice utilization | 53% | 54.8% placed, 56.3% routed (open) | runs s12, r2 |
| Slice clock latency and skew at SS | reported | 122 to 188 ps, skew 44 ps | `make measure` on run r2 |
| Top setup slack at SS, func / swoff / shift | at least 0 | -127.4 / -127.4 / +1,624 ps placed, -190.5 ps after the tree (open) | runs t7, t7c |
| Top own instances | about 13,500, at most 27,000 | 28,196 placed, 33,388 after the tree (open) | runs t7, t7c |
| SLVT share, slice / top | at most 32% | 17.3% / 9.2% | `make measure` on run r2, run t7c |
| Mutants caught, default draw | 26 of 30 and 14 of 20 (control) | pass at both levels | `.ci/run` at 053b665 |
| Line and branch coverage | 90% | pass at both levels | `signoff` on the slice, run r2 |
| Scan flush, every chain | every chain shifts | 4 slice and 36 top chains pass | `make scan-flush` on the trees of s12 and t7c |
| Isolation simulation | no unknown in always-on logic, workload after resume | pass: 3,982 top flops known, 3,399 of 3,405 outputs, workload at 4.0 | `make isolation` on the trees of s12 and t7c |
| Top IR drop, DRC, LVS, flat timing | as specified | not run yet | |

The run table in `runs/` lists every run that decided something, each with its record.
Figures of the top rest on views of the slice written from its clock-tree database, so
they are estimates. The IR maps of the slice's rails are `runs/slice_ir_vdd.png` and
`runs/slice_ir_vss.png` (`make ir-map`, white for no drop, dark red for the worst).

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

The test command is `.ci/run` (about 17 minutes on 15 cores from a clean checkout). It runs `signoff` for lock, design, bench and mutants at
both levels, the four-state simulations, the slice from RTL through placement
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
