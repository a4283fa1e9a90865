#!/bin/bash
# Simulation views of the kit cells that the RTL instantiates directly. The kit ships
# Verilog only for RVT; the LVT and SLVT cells have the same function, so copies with the
# flavour suffix renamed serve. They are written into the build folder, never committed.
set -euo pipefail
out=${1:-build/sim/cells}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
for flavour in L SL R; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$out/seq_$flavour.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > "$out/simple_$flavour.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $kit/asap7sc7p5t_AO_RVT_TT_201020.v > "$out/ao_$flavour.v"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v > "$out/invbuf_$flavour.v"
done
