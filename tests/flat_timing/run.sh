#!/bin/bash
# Flat timing of Hakone-CORR

cd "$(dirname "$0")/../.."

top_dir=build/signoff/hakone_corr
tile_dir=build/signoff/corr_tile
top_netlist=""
tile_netlist=""
top_spef=""
tile_spef=""
parasitics=1
clocks=propagated
estimate=0
modes="func shift"
corners="slow fast"
out=build/flat/timing

usage() {
  cat <<EOF
usage: tests/flat_timing/run.sh [options]
  --top-dir DIR        sign-off output of hakone_corr (default $top_dir)
  --tile-dir DIR       sign-off output of corr_tile (default $tile_dir)
  --top-netlist FILE   top netlist in place of DIR/layout/final.v
  --tile-netlist FILE  tile netlist in place of DIR/layout/final.v
  --top-spef FILE      top SPEF in place of DIR/parasitics/CORNER.spef; {corner} is replaced
  --tile-spef FILE     tile SPEF, read under every tile instance; {corner} is replaced
  --no-parasitics      time with pin capacitance only
  --ideal-clocks       leave the clocks ideal
  --estimate           mark the excerpt as an estimate from placed databases
  --modes "LIST"       default "$modes"
  --corners "LIST"     default "$corners"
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
    --ideal-clocks) clocks=ideal ;;
    --estimate) estimate=1 ;;
    --modes) modes=$2; shift ;;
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
rm -f $out/excerpt_*.txt $out/paths_*.rpt
failed=0

# time each mode and corner
for mode in $modes; do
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
    echo "flat timing: $mode at the $corner corner, log in $out/${mode}_$corner.log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_OUT=$out \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist \
      FLAT_TOP_SPEF=$top_file FLAT_TILE_SPEF=$tile_file \
      sta -threads 1 -no_init -no_splash -exit tests/flat_timing/flat_timing.tcl > $out/${mode}_$corner.log 2>&1 &
    while [ $(jobs -r | wc -l) -ge 4 ]; do
      sleep 1
    done
  done
done
wait

# collect each session's results
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    echo "flat timing: $mode $corner"
    grep -E '^(flat: [^cl]|FAIL)' $log | head -n 40 | sed 's/^/  /'
    if ! grep -q "^flat: $mode $corner, 0 failures" $log; then
      failed=$((failed + 1))
      if ! grep -q "^flat: $mode $corner, [0-9]* failures" $log; then
        echo "  FAIL $mode $corner did not finish:"
        grep -E '^Error|^\[ERROR' $log | tail -n 3 | sed 's/^/    /'
        echo "Mode $mode, $corner corner: not timed, see $log" > $out/excerpt_${mode}_$corner.txt
      fi
    fi
  done
done

# write the excerpt
excerpt=$out/flat_timing.txt
{
  echo "Flat timing of hakone_corr with four corr_tile instances"
  echo
  echo "Top netlist: $top_netlist"
  echo "Tile netlist: $tile_netlist"
  if [ $parasitics -eq 1 ]; then
    echo "Parasitics: $top_spef, and $tile_spef under each tile"
  else
    echo "Parasitics: none, pin capacitance only"
  fi
  echo "Clocks: $clocks"
  if [ $estimate -eq 1 ]; then
    echo "These are placement-stage estimates, not sign-off figures."
  fi
  for mode in $modes; do
    for corner in $corners; do
      echo
      cat $out/excerpt_${mode}_$corner.txt
    done
  done
} > $excerpt
echo "flat timing: excerpt in $excerpt"

if [ $failed -ne 0 ]; then
  echo "flat timing: FAIL in $failed of the sessions"
  exit 1
fi
echo "flat timing: PASS"
