#!/usr/bin/env python3
"""Traces the scan chains of a netlist from scan_in to scan_out.

trace_chains.py slice SLICE.v OUT.json
trace_chains.py top TOP.v SLICE.json OUT.json
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_models import liberty_cells
from netlist import Netlist

SCAN_CELL = re.compile(r"SDFHx\d_ASAP7_75t_(L|R|SL)$")
SLICE_CELL = "ifd_slice"
CLAMP = "u_iso_clamps"
SLICE_CHAINS = 4
TOP_FIRST_CHAIN = 32
SLICES = 8
KEPT_OUT = r"iso_enable|iso_sample|u_reset_sync\."


def pass_cells():
    """{cell: (input pins, output pin, inverting)} of the buffers, inverters and AND2 cells."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    cells = {}
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120")):
            functions, inputs = liberty_cells(os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"))
            for cell, outputs in functions.items():
                if len(outputs) != 1:
                    continue
                (pin, function), = outputs.items()
                function = function.replace(" ", "")
                if len(inputs[cell]) == 1 and function in (inputs[cell][0], f"({inputs[cell][0]})"):
                    cells[cell] = (inputs[cell], pin, False)
                elif len(inputs[cell]) == 1 and function in (f"!{inputs[cell][0]}", f"(!{inputs[cell][0]})"):
                    cells[cell] = (inputs[cell], pin, True)
                elif re.match(r"AND2x\d", cell) and function == "(A*B)":
                    cells[cell] = (inputs[cell], pin, False)
    if not any(cell.startswith("BUFx2_") for cell in cells):
        sys.exit("trace_chains: no buffer cells found in the Liberty files")
    return cells


class Tracer:
    def __init__(self, netlist, cells, clamps_pass):
        self.netlist = netlist
        self.cells = cells
        self.clamps_pass = clamps_pass
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigned = {}
        for target, source in netlist.assigns:
            self.assigned.setdefault(source, []).append(target)
        direction, msb, lsb = netlist.ports.get("scan_out", (None, None, None))
        if direction != "output" or msb is None:
            raise ValueError(f"{netlist.name} has no scan_out bus")
        self.outputs = {f"scan_out[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)}

    def successors(self, net):
        """Scan inputs that net reaches through buffers, inverters and (at the top) clamps:
        [(kind, instance or port, pin, inversions, clamps)]."""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            current, inversions, clamps = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                found.append(("port", current, None, inversions, clamps))
            for target in self.assigned.get(current, []):
                stack.append((target, inversions, clamps))
            for instance, pin in self.loads.get(current, []):
                cell, pins = self.netlist.instances[instance]
                if SCAN_CELL.match(cell):
                    if pin == "SI":
                        found.append(("flop", instance, pin, inversions, clamps))
                elif cell == SLICE_CELL:
                    if pin.startswith("scan_in["):
                        found.append(("slice", instance, pin, inversions, clamps))
                elif cell in self.cells:
                    inputs, output, inverting = self.cells[cell]
                    if pin not in inputs:
                        continue
                    is_and = len(inputs) == 2
                    if is_and and not (self.clamps_pass and CLAMP in instance):
                        continue
                    stack.append((pins.get(output), inversions + inverting, clamps + [instance] * is_and))
        return found

    def trace(self, chain, slice_chains=None):
        """Follows scan_in[chain] to its scan_out; returns the chain's record."""
        net = f"scan_in[{chain}]"
        if net not in self.loads and net not in self.assigned:
            raise ValueError(f"chain {chain}: scan_in[{chain}] drives nothing")
        record = {"chain": chain, "flops": 0, "top_flops": 0, "inversions": 0, "slices": [], "clamps": [],
                  "order": []}
        visited = set()
        while True:
            found = self.successors(net)
            if not found:
                raise ValueError(f"chain {chain}: net {net} reaches no scan input after {record['flops']} flops")
            if len(found) > 1:
                ends = ", ".join(f"{kind} {name}" for kind, name, *_ in found[:4])
                raise ValueError(f"chain {chain}: net {net} forks to {ends}")
            kind, name, pin, inversions, clamps = found[0]
            record["inversions"] += inversions
            record["clamps"] += clamps
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain}: ends at {name}")
                return record
            if name in visited:
                raise ValueError(f"chain {chain}: loops back to {name}")
            visited.add(name)
            cell, pins = self.netlist.instances[name]
            if kind == "flop":
                record["flops"] += 1
                record["top_flops"] += 1
                record["inversions"] += 1
                record["order"].append(name)
                net = pins.get("QN")
            else:
                index = int(pin[len("scan_in["):-1])
                inner = slice_chains[index]
                record["flops"] += inner["flops"]
                record["inversions"] += inner["inversions"]
                record["slices"].append(f"{name} chain {index}")
                net = pins.get(f"scan_out[{index}]")
            if net is None:
                raise ValueError(f"chain {chain}: {name} has no output")

    def scan_flops(self):
        return sorted(name for name, (cell, _) in self.netlist.instances.items() if SCAN_CELL.match(cell))


def check_lengths(chains, what):
    lengths = [chain["top_flops"] for chain in chains]
    if max(lengths) - min(lengths) > 1:
        raise ValueError(f"{what} chains of {lengths} flops differ by more than one")


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "slice":
        netlist_path, out_path = arguments[1], arguments[2]
        netlist = Netlist(netlist_path)
        tracer = Tracer(netlist, pass_cells(), clamps_pass=False)
        chains = [tracer.trace(chain) for chain in range(SLICE_CHAINS)]
        check_lengths(chains, "slice")
        on_chains = sum(chain["flops"] for chain in chains)
    elif len(arguments) == 4 and arguments[0] == "top":
        netlist_path, out_path = arguments[1], arguments[3]
        slice_chains = json.load(open(arguments[2]))["chains"]
        netlist = Netlist(netlist_path)
        tracer = Tracer(netlist, pass_cells(), clamps_pass=True)
        chains = [tracer.trace(chain, slice_chains) for chain in range(TOP_FIRST_CHAIN + SLICE_CHAINS)]
        for chain in chains[:TOP_FIRST_CHAIN]:
            number, index = divmod(chain["chain"], SLICE_CHAINS)
            if chain["slices"] != [f"u_slice{number} chain {index}"] or chain["top_flops"]:
                raise ValueError(f"chain {chain['chain']} runs through {chain['slices']} and "
                                 f"{chain['top_flops']} top flops, not through u_slice{number} alone")
            if len(chain["clamps"]) != (number >= 4):
                raise ValueError(f"chain {chain['chain']} passes {len(chain['clamps'])} clamps")
        for chain in chains[TOP_FIRST_CHAIN:]:
            if chain["slices"] or chain["clamps"]:
                raise ValueError(f"chain {chain['chain']} leaves the top")
        check_lengths(chains[TOP_FIRST_CHAIN:], "top")

        # The clamp enables and the reset synchronizer stay out of the chains, so that a
        # shift never moves the clamps or the reset
        kept = {name: cell for name, (cell, _) in netlist.instances.items()
                if re.search(KEPT_OUT, name) and re.match(r"(DFF|SDF)", cell)}
        enables = [name for name in kept if "iso_enable" in name]
        scanned = [name for name, cell in kept.items() if SCAN_CELL.match(cell)]
        if len(enables) != SLICES // 2 or scanned:
            raise ValueError(f"{len(enables)} clamp enable registers, {len(scanned)} kept-out flops on chains "
                             f"({', '.join(scanned[:4])})")
        print(f"{len(kept)} flops kept out of the chains, {len(enables)} of them clamp enables")
        on_chains = sum(chain["top_flops"] for chain in chains)
    else:
        sys.exit(__doc__)

    flops = tracer.scan_flops()
    if on_chains != len(flops):
        raise ValueError(f"{len(flops)} scan flops in {netlist_path}, {on_chains} on its chains")
    for chain in chains:
        chain["inverting"] = chain["inversions"] % 2
        print(f"chain {chain['chain']:2d}: {chain['flops']:5d} flops, {'inverting' if chain['inverting'] else 'not inverting'}"
              + (f", through {' and '.join(chain['slices'])}" if chain["slices"] else "")
              + (f", {len(chain['clamps'])} clamp" if chain["clamps"] else ""))
    print(f"{netlist.name}: {len(chains)} chains, {len(flops)} scan flops, every one on a chain")
    with open(out_path, "w") as out:
        json.dump({"module": netlist.name, "netlist": netlist_path, "scan_flops": len(flops), "chains": chains}, out, indent=1)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except ValueError as error:
        sys.exit(f"SCAN FAIL: {error}")
