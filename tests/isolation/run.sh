#!/bin/bash
# Four-state simulation of the top and slice netlists in Icarus: slices 4 to 7 switched off
# and resumed, then the sustained workload, and once with their clamps forced open
set -euo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1
out=build/isolation
mkdir -p $out/tests/cases
rm -f $out/*.log $out/resumed_unknowns.txt

tests/scan/netlists.sh $out || { echo "ISOLATION FAIL: netlists missing"; exit 1; }
python3 tests/scan/cell_models.py $out/cells.v
python3 tests/isolation/icarus_bench.py tb/ifd_top_tb.sv $out/ifd_top_tb.sv
markers=$(python3 tests/isolation/make_case.py $out/tests/cases)
python3 tests/isolation/state_lists.py $out/ifd_top.sim.v $out/ifd_slice.sim.v $out

iverilog -g2012 -o $out/isolation.vvp -s ifd_top_tb -s ifd_power_tb -I $out \
  rtl/ifd_pkg.sv $out/ifd_top.sim.v $out/ifd_slice.sim.v $out/cells.v sim/fakeram_256x64.v \
  $out/ifd_top_tb.sv tests/isolation/ifd_power_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

# The bench stops at its third error, so the run with open clamps lifts that limit to let
# the isolation check see the unknowns
(cd $out && vvp -n isolation.vvp +test=isolation $markers > isolation.log) &
main=$!
(cd $out && vvp -n isolation.vvp +test=isolation $markers +open_clamps +max_errors=100000 > open_clamps.log) &
open=$!
wait $main || true
wait $open || true

grep -E "^ifd_power_tb|^FIGURE|^BENCH|^ISOLATION" $out/isolation.log | head -40
if ! grep -q "^BENCH PASS" $out/isolation.log || ! grep -q "^ISOLATION PASS" $out/isolation.log \
   || grep -q "FAIL" $out/isolation.log; then
  echo "ISOLATION FAIL: see $out/isolation.log"
  exit 1
fi

if ! grep -q "^ISOLATION FAIL" $out/open_clamps.log; then
  echo "ISOLATION FAIL: the unknowns behind open clamps went unseen"
  exit 1
fi
echo "open clamps caught: $(grep -m1 '^ISOLATION FAIL cycle' $out/open_clamps.log)"
echo "isolation: ${SECONDS} s"
