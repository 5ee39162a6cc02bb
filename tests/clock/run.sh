#!/bin/bash
# Clock insertion and skew check

cd "$(dirname "$0")/../.."

top_dir=build/signoff/hakone_corr
tile_dir=build/signoff/corr_tile
top_netlist=""
tile_netlist=""
top_spef=""
tile_spef=""
parasitics=1
estimate=0
corners="slow typ fast"
out=build/flat/clock

usage() {
  cat <<EOF
usage: tests/clock/run.sh [options]
  --top-dir DIR        sign-off output of hakone_corr (default $top_dir)
  --tile-dir DIR       sign-off output of corr_tile (default $tile_dir)
  --top-netlist FILE   top netlist in place of DIR/layout/final.v
  --tile-netlist FILE  tile netlist in place of DIR/layout/final.v
  --top-spef FILE      top SPEF in place of DIR/parasitics/CORNER.spef; {corner} is replaced
  --tile-spef FILE     tile SPEF, read under every tile instance; {corner} is replaced
  --no-parasitics      measure with pin capacitance only
  --estimate           mark the summary as an estimate from placed databases
  --corners "LIST"     default "$corners"; insertion delay is judged at slow
  --out DIR            default $out
EOF
  exit 2
}

# read the options
while [ $# -gt 0 ]; do
  case $1 in
    --top-dir) top_dir=$2; shift ;;
    --tile-dir) tile_dir=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --tile-netlist) tile_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --tile-spef) tile_spef=$2; shift ;;
    --no-parasitics) parasitics=0 ;;
    --estimate) estimate=1 ;;
    --corners) corners=$2; shift ;;
    --out) out=$2; shift ;;
    *) usage ;;
  esac
  shift
done

top_netlist=${top_netlist:-$top_dir/layout/final.v}
tile_netlist=${tile_netlist:-$tile_dir/layout/final.v}

# kit corner names for SPEF
corner_spef='parasitics/{kit_corner}.spef'
kit_corner() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
    *) echo "$1" ;;
  esac
}
top_spef=${top_spef:-$top_dir/$corner_spef}
tile_spef=${tile_spef:-$tile_dir/$corner_spef}
mkdir -p $out
rm -f $out/clock_*.txt
failed=0

# Insertion delay is a slow-corner limit, so a run without it is incomplete.
case " $corners " in
  *" slow "*) ;;
  *) echo "FAIL the slow corner is not among \"$corners\", so insertion delay is not measured"; failed=1 ;;
esac

# time each corner in parallel
for corner in $corners; do
  if [ $parasitics -eq 1 ]; then
    top_file=${top_spef//\{corner\}/$corner}
    top_file=${top_file//\{kit_corner\}/$(kit_corner $corner)}
    tile_file=${tile_spef//\{corner\}/$corner}
    tile_file=${tile_file//\{kit_corner\}/$(kit_corner $corner)}
  else
    top_file=""
    tile_file=""
  fi
  echo "clock: measuring at the $corner corner, log in $out/clock_$corner.log"
  FLAT_MODE=func FLAT_CORNER=$corner FLAT_CLOCKS=propagated FLAT_OUT=$out \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist \
    FLAT_TOP_SPEF=$top_file FLAT_TILE_SPEF=$tile_file \
    sta -threads 1 -no_init -no_splash -exit tests/clock/clock_tree.tcl > $out/clock_$corner.log 2>&1 &
  while [ $(jobs -r | wc -l) -ge 4 ]; do
    sleep 1
  done
done
wait

# collect each corner's results
for corner in $corners; do
  log=$out/clock_$corner.log
  echo "clock: $corner"
  if grep -q "^clock: $corner, [0-9]* failures" $log; then
    cat $out/clock_$corner.txt | sed 's/^/  /'
  fi
  if ! grep -q "^clock: $corner, 0 failures" $log; then
    failed=$((failed + 1))
    if ! grep -q "^clock: $corner, [0-9]* failures" $log; then
      echo "  FAIL clock at $corner could not be measured:"
      grep -E '^Error|^\[ERROR' $log | tail -n 3 | sed 's/^/    /'
      echo "Clock clk, $corner corner: not measured, see $log" > $out/clock_$corner.txt
    fi
  fi
done

# write the summary
summary=$out/clock.txt
{
  echo "Clock tree of hakone_corr with four corr_tile instances"
  echo
  echo "Top netlist: $top_netlist"
  echo "Tile netlist: $tile_netlist"
  if [ $parasitics -eq 1 ]; then
    echo "Parasitics: $top_spef, and $tile_spef under each tile"
  else
    echo "Parasitics: none, pin capacitance only"
  fi
  if [ $estimate -eq 1 ]; then
    echo "These are placement-stage estimates, not sign-off figures."
  fi
  for corner in $corners; do
    echo
    cat $out/clock_$corner.txt
  done
} > $summary
echo "clock: summary in $summary"

if [ $failed -ne 0 ]; then
  echo "clock: FAIL"
  exit 1
fi
echo "clock: PASS"
