#!/bin/bash
# Scan shift through every chain of the slice and top netlists, and through two damaged slices
set -euo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1
out=build/scan
mkdir -p $out
rm -rf $out/*.log $out/*.json $out/slice $out/stuck $out/top/scan.log

tests/scan/netlists.sh $out || { echo "SCAN FAIL: netlists missing"; exit 1; }
python3 tests/scan/cell_models.py $out/cells.v
python3 tests/scan/trace_chains.py slice $out/ifd_slice.sim.v $out/slice.json
python3 tests/scan/trace_chains.py top $out/ifd_top.sim.v $out/slice.json $out/top.json

# Slice in Icarus, once as placed and once with a flop of chain 1 stuck at 0, alongside the
# build of the top
python3 tests/scan/damage.py stuck $out/slice.json $out/stuck.vh
slice_sources="tests/scan/scan_tb.sv $out/ifd_slice.sim.v $out/cells.v sim/fakeram_256x64.v"
iverilog -g2012 -o $out/slice.vvp -s scan_tb $slice_sources > $out/slice.build.log 2>&1 \
  || { tail -20 $out/slice.build.log; exit 1; }
iverilog -g2012 -DSTUCK -I $out -o $out/stuck.vvp -s scan_tb $slice_sources > $out/stuck.build.log 2>&1 \
  || { tail -20 $out/stuck.build.log; exit 1; }
mkdir -p $out/slice $out/stuck
flush=$(python3 tests/scan/check_flush.py flush $out/slice.json)
(cd $out/slice && vvp -n ../slice.vvp +flush=$flush > sim.log) &
good=$!
(cd $out/stuck && vvp -n ../stuck.vvp +flush=$flush > sim.log) &
stuck=$!
trap 'kill $good $stuck 2> /dev/null || true' EXIT

# Two flops of chains 0 and 2 exchanged must break the trace
python3 tests/scan/damage.py swap $out/ifd_slice.sim.v $out/slice.json $out/swapped.v
if python3 tests/scan/trace_chains.py slice $out/swapped.v $out/swapped.json > $out/swapped.check 2>&1; then
  echo "SCAN FAIL: a netlist with two chains crossed passed the trace"
  exit 1
fi
echo "crossed chains caught: $(tail -1 $out/swapped.check)"

# Top with eight slices in Verilator, whose two states are enough for a shift. Two build
# jobs keep the run within four threads next to the slice simulations.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DTOP --top-module scan_tb \
  --Mdir $out/top -o scan_sim tests/scan/scan_tb.sv $out/ifd_top.sim.v $out/ifd_slice.sim.v $out/cells.v \
  sim/fakeram_256x64.v > $out/top.build.log 2>&1 || { tail -20 $out/top.build.log; exit 1; }
flush=$(python3 tests/scan/check_flush.py flush $out/top.json)
(cd $out/top && ./scan_sim +flush=$flush > sim.log)
python3 tests/scan/check_flush.py check $out/top.json $out/top/scan.log

wait $good
wait $stuck
python3 tests/scan/check_flush.py check $out/slice.json $out/slice/scan.log
if python3 tests/scan/check_flush.py check $out/slice.json $out/stuck/scan.log > $out/stuck.check; then
  echo "SCAN FAIL: a stuck flop in chain 1 went unseen"
  exit 1
fi
echo "stuck flop caught: $(grep '^chain  1' $out/stuck.check)"
echo "scan-flush: ${SECONDS} s"
