#!/usr/bin/env bash
set -euo pipefail

json=$1
out=${2:-build/tb/netlist}
mkdir -p "$out"
datdir=$(yosys-config --datdir)

python3 tb/top/unset_params.py "$datdir/ecp5/cells_bb.v" tb/ecp5/*.v tb/top/DP16KD.v tb/top/MULT18X18D.v > "$out/unset.ys"
yosys -q -l "$out/yosys.log" -p "read_json $json; script $out/unset.ys; write_verilog -noattr $out/netlist.v"

# Icarus takes hours over a netlist of this size, so Verilator runs it, two-state, and its
# C++ is compiled unoptimized because the optimizer takes far longer than the run. Yosys
# ships the block RAM and the multiplier only as black boxes, so the testbench has its own.
verilator --binary --timing --timescale 1ps/1ps -O1 -CFLAGS -O0 --output-split 4000 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -j "$(nproc)" --top-module xcheck -Mdir "$out/obj" -o netlist_smoke \
  -GV_TOTAL=1125 -GV_FIRST=42 -GV_LAST=1121 -GCHECK_BUSES=0 -GCHECK_LINES=3 -I"$datdir/ecp5" \
  tb/top/xcheck.v "$out/netlist.v" tb/ecp5/*.v tb/top/DP16KD.v tb/top/MULT18X18D.v \
  "$datdir/ecp5/common_sim.vh" "$datdir/ecp5/ccu2c_sim.vh" > "$out/verilator.log" 2>&1
"$out/obj/netlist_smoke" | tee "$out/netlist.log"
grep -q '^xcheck: PASS' "$out/netlist.log"
