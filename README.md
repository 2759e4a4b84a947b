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

The routed slice of run e2 (90 x 180 um): the fragment SRAMs at the bottom of the two
columns, the binding SRAMs above them, the logic between the columns. Below, the routed top
of run t18 (812 x 214 um), with its M6 wires in blue and M7 in pink: the neighbour bus crosses the eight slices on M6, and the strip of top
logic runs along the north edge.

![Routed ifd_top](runs/top_route.png)

## Status

The design is not signed off. The RTL is frozen at d91b4d3: later RTL changes need a
reason from a report, a review or a failing test. The slice was built from the frozen RTL
to GDS (runs s15 to e2) and taken through a whole `signoff` run, which ends `SIGNOFF OPEN`:
24 checks pass, and setup slack, clock-pin slew and signal slew are open. The top on that
slice's views (run t18) reads setup -42.9 ps and hold -27.1 ps on its global routes, with
no repair after its tree stage. Its detailed routing left 196 markers after 20 passes,
nearly all M3 shorts against a supply beside the via stacks of the strip's grid in the
middle of the strip. It was finished to GDS, and `signoff` ran on it without its drc check,
which did not fit in the time left. Of the checks that had ended, 17 pass, lvs and electrical fail, and slack is
open at -219.8 ps setup and -47.8 ps hold, since the top is not repaired after its tree
stage. The hold misses at the slices' receive inputs are traced in the run
record Top routed on the rebuilt slice.

The slice's setup miss runs from `pbw_ready` into the beat store's head register. A beat
store whose two entries never move takes `pbw_ready` off the 293 data bits (trials b1 to
b3, kept as a patch in `runs/`): on the global routes it reads TNS -181 ps against
-1,259 ps, with the worst paths moved to the `pbw_data` outputs. It is the reason for the
next RTL change, after which the slice and the top are built again. The slice's hand-off
views of run e2 (LEF, Liberty a corner, SDC of each mode, netlist, SPEF, GDS) are in
`build/ifd_slice/views`; the SDC and the copies were made by the commands of `make views`
run one by one, since the target would have rebuilt the slice from synthesis (its stamps
predate an edit of the slice's setup that only its global-route stage reads). `make signoff`
has not been run. Every open item stands in `signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period | 839.8 ps | 839.8 ps in every constraint file | |
| Cycles per packet, sustained workload | at most 4.0 | 4.0 | `signoff` on the slice, run e2 |
| Latency, first beat to descriptor | at most 24 cycles | 16 | `signoff` on the slice, run e2 |
| Slice setup / hold slack, signoff at SS / FF | at least 0 | -43.7 / +5.6 ps (setup open) | `signoff` on the slice, run e2 |
| Slice router markers, DRC, LVS | none; no class beyond a stock block's | 0 markers; DRC and LVS pass | `signoff` on the slice, run e2 |
| Slice clock-pin slew at TT | at most 60 ps | 60.7 ps on 3 of 3,946 pins (open) | `signoff` on the slice, run e2 |
| Slice signal slew | at most 320 ps | none over at SS; 11 pins over at FF, worst 324.6 ps (open) | `signoff` on the slice, run e2 |
| Slice static IR drop at 1.25 times peak | at most 0.4% (the slice's share) | 0.157% on VDD, 0.155% on VSS, 54.2 mW | `signoff` on the slice, run e2 |
| Slice placed instances | about 26,000 | 26,207 placed, 29,053 routed | runs s15, e2 |
| Slice utilization | 53% | 51.7% placed, 53.7% routed (open) | runs s15, e2 |
| Top setup slack at SS, func / swoff / shift | at least 0 | -42.9 / -30.2 / +684.0 ps on the global routes, -219.8 ps func on the detailed routes by the flow's extraction, no repair after the tree (run t18); -422.8 ps func routed in run t14 (open) | runs t14, t18 |
| Top hold slack, worst of SS and FF | at least 0 | -27.1 ps func and -29.2 ps shift on the global routes, -52.3 ps func on the detailed routes (run t18); -41.8 ps routed in run t14 (open) | runs t14, t18 |
| Top own instances | about 13,500, at most 27,000 | 25,979 placed, 33,422 after the tree (runs t13, t13c); 26,356 placed, 35,754 after the tree (run t18) (open) | runs t13, t13c, t18 |
| SLVT share, slice / top | at most 32% | 14.9% / 9.6% | `make measure` on runs e2 and t13n |
| Clock latency and skew at SS, slice / top | reported | 186 to 295 ps, skew 82 ps / 585 to 748 ps on the global routes, skew 86 ps | `make measure` on runs e2 and t14 |
| Mutants caught, default draw | 26 of 30 and 14 of 20 (control) | top 29 of 30 and 19 of 20, slice 29 of 30 and 19 of 20 (the slice with its configuration bench) | `.ci/run` at b9465cc |
| Line and branch coverage | 90% | top 100% and 99.7%, slice 100% and 99.5% | `.ci/run` at b9465cc |
| Scan flush, every chain | every chain shifts | 4 slice and 36 top chains pass, 0011 through slices 4 to 7 | `make scan-flush` on the netlists of e2 and t18 (the top's written from its global-route database) |
| Isolation simulation | no unknown in always-on logic, workload after resume | pass: 3,982 of 3,982 top flops known, 3,399 of 3,405 outputs, workload at 4.0 | `make isolation` on the netlists of e2 and t18 (the top's written from its global-route database) |
| Top global routing overflow | none | 0 after 11 extra passes (22 min); 0 after 16 extra passes (35 min) | runs t14, t18 |
| Top detailed routing | no marker | 15 markers after 20 passes (4 h 9 min on 12 threads) on M1 to M3 in the strip's middle (run t14); 196 after 20 passes (6 h 21 min on 12 threads), 149 of them M3 shorts against a supply beside the M7 straps' via stacks, 193 in the strip between x 300 and 500 um (run t18) (open) | runs t14, t18 |
| Top IR drop, DRC, LVS, flat timing | as specified | LVS fails on one short of VDD_AO to VSS through two signal nets; slew over 320 ps on 2,878 pins at SS; IR drop, DRC and flat timing not run (open) | `signoff` without drc on run t18 |

The run table in `runs/` lists every run that decided something, each with its record.
Figures of the top rest on the final slice's views (run e2) and on the flow's own
parasitics, so they are estimates. The IR maps of the slice's rails are
`runs/slice_ir_vdd.png` and `runs/slice_ir_vss.png` (`make ir-map`, white for no drop,
dark red for the worst).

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

The test command is `.ci/run` (15 min 16 s on 15 cores from a clean checkout at b9465cc,
beside the last passes of the top's detailed route; 19 min 52 s at b71d2f4 beside a global
route). It runs `signoff` for lock,
design, bench, coverage and mutants at both levels, side by side, the four-state
simulations, the slice from RTL through placement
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
