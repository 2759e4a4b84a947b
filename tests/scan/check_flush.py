#!/usr/bin/env python3
"""Judges a scan shift log against the traced chains.

check_flush.py flush TRACE.json
    Prints the flush length for scan_tb: the longest chain plus 16 cycles.
check_flush.py check TRACE.json scan.log
    Every chain shows its input after exactly its traced length, inverted when the chain
    inverts, from the first cycle in which the input has reached its end.
"""

import json
import sys

FLUSH_MARGIN = 16
GAP = 16


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "flush":
        chains = json.load(open(arguments[1]))["chains"]
        print(max(chain["flops"] for chain in chains) + FLUSH_MARGIN)
        return 0
    if len(arguments) != 3 or arguments[0] != "check":
        sys.exit(__doc__)

    trace = json.load(open(arguments[1]))
    chains = trace["chains"]
    inputs, outputs = [], []
    for number, line in enumerate(open(arguments[2]), 1):
        words = line.split()
        if len(words) != 2 or len(words[0]) != len(chains) or len(words[1]) != len(chains):
            sys.exit(f"SCAN FAIL: line {number} of {arguments[2]} is not two words of {len(chains)} bits")
        inputs.append(words[0][::-1])
        outputs.append(words[1][::-1])
    if not inputs:
        sys.exit(f"SCAN FAIL: {arguments[2]} is empty")

    ones = [t for t, word in enumerate(inputs) if word[0] == "1"]
    if not ones:
        sys.exit(f"SCAN FAIL: {arguments[2]} holds no walking one")
    walking = ones[0]
    failures = 0
    for chain in chains:
        c, length, inverting = chain["chain"], chain["flops"], chain["inverting"]
        patterns = len(outputs) - walking - length - GAP - 1
        if patterns < 16:
            sys.exit(f"SCAN FAIL: the log of {len(inputs)} cycles is too short for chain {c} of {length} flops")

        # Delay and inversion seen on the walking one, without the trace
        steady = outputs[walking][c]
        seen = next((t for t in range(walking + 1, len(outputs))
                     if outputs[t][c] in "01" and outputs[t][c] != steady), None)
        delay = None if seen is None or steady not in "01" else seen - walking
        seen_inverting = int(steady) if steady in "01" else None

        wrong = [t for t in range(length, len(outputs))
                 if outputs[t][c] != str(int(inputs[t - length][c]) ^ inverting)]
        if delay == length and seen_inverting == inverting and not wrong:
            print(f"chain {c:2d}: {length:5d} flops, {'inverting' if inverting else 'not inverting'}, "
                  f"walking one after {delay} cycles, {patterns} cycles of 0011 matched")
        else:
            failures += 1
            first = f", {len(wrong)} cycles wrong from cycle {wrong[0]}" if wrong else ""
            print(f"chain {c:2d}: {length} flops traced, "
                  f"{'inverting' if inverting else 'not inverting'}; seen delay {delay}, "
                  f"inverting {seen_inverting}{first}")

    if failures:
        print(f"SCAN FAIL: {failures} of {len(chains)} chains of {trace['module']}")
        return 1
    print(f"SCAN PASS: {len(chains)} chains of {trace['module']}, {len(inputs)} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
