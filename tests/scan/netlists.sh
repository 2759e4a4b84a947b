#!/bin/bash
# Simulation copies of the slice and top netlists in the folder given. The final netlists are
# read unless SLICE_NETLIST and TOP_NETLIST name others, or SLICE_DB and TOP_DB name databases.
set -euo pipefail
out=$1

copy() {
  local name=$1 database=$2 netlist=$3
  if [ -n "$database" ]; then
    netlist=$out/$name.v
    DB=$database OUT=$netlist openroad -no_init -exit tests/scan/write_netlist.tcl > $out/$name.write.log 2>&1 \
      || { tail -5 $out/$name.write.log; echo "no netlist written from $database"; exit 1; }
  fi
  if [ ! -s "$netlist" ]; then
    echo "no netlist $netlist"
    exit 1
  fi
  echo "$name: $netlist"
  python3 tests/scan/netlist.py copy $netlist $out/$name.sim.v
}

copy ifd_slice "${SLICE_DB:-}" "${SLICE_NETLIST:-build/ifd_slice/6_final.v}"
copy ifd_top "${TOP_DB:-}" "${TOP_NETLIST:-build/ifd_top/6_final.v}"
