#!/usr/bin/env python3
"""Writes the bench run `isolation`: the sustained workload, with slices 4 to 7 powered down
and resumed between its configuration and its traffic.

make_case.py DIRECTORY
    Writes DIRECTORY/isolation.{beats,packets,steps} and prints the plusargs that name the
    steps at which the supply of slices 4 to 7 goes off and comes back.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ifd_model as m
import make_cases
from scenario import Scenario, SWEEP_CYCLES

SWITCHED = range(4, 8)
PACKETS_BEFORE = 4
PACKETS_OFF = 12
OFF_CYCLES = 400
POWERED_IN_RESET = 16


class PowerCycled(Scenario):
    """Scenario that runs a power-down and resume of slices 4 to 7 after its first phase."""

    def __init__(self, name):
        super().__init__("isolation")
        self.configuration = None
        self.off_step = self.on_step = None

    def configure(self, slice_number, writes, **options):
        if self.configuration is None:
            self.configuration = list(writes)
        return super().configure(slice_number, writes, **options)

    def phase(self, racy=False, mask=0xFF, settle=True):
        number = super().phase(racy, mask, settle)
        if number == 0:
            self.power_cycle()
        return number

    def bench_step(self):
        """Index in the bench's step table of the next step, behind the cycle limit."""
        return len(self.steps) + 1

    def power_cycle(self):
        rng = random.Random(17)
        teids = [0x3C000000 | engine << 16 for engine in range(8)]

        # Traffic on every slice, then drain, idle, isolation and reset
        for cell in range(m.SLICES):
            for frame in make_cases.mixed(rng, cell, PACKETS_BEFORE, teids):
                self.send(cell, frame)
        self.phase()
        self.power(1, 0, 1, cycles=5)
        self.idle()
        self.power(1, 1, 1, cycles=3)
        self.power(1, 1, 0, cycles=20)
        for number in SWITCHED:
            self.model.powered[number] = False
        self.model.reset(SWITCHED)

        # Supply off, with traffic on slices 0 to 3
        self.off_step = self.bench_step()
        self.wait(4)
        for cell in range(4):
            for frame in make_cases.mixed(rng, cell, PACKETS_OFF, teids, salt=40):
                self.send(cell, frame)
        self.phase(mask=0x0F)
        self.wait(OFF_CYCLES)

        # Supply back with isolation on and reset low, then isolation off, reset off, and the
        # whole configuration again from slice 0, enable last
        self.on_step = self.bench_step()
        self.wait(POWERED_IN_RESET)
        self.power(1, 0, 0, cycles=4)
        for number in SWITCHED:
            self.model.powered[number] = True
        self.configure(0, self.configuration)
        self.release()
        self.power(1, 0, 1, cycles=2)
        self.power(0, 0, 1)
        self.sent()
        self.settle()
        self.wait(SWEEP_CYCLES)
        self.wait_writes()


def main(arguments):
    if len(arguments) != 1:
        sys.exit(__doc__)
    make_cases.Scenario = PowerCycled
    scenario = make_cases.workload()
    summary = scenario.write(arguments[0])
    if scenario.off_step is None:
        sys.exit("make_case: the workload never ended its first phase")
    print(f"+power_off_step={scenario.off_step} +power_on_step={scenario.on_step}")
    sys.stderr.write(f"isolation: {summary['packets']} packets, {summary['phases']} phases, "
                     f"{summary['cycles'][0]} to {summary['cycles'][1]} cycles\n")


if __name__ == "__main__":
    main(sys.argv[1:])
