#!/bin/bash
# Four-state reset simulation
set -e
cd "$(dirname "$0")/../.."
out=build/xprop
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Copy the RTL without its concurrent assertions, which Icarus does not parse.
mkdir -p $out/rtl
for file in rtl/*.sv; do
  perl -0pe 's/(\w+\s*:\s*)?\bassert\s+property\b.*?;[ \t]*\n//gs' $file > $out/$file
done

# compile with Icarus
echo "xprop: compiling"
iverilog -g2012 -DFUNCTIONAL -o $out/xprop.vvp -s xprop_tb \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  tests/xprop/sg13g2_slgcp_1.v \
  $out/rtl/hakone_pkg.sv $(ls $out/rtl/*.sv | grep -v hakone_pkg.sv) \
  tests/xprop/xprop_tb.sv

# simulate, skipping named resets
echo "xprop: simulating $*"
vvp -n $out/xprop.vvp "$@" | tee $out/xprop.log
grep -q "XPROP PASS" $out/xprop.log
