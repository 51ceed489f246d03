#!/bin/sh
# Writes run-time copies of the kit's memory models for simulation.
set -e
out=${1:-build/sim_models}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"

# MEMORIES
# The kit's models OR a write into the old word; a real write replaces it.
for macro in fakeram7_256x256 fakeram_256x128 fakeram7_256x32; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/\$display/d' "$kit/$macro.v" > "$out/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v"
done
