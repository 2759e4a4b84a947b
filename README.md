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

![Routed ifd_slice](runs/slice_route_x6.png)

The routed slice of run x6 (90 x 180 um): the fragment SRAMs at the bottom of the two
columns, the binding SRAMs above them, the logic between the columns. Below, the routed top
of run t23 (812 x 214 um), with its M6 wires in blue and M7 in pink: the neighbour bus
crosses the eight slices on M6, and the strip of top logic runs along the north edge.

![Routed ifd_top](runs/top_route.png)

## Status

The design is not signed off. The RTL was frozen at d91b4d3. Changes after it, each for a
report or a review:

| Change | Commit | Reason |
|---|---|---|
| Beat store with two fixed entries | c9c1314 | slice setup miss from `pbw_ready`, run e2 |
| Packet number on its own clock gate, so `desc_ready` leaves the incrementer | ed22e16 | slice setup -9.6 ps from `desc_ready` to `u_desc.packet_number[17]`, run x3f |
| Beat store's head drives `pbw_*` from flops | 36daf9d | slice output setup -1.1 ps at `pbw_data[3]` through the read-pointer select, run x3f |
| Group stage in the configuration broadcast | dcb19e6 | flat timing -203.9 ps from `u_cfg_bcast.held[32]` into slice 7 (run t23) and top setup -76.2 ps from `granted[7]` (trial t24r); reviewed before the RTL, see the design review's rows 16 to 21 |
| Only the GTP-U E flag starts the extension chain | 24cc749 | S or PN alone made the inner header's first byte read as an extension length (interface, Outer headers) |
| GRE and the inner EtherType declare the inner IP version, and a nibble that disagrees leaves the tuple not complete | 24cc749 | the inner parser chose IPv4 or IPv6 by the nibble behind GRE and VXLAN too (interface, Outer headers) |

Neither level is signed off with the current flow. Run x6 built the slice at bdf4af5, with
the parser repairs of 24cc749, from an empty build folder (`make finish BLOCK=ifd_slice
THREADS=4`, 48 minutes of routing and 54 of ECO), and its whole `signoff` run ends
`SIGNOFF PASS ifd_slice: 28 passed` with setup +12.0 ps at SS, hold +3.1 ps at FF, no pin
over the slew limit and 0.20% of static IR drop (record Slice run x6). Its ECO ends with
SLVT swaps of 81 cells on paths that the routed extraction shows under 5 ps, because the
repair misses them on its own estimates. The receive inputs keep their -50 ps hold budget,
which the slice takes inside. Since then the flow reads the port constraints after the
parasitics and undoes a threshold swap that breaks hold (record Top run t28 on the new
grid). Run x7, the ECO alone again on x6's routes with the first of those changes, failed
sign-off on hold by 6.2 ps at `rx_tdata[222]` after its swaps (record Slice runs x7 and
x8). Run x8 built the slice with all of them from x6's tree, with its last ECO step run by
hand after a crash was mended. Its `signoff` run passes every timing check (setup +5.6 ps
at SS, hold +0.4 ps at FF) and fails on one hold buffer that the ECO left with no net on
either pin, open in `signoff/pending`. The slice's placed
utilization is 51.3% against 53%, open in `signoff/pending`, because the RTL changes after
the freeze took about 1,100 cells out of a locked outline. The slice's hand-off views are
built by `make views`. The only patch that the current layout no longer needs is
`runs/2026-12-21-slice-beat-entries.patch`, the beat store's trial made against d91b4d3 and
now in the RTL as c9c1314. It is outside the build and CI.

The top is not signed off. Its latest sign-off is of run t27c, a second ECO of run t27's
routes (327eee4 on the slice of x6, record Top ECO t27c on run t27's routes). Its whole
`signoff` run with `--record` ends `SIGNOFF OPEN ifd_top: 26 passed; open: ir, slack,
electrical` and renewed `runs/signoff.csv`. Open there are setup -61.0 ps at SS on the bus's
west leg and -9.3 ps at the output `eng7_desc[10]`, hold -4.1 ps at FF on 8 scan-path
endpoints, 243 pins over the slew limit on the bus (worst 608.3 ps at the east port
buffers), and IR drop of 3.96% on VDD_AO, 2.49% on VDD_SW and 2.24% on VSS against 2.0%.
DRC, LVS, routing, equivalence, crossings, port skew and power pass.

Run t28 built the top of the current flow from synthesis on the new power grid, whose M7
straps alternate every 1.25 um (record Top run t28 on the new grid). It found that the flow
picked the register that the port budgets count from before the wires had parasitics, and
so read the top's inputs 41 ps better in setup and 19 ps worse in hold than sign-off. The
global route stage, the ECO, the threshold swaps and the reports now read the constraints
after the parasitics, the ECO strengthens the bus's west leg where it misses setup, and the
top's ECO starts from its global routes. On its global routes t28 read setup -32.2 ps and
hold -12.6 ps with 28,225 cells, 126 of them hold buffers where the old order put 1,549.
But the ECO's whole route on the new grid needed 20 passes and almost three hours, left 13
markers, and read setup -217.1 ps, hold -31.9 ps and 422 slew pins on its extraction, all
worse than t27c. The grid's rail stacks every 1.25 um across the strip and the channels are
the likely cause, not yet measured. t28 has no second ECO round, GDS or sign-off. Every
open item stands in `signoff/pending` with its figure.

`make check-upf` reads the full power intent and holds it to the top's synthesized netlist
of 327eee4: 1,700 clamped outputs of slices 4 to 7 match their strategies, cell, enable
register and sense, and the 12 bits of the descriptors' slice field are read by nothing in
the top. The isolation, four-state and scan flush simulations and flat timing were last run
as listed in the table below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period | 839.8 ps | 839.8 ps in every constraint file | |
| Cycles per packet, sustained workload | at most 4.0 | 4.0 | `signoff` on the slice, run x6 (bdf4af5) |
| Latency, first beat to descriptor | at most 24 cycles | 16 | `signoff` on the slice, run x6 (bdf4af5) |
| Slice setup / hold slack, signoff at SS / FF | at least 0 | +12.0 ps / +3.1 ps, with the receive hold budget; +9.4 ps / -6.2 ps after x7's ECO; +5.6 ps / +0.4 ps with the current flow | `signoff` on the slice, run x6 (bdf4af5), run x7 (ECO at dbb5b66), run x8 (cd4b5b5) |
| Slice router markers, DRC, LVS | none; no class beyond a stock block's | 0 markers; DRC and LVS pass | `signoff` on the slice, run x6 (bdf4af5) |
| Slice clock-pin slew | at most 60 ps | 47.0 ps | `signoff` on the slice, run x6 (bdf4af5) |
| Slice signal slew | at most 320 ps | passes | `signoff` on the slice, run x6 (bdf4af5) |
| Slice static IR drop at 1.25 times peak | at most 0.4% (the slice's share) | 0.20% (1.39 mV on VSS), 54.2 mW | `signoff` on the slice, run x6 (bdf4af5) |
| Slice placed instances | about 26,000 | 25,583 placed, 30,060 routed | run x6 (bdf4af5) |
| Slice utilization | 53% | 51.3% placed (open), 54.2% routed | run x6 (bdf4af5), `make check-floorplan` |
| Top setup slack at SS, func / swoff / shift | at least 0 | -61.0 / -61.0 ps on the bus's west leg / passes, output -9.3 ps at `eng7_desc[10]` (open); t27's own ECO read -339.7 ps | `signoff` on run t27c (327eee4, ECO round 1 at 6618d6b) |
| Top hold slack, worst of SS and FF | at least 0 | -4.1 ps at FF on 8 scan-path endpoints (open) | `signoff` on run t27c |
| Top own instances | about 13,500, at most 27,000 | 25,284 placed, 31,647 after the tree, 34,510 routed, 6,767 of them hold buffers (open); 26,992 after the tree on the slice of x3; on the slice of x6 25,319 placed, 27,191 after the tree, 29,483 on the global routes, 30,036 after t27's ECO, 29,522 after t27c's; with the port budgets read after the parasitics 28,225 on the global routes (open) | run t24 (c477b6d), run t25 (5bd92bc), run t27 (327eee4), run t27c, run t28 |
| SLVT share, slice / top | at most 32% | 11.0% / 9.6% | `make measure-slice` on run x6 (bdf4af5); `make measure-top` on run t27 (327eee4) |
| Clock latency and skew at SS, slice / top | reported | 191.9 to 312.4 ps, skew 92.5 ps / 697.8 to 883.9 ps, skew 97.2 ps | `make measure-slice` on run x6 (bdf4af5); `make measure-top` on run t27 (327eee4) |
| Mutants caught, default draw | 26 of 30 and 14 of 20 (control) | top 29 of 30 and 19 of 20, slice 29 of 30 and 19 of 20 (the slice with its configuration bench); at 39f4bc7 the slice's control draw kept 18 of 20, with survivor 100 (the handler's records term in `idle`, argued unobservable in the test plan) alive where the runs at 2f37045, 6618d6b and ffd7ee3 killed it | `.ci/run` at 2f37045, 39f4bc7, 6618d6b and ffd7ee3; `signoff` on the slice, run x6 |
| Line and branch coverage | 90% | top 100% and 99.7%, slice 100% and 99.5% | `.ci/run` at 1ac7fe6 |
| Scan flush, every chain | every chain shifts | 4 slice and 36 top chains pass, 0011 through slices 4 to 7 | `make scan-flush` in `make signoff`, run t23 (8fe4e51) |
| Flat timing, every mode at SS and FF | no violation | setup -55.5 ps in the broadcast (`cfg_req_ready[0]` to `west_request[20]`), hold -5.7 ps at FF at `pbw5_ready` into slice 5 and -3.0 ps in shift (open) | `make flat-timing` on the sign-off output of run t27c |
| Isolation simulation | no unknown in always-on logic, workload after resume | pass: 3,982 of 3,982 top flops known, 3,399 of 3,405 outputs, workload at 4.0 (final netlists of run t23); on the synthesized netlists of 86a8c46 4,252 of 4,252 flops and 3,405 of 3,405 outputs; x6's final slice netlist with the top synthesized at 327eee4: 4,252 of 4,252 top flops and 3,395 of 3,405 outputs known, the 10 others `scan_out` bits of slices 0 to 3 unknown before the supply goes off and not judged, workload at 4.0 | `make isolation` in `make signoff`, run t23 (8fe4e51); `make isolation` with x6 (1ac7fe6) |
| Top global routing overflow | none | 0, before and after the repair on the global routes | run t23 (8fe4e51), run t27 (327eee4), run t28 |
| Top detailed routing | no marker | 1 marker after the route stage (74 min on 11 threads), 0 after the ECO's whole route; routing passes at sign-off; on the new grid 13 markers after the ECO's whole route of 20 passes (open) | run t27, run t27c, run t28 |
| Top IR drop, DRC, LVS, port skew, slew | as specified; IR drop at most 2.0% (the top's share), port skew at most 42.0 ps | IR drop VDD_AO 3.96%, VDD_SW 2.49%, VSS 2.24% (open); DRC and LVS pass; port skew 38.5 ps; 243 pins over the 320 ps slew limit, all on the bus, worst 608.3 ps (open); every port buffered | `signoff` on run t27c |
| Power intent | supplies, domains, states and every clamp of slices 4 to 7 | `make check-upf` passes: 1,700 clamped outputs match their strategies, 12 unread outputs listed | `make check-upf` on the top synthesis of 327eee4 with x6's views |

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
| `tests/broadcast/` | The top-level testbench again, with probes on the slices' configuration ports |
| `tests/scan/`, `tests/isolation/` | Scan shift through every chain, and the top's netlist with slices 4 to 7 unknown under isolation |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, synthesis, scan, floorplan, placement and checks, one folder a block |
| `signoff/`, `designs/` | Sign-off configuration of each level and its locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Tools

The project needs the machine's EDA tools (Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13), the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, Python 3.11, and `signoff`, the sign-off command. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

## Use

The test command is `.ci/run` (11 min 6 s on 15 cores from a clean checkout at 71aba79, beside the top's ECO and a slice route; 10 min 50 s at 9ffabc8, with the new top grid; 10 min 9 s at ffd7ee3 and 10 min 42 s at 6618d6b, both beside the top's ECO; 11 min 10 s at 2f37045, beside the top's ECO; 10 min 38 s at 1ac7fe6, alone; 9 min 27 s at d071d31, alone; 11 min 35 s at 78bf4e1, beside a top floorplan run; 17 min 39 s at 0253c62,
beside a global route of the top; 15 min 16 s at b9465cc beside detailed routing; 8 min 54 s at aa42652 beside a slice ECO on 4 threads; 8 min 25 s at 5bd92bc, alone). It runs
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
make broadcast                          # every bench run with the broadcast's cycle rules checked
make measure flat-timing ir-map         # SLVT share, utilization and clock tree; flat timing; IR maps
make check-floorplan check-upf          # floorplan and scan targets of the slice; power intent
```

`build/` holds every result; each stage is redone when the content of its inputs changes.
`make signoff` takes several hours and runs outside CI. Each of the project's own checks
is seen to fail once on a bad input that its target makes for itself.
