#!/usr/bin/env python3
"""Writes the Verilog lists of the isolation testbench from the two netlists.

state_lists.py TOP.v SLICE.v DIRECTORY
    DIRECTORY/watch.vh   the top's output ports and the outputs of its own flops
    DIRECTORY/power.vh   tasks that switch the supply of slices 4 to 7 off and on, and one
                         that opens the clamps of slices 4 to 7
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import Netlist
from trace_chains import pass_cells

BENCH = "ifd_top_tb.dut"
SWITCHED = range(4, 8)
FLOP = re.compile(r"(SDFHx\d|DFFHQNx\d|DFFASRHQNx1)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(L|R|SL)$")
SRAM = "fakeram_256x64"
SRAM_WORDS = 256
SRAM_BITS = 64


def escaped(name):
    return f"\\{name} "


def port_bits(netlist, direction):
    found = []
    for port, (kind, msb, lsb) in netlist.ports.items():
        if kind == direction:
            found.append((port, 1 if msb is None else abs(msb - lsb) + 1))
    return sorted(found)


def clamp_open_value(netlist, flop, cells, loads):
    """QN value of a clamp enable register that opens the AND clamps that it drives."""
    stack = [(netlist.instances[flop][1]["QN"], 0)]
    parities = set()
    while stack:
        net, inversions = stack.pop()
        for name, pin in loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cell not in cells or pin not in cells[cell][0]:
                continue
            inputs, output, inverting = cells[cell]
            if len(inputs) == 2:
                if "u_iso_clamps" in name:
                    parities.add(inversions % 2)
            else:
                stack.append((pins[output], inversions + inverting))
    if len(parities) != 1:
        sys.exit(f"state_lists: {flop} reaches AND clamps with parities {sorted(parities)}")
    # The clamp passes its data when its enable input is 1
    return 1 ^ parities.pop()


def main(arguments):
    if len(arguments) != 3:
        sys.exit(__doc__)
    top_netlist, slice_netlist, directory = Netlist(arguments[0]), Netlist(arguments[1]), arguments[2]
    if top_netlist.name != "ifd_top" or slice_netlist.name != "ifd_slice":
        sys.exit(f"state_lists: expected ifd_top and ifd_slice, read {top_netlist.name} and {slice_netlist.name}")

    # Watched bits: output ports, then the top's own flops
    names, parts = [], []
    for port, width in port_bits(top_netlist, "output"):
        parts.append(f"{BENCH}.{port}")
        names += [port] if width == 1 else [f"{port}[{index}]" for index in reversed(range(width))]
    flops = sorted(name for name, (cell, _) in top_netlist.instances.items() if FLOP.match(cell))
    for flop in flops:
        parts.append(f"{BENCH}.{escaped(flop)}.QN")
        names.append(flop)
    outputs = len(names) - len(flops)
    with open(os.path.join(directory, "watch.vh"), "w") as out:
        out.write(f"localparam int WATCHED = {len(names)};\n")
        out.write(f"localparam int WATCHED_OUTPUTS = {outputs};\n")
        out.write("wire [WATCHED-1:0] watched = {\n  " + ",\n  ".join(parts) + "\n};\n")
        out.write("string watched_name [WATCHED];\ninitial begin\n")
        for index, name in enumerate(reversed(names)):
            out.write(f'  watched_name[{index}] = "{name}";\n')
        out.write("end\n")

    # Every output and every state element of the switched slices
    state = sorted(name for name, (cell, _) in slice_netlist.instances.items() if FLOP.match(cell))
    gates = sorted(name for name, (cell, _) in slice_netlist.instances.items() if CLOCK_GATE.match(cell))
    srams = sorted(name for name, (cell, _) in slice_netlist.instances.items() if cell == SRAM)
    forced = []
    for number in SWITCHED:
        scope = f"{BENCH}.u_slice{number}"
        for port, width in port_bits(slice_netlist, "output"):
            forced.append((f"{scope}.{port}", width))
        forced += [(f"{scope}.{escaped(name)}.QN", 1) for name in state]
        forced += [(f"{scope}.{escaped(name)}.open", 1) for name in gates]
        forced += [(f"{scope}.{escaped(name)}.rd_out", SRAM_BITS) for name in srams]

    enables = sorted(name for name, (cell, _) in top_netlist.instances.items()
                     if FLOP.match(cell) and "iso_enable" in name)
    if len(enables) != len(SWITCHED):
        sys.exit(f"state_lists: {len(enables)} clamp enable registers in {arguments[0]}")

    with open(os.path.join(directory, "power.vh"), "w") as out:
        out.write("task automatic power_off();\n")
        for target, width in forced:
            out.write(f"  force {target} = {{{width}{{1'bx}}}};\n")
        out.write("endtask\n\ntask automatic power_on();\n")
        for target, _ in forced:
            out.write(f"  release {target};\n")
        for number in SWITCHED:
            for name in srams:
                out.write(f"  for (int row = 0; row < {SRAM_WORDS}; row++) "
                          f"{BENCH}.u_slice{number}.{escaped(name)}.mem[row] = {{{SRAM_BITS}{{1'bx}}}};\n")
        out.write("endtask\n\ntask automatic open_clamps();\n")
        cells = pass_cells()
        loads = {}
        for name, (cell, pins) in top_netlist.instances.items():
            for pin, net in pins.items():
                loads.setdefault(net, []).append((name, pin))
        for name in enables:
            out.write(f"  force {BENCH}.{escaped(name)}.QN = 1'b{clamp_open_value(top_netlist, name, cells, loads)};\n")
        out.write("endtask\n")

    print(f"state_lists: {outputs} output bits and {len(flops)} flops of the top watched; "
          f"{len(state)} flops, {len(gates)} clock gates and {len(srams)} SRAMs a slice forced off")


if __name__ == "__main__":
    main(sys.argv[1:])
