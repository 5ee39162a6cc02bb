#!/bin/bash
# Register-port reset placement simulation

# Resolve the RTL folder from the caller's directory, rtl/ by default.
rtl=$(realpath -e "${1:-$(dirname "$0")/../../rtl}" 2>/dev/null)
cd "$(dirname "$0")/../.."
out=build/reset_edges
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "RESET EDGES FAIL $*"
  exit 1
}

# check the inputs
if [ -z "$rtl" ] || [ ! -s "$rtl/hakone_pkg.sv" ]; then
  fail "no RTL folder at ${1:-rtl}"
fi
for tool in verilator make; do
  if ! command -v $tool > /dev/null; then
    fail "$tool is not installed"
  fi
done
for file in $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v; do
  if [ ! -s $file ]; then
    fail "missing $file"
  fi
done

# Build from scratch, so that a failed compile never leaves an old binary.
rm -rf $out
mkdir -p $out
echo "reset_edges: compiling $rtl, log in $out/compile.log"
timeout 900 verilator --binary --timing -j 4 -Wno-fatal \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module reset_edges_tb --Mdir $out/obj -o reset_edges_tb \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  tests/xprop/sg13g2_slgcp_1.v \
  $rtl/hakone_pkg.sv $(ls $rtl/*.sv | grep -v '/hakone_pkg.sv$') \
  tests/reset_edges/reset_edges_tb.sv > $out/compile.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x $out/obj/reset_edges_tb ]; then
  grep -m 10 '%Error' $out/compile.log | sed 's/^/    /'
  fail "compile error (exit $status)"
fi

# simulate
echo "reset_edges: simulating, log in $out/sim.log"
start=$SECONDS
timeout 300 $out/obj/reset_edges_tb 2>&1 | tee $out/sim.log
status=${PIPESTATUS[0]}
echo "reset_edges: simulation took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  fail "simulation timed out"
elif [ $status -ne 0 ]; then
  fail "simulation exit $status"
elif grep -q '^reset_edges: bench failed' $out/sim.log; then
  fail "$(grep -m 1 '^reset_edges: bench failed' $out/sim.log | cut -c 14-)"
elif ! grep -qx 'reset_edges: bench passed' $out/sim.log; then
  fail "no verdict from the simulation"
fi
echo "RESET EDGES PASS"
