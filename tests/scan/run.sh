#!/bin/bash
# Scan shift simulation
set -o pipefail
cd "$(dirname "$0")/../.."

level=$1
case "$level" in
  corr_tile|hakone_corr) ;;
  *) echo "scan: usage: tests/scan/run.sh corr_tile|hakone_corr [netlist] [tile netlist]"; exit 2 ;;
esac
netlist=${2:-build/$level/final.v}
tile_netlist=${3:-build/corr_tile/final.v}
out=${SCAN_OUT:-build/scan/$level}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
tests=tests/scan

fail() {
  echo "scan: FAIL, $*"
  exit 1
}

# collect the netlists
netlists=($netlist)
defines=()
if [ "$level" = hakone_corr ]; then
  netlists+=($tile_netlist)
  defines+=(-DTOP_LEVEL)
fi
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "no netlist $file"
done
mkdir -p $out || fail "cannot create $out"
echo "scan: $level from ${netlists[*]}"

# Build the cell models from the typical Liberty. The clock gates get their
# own models, because read_liberty leaves out their state-table function,
# and the SRAMs are empty shells, because in shift every flop takes its SCD
# input and nothing reads their outputs.
echo "scan: building cell models in $out"
macros=$(grep -ho '^ *RM_IHPSG13_[A-Za-z0-9_]*' "${netlists[@]}" | sort -u)
sram_views=$(for macro in $macros; do echo $sram_libs/${macro}_typ_1p20V_25C.lib; done)
yosys -q -l $out/cells.log -p "
  read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v
  design -reset
  $(for view in $sram_views; do echo "read_liberty -lib $view;"; done)
  write_verilog -noattr -blackboxes $out/srams.v" || fail "yosys could not write the cell models"

# trace the chains
echo "scan: tracing the chains"
python3 $tests/chains.py trace --level $level --cells $out/cells.v \
  --json $out/chains.json --lengths $out/lengths.txt "${netlists[@]}" \
  || fail "the netlist could not be traced"

# compile with Verilator
echo "scan: compiling with Verilator"
rm -rf $out/obj
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 --top-module scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --Mdir $out/obj -o scan_tb "${defines[@]}" \
  $out/cells.v $out/srams.v $tests/clock_gates.v "${netlists[@]}" $tests/scan_tb.sv \
  > $out/build.log 2>&1 || { tail -n 20 $out/build.log; fail "Verilator build failed or timed out"; }

# run the shift simulation
echo "scan: simulating"
timeout 600 $out/obj/scan_tb +lengths=$out/lengths.txt | tee $out/sim.log \
  || fail "the simulation failed or timed out"

# compare shifted and traced chains
python3 $tests/chains.py report --json $out/chains.json --log $out/sim.log | tee $out/report.txt
