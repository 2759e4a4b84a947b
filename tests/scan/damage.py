#!/usr/bin/env python3
"""Bad inputs for the scan checks, made from a good netlist and its trace.

damage.py swap NETLIST.v TRACE.json OUT.v
    Copies the netlist with the scan inputs of two flops in chains 0 and 2 exchanged.
damage.py stuck TRACE.json OUT.vh
    Writes a force that holds the output of the middle flop of chain 1 at 0.
"""

import json
import re
import sys


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "swap":
        chains = json.load(open(arguments[2]))["chains"]
        first, second = chains[0]["order"][10], chains[2]["order"][-10]
        text = open(arguments[1]).read()
        scan_inputs = {}
        for name in (first, second):
            written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "
            start = re.search(rf"^\s*\S+\s+{re.escape(written)}\s*\(", text, re.M).end()
            match = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
            scan_inputs[name] = match
        one, other = scan_inputs[first], scan_inputs[second]
        if one.start() > other.start():
            one, other = other, one
        text = (text[:one.start(1)] + other[1] + text[one.end(1):other.start(1)] + one[1] + text[other.end(1):])
        with open(arguments[3], "w") as out:
            out.write(text)
        print(f"damage: scan inputs of {first} (chain 0) and {second} (chain 2) exchanged")
        return
    if len(arguments) == 3 and arguments[0] == "stuck":
        chain = json.load(open(arguments[1]))["chains"][1]
        flop = chain["order"][len(chain["order"]) // 2]
        with open(arguments[2], "w") as out:
            out.write(f"initial force dut.\\{flop} .QN = 1'b0;\n")
        print(f"damage: output of {flop}, flop {len(chain['order']) // 2} of chain 1, stuck at 0")
        return
    sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
